// Arrival lane, with the threshold and limit in P2 and the admission in P3.
module voq_arrival_lane (
  input  wire          core_clk,
  input  wire          core_rst_n,

  // P2
  input  wire [1:0]    bank_p2,
  input  wire [251:0]  bank_read_data,
  input  wire [2:0]    ahead1_p2,
  input  wire [2:0]    ahead2_p2,
  input  wire [2:0]    ahead3_p2,
  input  wire [188:0]  result_p4_lanes,
  input  wire [188:0]  result_p5_lanes,
  input  wire          take_p2,
  input  wire [62:0]   pending_p2,
  input  wire [7:0]    cells_p2,
  input  wire [14:0]   bytes_p2,
  input  wire [15:0]   timestamp_p2,
  input  wire [8:0]    cells_delta_p2,
  input  wire          merged_p2,
  input  wire [2:0]    level_p2,
  input  wire [4:0]    shift_p2,
  input  wire [7:0]    departure_cells_p2,
  input  wire [14:0]   departure_bytes_p2,
  input  wire [21:0]   occ_free,

  // P3
  input  wire          valid_p3,
  output wire          underflow,

  // P4
  output reg  [62:0]   result_p4,
  output reg  [62:0]   result_p5,
  output reg           admit_p4,
  output reg  [1:0]    reason_p4,
  output reg  [2:0]    level_p4,
  output reg           head_write_p4,
  output reg           tail_write_p4,
  output reg  [15:0]   timestamp_p4,
  output reg  [7:0]    occ_add
);

  // P2 THRESHOLD AND LIMIT
  // A shift of 22 clears the 22-bit free count, which gives the zero threshold it needs.
  wire [21:0] shifted;
  wire [18:0] threshold;
  wire [20:0] limit;
  wire        exhausted;
  wire [7:0]  decrement_cells;
  wire [14:0] decrement_bytes;
  wire [15:0] bytes_delta;

  assign shifted = occ_free >> shift_p2;
  assign threshold = (|shifted[21:19]) ? 19'h7FFFF : shifted[18:0];
  assign limit = {2'b00, threshold} - {{12{cells_delta_p2[8]}}, cells_delta_p2};
  assign exhausted = {14'd0, cells_p2} > occ_free;

  assign decrement_cells = departure_cells_p2 & {8{merged_p2}};
  assign decrement_bytes = departure_bytes_p2 & {15{merged_p2}};
  assign bytes_delta = {1'b0, bytes_p2} - {1'b0, decrement_bytes};

  // P3 REGISTERS
  // An exhausted buffer registers the limit as -1, so the compare alone decides.
  reg  [20:0] limit_p3;
  reg         exhausted_p3;
  reg  [7:0]  decrement_cells_p3;
  reg  [14:0] decrement_bytes_p3;
  reg         merged_p3;
  reg  [8:0]  cells_delta_p3;
  reg  [15:0] bytes_delta_p3;
  reg  [7:0]  cells_p3;
  reg  [14:0] bytes_p3;
  reg  [15:0] timestamp_p3;
  reg  [2:0]  level_p3;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      limit_p3 <= 21'd0;
      exhausted_p3 <= 1'b0;
      decrement_cells_p3 <= 8'd0;
      decrement_bytes_p3 <= 15'd0;
      merged_p3 <= 1'b0;
      cells_delta_p3 <= 9'd0;
      bytes_delta_p3 <= 16'd0;
      cells_p3 <= 8'd0;
      bytes_p3 <= 15'd0;
      timestamp_p3 <= 16'd0;
      level_p3 <= 3'd0;
    end else begin
      limit_p3 <= exhausted ? {21{1'b1}} : limit;
      exhausted_p3 <= exhausted;
      decrement_cells_p3 <= decrement_cells;
      decrement_bytes_p3 <= decrement_bytes;
      merged_p3 <= merged_p2;
      cells_delta_p3 <= cells_delta_p2;
      bytes_delta_p3 <= bytes_delta;
      cells_p3 <= cells_p2;
      bytes_p3 <= bytes_p2;
      timestamp_p3 <= timestamp_p2;
      level_p3 <= level_p2;
    end
  end

  // WORD
  wire [62:0] word;
  wire        pending_underflow;

  voq_lane_word u_word (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bank           (bank_p2),
    .bank_read_data (bank_read_data),
    .ahead1         (ahead1_p2),
    .ahead2         (ahead2_p2),
    .ahead3         (ahead3_p2),
    .result_p4      (result_p4_lanes),
    .result_p5      (result_p5_lanes),
    .take           (take_p2),
    .pending        (pending_p2),
    .underflow      (pending_underflow),
    .word           (word)
  );

  // P3 COMPARE
  wire        admit;

  assign admit = $signed({2'b00, word[18:0]}) <= $signed(limit_p3);

  // P3 DROP AND ADMIT RESULTS
  // The same-edge departure saturates first, so it never makes room below an empty queue.
  wire [62:0] dropped;
  wire [2:0]  borrow;
  wire [18:0] added_cells;
  wire [18:0] added_packets;
  wire [24:0] added_bytes;
  wire [62:0] admitted;
  wire        empty;

  voq_saturating_sub u_departure (
    .word      (word),
    .decrement ({10'd0, decrement_bytes_p3, 18'd0, merged_p3, 11'd0, decrement_cells_p3}),
    .result    (dropped),
    .borrow    (borrow)
  );

  assign added_cells = word[18:0] + {{10{cells_delta_p3[8]}}, cells_delta_p3};
  assign added_packets = word[37:19] + {18'd0, ~merged_p3};
  assign added_bytes = word[62:38] + {{9{bytes_delta_p3[15]}}, bytes_delta_p3};

  assign admitted[18:0] = borrow[0] ? {11'd0, cells_p3} : added_cells;
  assign admitted[37:19] = borrow[1] ? 19'd1 : added_packets;
  assign admitted[62:38] = borrow[2] ? {10'd0, bytes_p3} : added_bytes;

  assign empty = ~|dropped[18:0];
  assign underflow = pending_underflow | (valid_p3 & (|borrow));

  // P4 REGISTERS
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_p4 <= 63'd0;
      result_p5 <= 63'd0;
      admit_p4 <= 1'b0;
      reason_p4 <= 2'd0;
      level_p4 <= 3'd0;
      head_write_p4 <= 1'b0;
      tail_write_p4 <= 1'b0;
      timestamp_p4 <= 16'd0;
      occ_add <= 8'd0;
    end else begin
      result_p4 <= admit ? admitted : dropped;
      result_p5 <= result_p4;
      admit_p4 <= admit;
      reason_p4 <= admit ? 2'd0 : (exhausted_p3 ? 2'd2 : 2'd1);
      level_p4 <= level_p3;
      head_write_p4 <= valid_p3 & admit & empty;
      tail_write_p4 <= valid_p3 & admit;
      timestamp_p4 <= timestamp_p3;
      occ_add <= (valid_p3 & admit) ? cells_p3 : 8'd0;
    end
  end

endmodule
