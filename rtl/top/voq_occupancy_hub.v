// Shared-buffer occupancy, summed from the eight pipes and broadcast back as free cells.
module voq_occupancy_hub (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [63:0] occ_add,
  input  wire [63:0] occ_sub,
  input  wire [21:0] buf_size,
  input  wire [3:0]  read_select,   // word address of the top register
  output reg  [21:0] occ_free,
  output reg  [22:0] read_word
);

  localparam [22:0] USED_MAX = 23'h7FFFFF;

  // EIGHT-WAY SUMS, EDGE a+5
  // The reports cross half the column before they reach the hub, so each sum
  // is written out as a carry-save tree and one parallel-prefix adder.
  // Synthesis does not see those wires and would otherwise pick ripple carries.
  function [21:0] carry_save;           // carry word in 21:11, sum word in 10:0
    input [10:0] x;
    input [10:0] y;
    input [10:0] z;
    begin
      carry_save[10:0] = x ^ y ^ z;
      carry_save[21:11] = ((x & y) | (x & z) | (y & z)) << 1;
    end
  endfunction

  wire [127:0] reports;
  wire [21:0]  totals;                  // removed cells in 21:11

  assign reports = {occ_sub, occ_add};

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_sum
      wire [63:0] report;
      wire [10:0] sum1a;
      wire [10:0] carry1a;
      wire [10:0] sum1b;
      wire [10:0] carry1b;
      wire [10:0] sum2a;
      wire [10:0] carry2a;
      wire [10:0] sum2b;
      wire [10:0] carry2b;
      wire [10:0] sum3;
      wire [10:0] carry3;
      wire [10:0] sum4;
      wire [8:0]  carry4;                 // bits 10:2 of the last carry word

      assign report = reports[64*s +: 64];
      assign {carry1a, sum1a} = carry_save({3'd0, report[7:0]}, {3'd0, report[15:8]}, {3'd0, report[23:16]});
      assign {carry1b, sum1b} = carry_save({3'd0, report[31:24]}, {3'd0, report[39:32]}, {3'd0, report[47:40]});
      assign {carry2a, sum2a} = carry_save(sum1a, carry1a, sum1b);
      assign {carry2b, sum2b} = carry_save(carry1b, {3'd0, report[55:48]}, {3'd0, report[63:56]});
      assign {carry3, sum3} = carry_save(sum2a, carry2a, sum2b);

      // The last carry word has bits 1:0 zero, so bits 1:0 of its sum word
      // are already the total's and the adder takes bits 10:2 alone.
      assign sum4 = sum3 ^ carry3 ^ carry2b;
      assign carry4 = (sum3[9:1] & carry3[9:1]) | (sum3[9:1] & carry2b[9:1]) | (carry3[9:1] & carry2b[9:1]);
      assign totals[11*s +: 2] = sum4[1:0];

      voq_prefix_adder #(.WIDTH(9)) u_adder (
        .x   (sum4[10:2]),
        .y   (carry4),
        .sum (totals[11*s+2 +: 9])
      );
    end
  endgenerate

  reg  [10:0] added;
  reg  [10:0] removed;

  always @(posedge clk) begin
    if (!rst_n) begin
      added <= 11'd0;
      removed <= 11'd0;
    end else begin
      added <= totals[10:0];
      removed <= totals[21:11];
    end
  end

  // SHARED COUNTER AND FREE CELLS, EDGE a+6
  reg  [22:0] shared_used;
  wire [24:0] shared_sum;
  wire [22:0] shared_next;
  wire        free_borrow;
  wire [21:0] free_difference;

  assign shared_sum = {2'b00, shared_used} + {14'd0, added} - {14'd0, removed};
  assign shared_next = shared_sum[24] ? 23'd0 : (shared_sum[23] ? USED_MAX : shared_sum[22:0]);
  assign {free_borrow, free_difference} = {1'b0, buf_size} - {1'b0, shared_next[21:0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      shared_used <= 23'd0;
      occ_free <= 22'h200000;
    end else begin
      shared_used <= shared_next;
      occ_free <= (shared_next[22] | free_borrow) ? 22'd0 : free_difference;
    end
  end

  // PER-PIPE COUNTERS
  // Each pipe's reports are registered as they come, and the difference is
  // taken at a+6 beside the counter, where synthesis sees the timing.
  wire [183:0] pipe_used_all;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_pipe
      reg  [7:0]  pipe_added;       // edge a+5
      reg  [7:0]  pipe_removed;
      reg  [22:0] used;             // edge a+6
      wire [24:0] sum;
      wire [22:0] used_next;

      assign sum = {2'b00, used} + {17'd0, pipe_added} - {17'd0, pipe_removed};
      assign used_next = sum[24] ? 23'd0 : (sum[23] ? USED_MAX : sum[22:0]);

      always @(posedge clk) begin
        if (!rst_n) begin
          pipe_added <= 8'd0;
          pipe_removed <= 8'd0;
          used <= 23'd0;
        end else begin
          pipe_added <= occ_add[8*p +: 8];
          pipe_removed <= occ_sub[8*p +: 8];
          used <= used_next;
        end
      end

      assign pipe_used_all[23*p +: 23] = used;
    end
  endgenerate

  // REGISTER READ
  // Word 2 is SHARED_USED, word 3 SHARED_FREE and words 8 to 15 PIPE_USED.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 23'd0;
    end else if (read_select[3]) begin
      read_word <= pipe_used_all[23*read_select[2:0] +: 23];
    end else if (read_select[0]) begin
      read_word <= {1'b0, occ_free};
    end else begin
      read_word <= shared_used;
    end
  end

endmodule
