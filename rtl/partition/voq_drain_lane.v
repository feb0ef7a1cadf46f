// Lane C, which drains a pending decrement or reads a counter for the register bus.
module voq_drain_lane (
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
  output wire          underflow,

  // P3
  output wire [62:0]   word_p3,

  // P4
  output reg  [62:0]   result_p4,
  output reg  [62:0]   result_p5
);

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
    .underflow      (underflow),
    .word           (word_p3)
  );

  // P4 REGISTERS
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_p4 <= 63'd0;
      result_p5 <= 63'd0;
    end else begin
      result_p4 <= word_p3;
      result_p5 <= result_p4;
    end
  end

endmodule
