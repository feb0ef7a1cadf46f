// Admission partition of one ingress pipe.
module voq_partition #(
  parameter COALESCE_ENTRIES = 32
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [3:0]   scan_in,          // chains are stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output wire [3:0]   scan_out,

  input  wire         arr_valid,
  input  wire [47:0]  arr_data,
  output wire         arr_ready,

  output reg          dec_valid,
  output wire [15:0]  dec_data,

  input  wire         dep_valid,
  input  wire [31:0]  dep_data,
  output wire         dep_ready,

  output wire [7:0]   occ_add,
  output reg  [7:0]   occ_sub,
  input  wire [21:0]  occ_free,
  input  wire [191:0] cong_level,

  input  wire         reg_valid,
  input  wire         reg_write,
  input  wire [11:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0]  reg_wdata,        // no register is wider than 4 bits
  // verilator lint_on UNUSEDSIGNAL
  output wire         reg_ack,
  output wire         reg_error,
  output wire [31:0]  reg_rdata,

  input  wire [2:0]   pipe_id,
  output wire         init_done
);

  // INITIALISATION WALK
  // Row 0 is written in the last cycle of reset and rows 1 to 127 after edges 0 to 126.
  // The count runs on to 130, the edge at which the ready outputs rise.
  reg  [7:0]  walk_count;
  reg         done;
  reg         departure_ready;
  wire        walking;
  wire        done_next;
  wire        free_next_ok;

  assign walking = ~walk_count[7];
  assign done_next = done | (walk_count == 8'd130);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_count <= 8'd0;
      done <= 1'b0;
      departure_ready <= 1'b0;
    end else begin
      if (!done) begin
        walk_count <= walk_count + 8'd1;
      end
      done <= done_next;
      departure_ready <= done_next & free_next_ok;
    end
  end

  assign init_done = done;

  // SCAN CHAIN ENDS
  // Layout stitches the four chains between these ports and replaces the ties.
  assign scan_out = 4'b0000;
  assign arr_ready = done & core_rst_n;
  assign dep_ready = departure_ready & core_rst_n;

  // P0 PORT REGISTERS
  reg         p0_arrival_valid;
  reg  [47:0] p0_arrival;
  reg         p0_departure_valid;
  reg  [31:0] p0_departure;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      p0_arrival_valid <= 1'b0;
      p0_arrival <= 48'd0;
      p0_departure_valid <= 1'b0;
      p0_departure <= 32'd0;
    end else begin
      p0_arrival_valid <= arr_valid & done;
      p0_arrival <= arr_data;
      p0_departure_valid <= dep_valid & departure_ready;
      p0_departure <= dep_data;
    end
  end

  // BROADCAST INPUT REGISTERS
  // The level bus and the free figure cross the whole top, so each gets a cycle of
  // its own before the 64:1 select and the threshold logic.
  reg  [191:0] level_bus;
  reg  [21:0]  free_cells;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      level_bus <= 192'd0;
      free_cells <= 22'd0;
    end else begin
      level_bus <= cong_level;
      free_cells <= occ_free;
    end
  end

  // P1 SCHEDULE
  wire [31:0]  alpha;
  wire         counter_pending;
  wire [8:0]   counter_voq;
  wire         counter_issue;
  wire [3:0]   bank_read_enable;
  wire [27:0]  bank_read_row;

  wire [2:0]   ahead1_a_p2;
  wire [2:0]   ahead2_a_p2;
  wire [2:0]   ahead3_a_p2;
  wire [2:0]   ahead1_d_p2;
  wire [2:0]   ahead2_d_p2;
  wire [2:0]   ahead3_d_p2;
  wire [2:0]   ahead1_c_p2;
  wire [2:0]   ahead2_c_p2;
  wire [2:0]   ahead3_c_p2;
  wire [2:0]   take_p2;
  wire [62:0]  pending_a_p2;
  wire [62:0]  pending_d_p2;
  wire [62:0]  pending_c_p2;
  wire [7:0]   arrival_cells_p2;
  wire [14:0]  arrival_bytes_p2;
  wire [15:0]  arrival_timestamp_p2;
  wire [8:0]   arrival_cells_delta_p2;
  wire         merged_p2;
  wire [2:0]   level_p2;
  wire [4:0]   shift_p2;
  wire         departure_valid_p2;
  wire [7:0]   departure_cells_p2;
  wire [14:0]  departure_bytes_p2;

  wire [5:0]   lane_bank_p2;
  wire [1:0]   lane_update_p3;
  wire [26:0]  lane_voq_p4;
  wire [2:0]   lane_update_p4;
  wire         arrival_hold_p4;
  wire         counter_read_p3;

  voq_schedule #(
    .COALESCE_ENTRIES (COALESCE_ENTRIES)
  ) u_schedule (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .p0_arrival_valid       (p0_arrival_valid),
    .p0_arrival             (p0_arrival),
    .p0_departure_valid     (p0_departure_valid),
    .p0_departure           (p0_departure),
    .alpha                  (alpha),
    .cong_level             (level_bus),
    .counter_pending        (counter_pending),
    .counter_voq            (counter_voq),
    .counter_issue          (counter_issue),
    .bank_read_enable       (bank_read_enable),
    .bank_read_row          (bank_read_row),
    .ahead1_a_p2            (ahead1_a_p2),
    .ahead2_a_p2            (ahead2_a_p2),
    .ahead3_a_p2            (ahead3_a_p2),
    .ahead1_d_p2            (ahead1_d_p2),
    .ahead2_d_p2            (ahead2_d_p2),
    .ahead3_d_p2            (ahead3_d_p2),
    .ahead1_c_p2            (ahead1_c_p2),
    .ahead2_c_p2            (ahead2_c_p2),
    .ahead3_c_p2            (ahead3_c_p2),
    .take_p2                (take_p2),
    .pending_a_p2           (pending_a_p2),
    .pending_d_p2           (pending_d_p2),
    .pending_c_p2           (pending_c_p2),
    .arrival_cells_p2       (arrival_cells_p2),
    .arrival_bytes_p2       (arrival_bytes_p2),
    .arrival_timestamp_p2   (arrival_timestamp_p2),
    .arrival_cells_delta_p2 (arrival_cells_delta_p2),
    .merged_p2              (merged_p2),
    .level_p2               (level_p2),
    .shift_p2               (shift_p2),
    .departure_valid_p2     (departure_valid_p2),
    .departure_cells_p2     (departure_cells_p2),
    .departure_bytes_p2     (departure_bytes_p2),
    .lane_bank_p2           (lane_bank_p2),
    .lane_update_p3         (lane_update_p3),
    .lane_voq_p4            (lane_voq_p4),
    .lane_update_p4         (lane_update_p4),
    .arrival_hold_p4        (arrival_hold_p4),
    .counter_read_p3        (counter_read_p3),
    .free_next_ok           (free_next_ok)
  );

  // COUNTER BANKS
  // verilator lint_off UNUSEDSIGNAL
  wire [255:0] bank_read_data;          // spare bit 63 of each row is written 0 and never read
  // verilator lint_on UNUSEDSIGNAL
  wire [251:0] bank_words;
  wire [3:0]   bank_write_enable;
  wire [27:0]  bank_write_row;
  wire [255:0] bank_write_data;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : counter_bank
      assign bank_words[63*b +: 63] = bank_read_data[64*b +: 63];

      voq_sram_128x64 u_sram (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .read_enable   (bank_read_enable[b]),
        .read_address  (bank_read_row[7*b +: 7]),
        .read_data     (bank_read_data[64*b +: 64]),
        .write_enable  (bank_write_enable[b]),
        .write_address (bank_write_row[7*b +: 7]),
        .write_data    (bank_write_data[64*b +: 64]),
        .write_mask    ({64{1'b1}})
      );
    end
  endgenerate

  // P2 AND P3 LANES
  wire [188:0] result_p4;
  wire [188:0] result_p5;
  wire         arrival_underflow;
  wire         departure_underflow;
  wire         drain_underflow;
  wire [62:0]  counter_word_p3;
  wire         admit_p4;
  wire [1:0]   reason_p4;
  wire [2:0]   level_p4;
  wire         head_write_p4;
  wire         tail_write_p4;
  wire [15:0]  timestamp_p4;

  voq_arrival_lane u_arrival (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .bank_p2            (lane_bank_p2[1:0]),
    .bank_read_data     (bank_words),
    .ahead1_p2          (ahead1_a_p2),
    .ahead2_p2          (ahead2_a_p2),
    .ahead3_p2          (ahead3_a_p2),
    .result_p4_lanes    (result_p4),
    .result_p5_lanes    (result_p5),
    .take_p2            (take_p2[0]),
    .pending_p2         (pending_a_p2),
    .cells_p2           (arrival_cells_p2),
    .bytes_p2           (arrival_bytes_p2),
    .timestamp_p2       (arrival_timestamp_p2),
    .cells_delta_p2     (arrival_cells_delta_p2),
    .merged_p2          (merged_p2),
    .level_p2           (level_p2),
    .shift_p2           (shift_p2),
    .departure_cells_p2 (departure_cells_p2),
    .departure_bytes_p2 (departure_bytes_p2),
    .occ_free           (free_cells),
    .valid_p3           (lane_update_p3[0]),
    .underflow          (arrival_underflow),
    .result_p4          (result_p4[62:0]),
    .result_p5          (result_p5[62:0]),
    .admit_p4           (admit_p4),
    .reason_p4          (reason_p4),
    .level_p4           (level_p4),
    .head_write_p4      (head_write_p4),
    .tail_write_p4      (tail_write_p4),
    .timestamp_p4       (timestamp_p4),
    .occ_add            (occ_add)
  );

  voq_departure_lane u_departure (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .bank_p2         (lane_bank_p2[3:2]),
    .bank_read_data  (bank_words),
    .ahead1_p2       (ahead1_d_p2),
    .ahead2_p2       (ahead2_d_p2),
    .ahead3_p2       (ahead3_d_p2),
    .result_p4_lanes (result_p4),
    .result_p5_lanes (result_p5),
    .take_p2         (take_p2[1]),
    .pending_p2      (pending_d_p2),
    .cells_p2        (departure_cells_p2),
    .bytes_p2        (departure_bytes_p2),
    .valid_p3        (lane_update_p3[1]),
    .underflow       (departure_underflow),
    .result_p4       (result_p4[125:63]),
    .result_p5       (result_p5[125:63])
  );

  voq_drain_lane u_drain (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .bank_p2         (lane_bank_p2[5:4]),
    .bank_read_data  (bank_words),
    .ahead1_p2       (ahead1_c_p2),
    .ahead2_p2       (ahead2_c_p2),
    .ahead3_p2       (ahead3_c_p2),
    .result_p4_lanes (result_p4),
    .result_p5_lanes (result_p5),
    .take_p2         (take_p2[2]),
    .pending_p2      (pending_c_p2),
    .underflow       (drain_underflow),
    .word_p3         (counter_word_p3),
    .result_p4       (result_p4[188:126]),
    .result_p5       (result_p5[188:126])
  );

  // P4 BANK WRITES
  // Only updates that hold their bank write. The walk drives the same ports while it runs.
  wire [2:0]   lane_write_p4;

  assign lane_write_p4 = {lane_update_p4[2:1], arrival_hold_p4};

  genvar l;
  generate
    for (b = 0; b < 4; b = b + 1) begin : write_port
      wire [2:0] hit;
      wire [6:0] row;
      wire [62:0] word;

      for (l = 0; l < 3; l = l + 1) begin : lane
        assign hit[l] = lane_write_p4[l] & ((lane_voq_p4[9*l +: 2] ^ lane_voq_p4[9*l+3 +: 2]) == b);
      end

      assign row = ({7{hit[0]}} & lane_voq_p4[8:2]) |
                   ({7{hit[1]}} & lane_voq_p4[17:11]) |
                   ({7{hit[2]}} & lane_voq_p4[26:20]) |
                   ({7{walking}} & walk_count[6:0]);
      assign word = ({63{hit[0]}} & result_p4[62:0]) |
                    ({63{hit[1]}} & result_p4[125:63]) |
                    ({63{hit[2]}} & result_p4[188:126]);

      assign bank_write_enable[b] = walking | (|hit);
      assign bank_write_row[7*b +: 7] = row;
      assign bank_write_data[64*b +: 64] = {1'b0, word};
    end
  endgenerate

  // AGE MACROS
  // Every admitted arrival writes the tail age, and one into an empty VOQ the head age too.
  wire         age_read_enable;
  wire [6:0]   age_read_row;
  wire [63:0]  head_age_data;
  wire [63:0]  tail_age_data;
  wire [6:0]   age_write_row;
  wire [63:0]  age_write_data;
  wire [63:0]  age_write_mask;

  assign age_write_row = walking ? walk_count[6:0] : lane_voq_p4[8:2];
  assign age_write_data = {4{timestamp_p4 & {16{~walking}}}};
  assign age_write_mask = walking ? {64{1'b1}} : ({48'd0, 16'hFFFF} << {lane_voq_p4[1:0], 4'd0});

  voq_sram_128x64 u_head_age (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (age_read_enable),
    .read_address  (age_read_row),
    .read_data     (head_age_data),
    .write_enable  (walking | head_write_p4),
    .write_address (age_write_row),
    .write_data    (age_write_data),
    .write_mask    (age_write_mask)
  );

  voq_sram_128x64 u_tail_age (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (age_read_enable),
    .read_address  (age_read_row),
    .read_data     (tail_age_data),
    .write_enable  (walking | tail_write_p4),
    .write_address (age_write_row),
    .write_data    (age_write_data),
    .write_mask    (age_write_mask)
  );

  // DECISION AND OCCUPANCY
  // The mark bit belongs to the final revision. The base registers it as zero, so the
  // decision port keeps one timing arc per bit in both revisions.
  wire         mark_p4;
  reg  [15:0]  decision;

  assign mark_p4 = 1'b0;
  reg  [7:0]   departure_cells_p3;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      dec_valid <= 1'b0;
      decision <= 16'd0;
      departure_cells_p3 <= 8'd0;
      occ_sub <= 8'd0;
    end else begin
      dec_valid <= lane_update_p4[0];
      decision <= {level_p4, reason_p4, mark_p4, admit_p4, lane_voq_p4[8:0]};
      departure_cells_p3 <= departure_cells_p2 & {8{departure_valid_p2}};
      occ_sub <= departure_cells_p3;
    end
  end

  assign dec_data = decision;

  // REGISTERS
  voq_registers u_registers (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata[3:0]),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .init_done       (done),
    .pipe_id         (pipe_id),
    .underflow       (arrival_underflow | departure_underflow | drain_underflow),
    .alpha           (alpha),
    .counter_pending (counter_pending),
    .counter_voq     (counter_voq),
    .counter_issue   (counter_issue),
    .counter_read_p3 (counter_read_p3),
    .counter_word_p3 (counter_word_p3),
    .age_read_enable (age_read_enable),
    .age_read_row    (age_read_row),
    .head_age_data   (head_age_data),
    .tail_age_data   (tail_age_data)
  );

endmodule
