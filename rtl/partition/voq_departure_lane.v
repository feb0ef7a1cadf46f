// Departure lane, which applies the departure's decrement in P3.
module voq_departure_lane (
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

  // P3
  input  wire          valid_p3,
  output wire          underflow,

  // P4
  output reg  [62:0]   result_p4,
  output reg  [62:0]   result_p5
);

  // P3 REGISTERS
  reg  [7:0]  cells_p3;
  reg  [14:0] bytes_p3;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cells_p3 <= 8'd0;
      bytes_p3 <= 15'd0;
    end else begin
      cells_p3 <= cells_p2;
      bytes_p3 <= bytes_p2;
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

  // P3 DECREMENT
  wire [62:0] decremented;
  wire [2:0]  borrow;

  voq_saturating_sub u_departure (
    .word      (word),
    .decrement ({10'd0, bytes_p3, 18'd0, 1'b1, 11'd0, cells_p3}),
    .result    (decremented),
    .borrow    (borrow)
  );

  assign underflow = pending_underflow | (valid_p3 & (|borrow));

  // P4 REGISTERS
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_p4 <= 63'd0;
      result_p5 <= 63'd0;
    end else begin
      result_p4 <= decremented;
      result_p5 <= result_p4;
    end
  end

endmodule
