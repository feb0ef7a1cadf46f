// Counter word of one lane, from the bank or forwarded in P2 and from last cycle's results in P3.
module voq_lane_word (
  input  wire          core_clk,
  input  wire          core_rst_n,

  // P2
  input  wire [1:0]    bank,
  input  wire [251:0]  bank_read_data, // four banks, spare bit dropped
  input  wire [2:0]    ahead1,
  input  wire [2:0]    ahead2,
  input  wire [2:0]    ahead3,
  input  wire [188:0]  result_p4,      // lanes A, D, C from bit 0 up
  input  wire [188:0]  result_p5,
  input  wire          take,
  input  wire [62:0]   pending,
  output wire          underflow,

  // P3
  output wire [62:0]   word
);

  // READ DATA AND FORWARDING
  // At most one lane matches in each stage. A match two cycles back wins over three.
  wire [62:0] read_word;
  reg  [62:0] forward_two;
  reg  [62:0] forward_three;
  wire [62:0] current;
  integer lane;

  assign read_word = bank_read_data[63*bank +: 63];

  always @* begin
    forward_two = 63'd0;
    forward_three = 63'd0;
    for (lane = 0; lane < 3; lane = lane + 1) begin
      forward_two = forward_two | ({63{ahead2[lane]}} & result_p4[63*lane +: 63]);
      forward_three = forward_three | ({63{ahead3[lane]}} & result_p5[63*lane +: 63]);
    end
  end

  assign current = (|ahead2) ? forward_two :
                   (|ahead3) ? forward_three : read_word;

  // PENDING DECREMENT
  wire [62:0] merged;
  wire [2:0]  borrow;

  voq_saturating_sub u_pending (
    .word      (current),
    .decrement (pending),
    .result    (merged),
    .borrow    (borrow)
  );

  assign underflow = take & (|borrow);

  // P3 REGISTERS
  reg  [62:0] word_p3;
  reg  [2:0]  ahead1_p3;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_p3 <= 63'd0;
      ahead1_p3 <= 3'd0;
    end else begin
      word_p3 <= merged;
      ahead1_p3 <= ahead1;
    end
  end

  // P3 SELECT
  reg  [62:0] forward_one;
  integer k;

  always @* begin
    forward_one = 63'd0;
    for (k = 0; k < 3; k = k + 1) begin
      forward_one = forward_one | ({63{ahead1_p3[k]}} & result_p4[63*k +: 63]);
    end
  end

  assign word = (|ahead1_p3) ? forward_one : word_p3;

endmodule
