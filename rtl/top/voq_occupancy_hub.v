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
  reg  [10:0] add_sum;
  reg  [10:0] sub_sum;
  reg  [10:0] added;
  reg  [10:0] removed;
  integer     k;

  always @(*) begin
    add_sum = 11'd0;
    sub_sum = 11'd0;
    for (k = 0; k < 8; k = k + 1) begin
      add_sum = add_sum + {3'b000, occ_add[8*k +: 8]};
      sub_sum = sub_sum + {3'b000, occ_sub[8*k +: 8]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      added <= 11'd0;
      removed <= 11'd0;
    end else begin
      added <= add_sum;
      removed <= sub_sum;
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
  wire [183:0] pipe_used_all;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_pipe
      reg  [8:0]  delta;            // signed, edge a+5
      reg  [22:0] used;             // edge a+6
      wire [24:0] sum;
      wire [22:0] used_next;

      assign sum = {2'b00, used} + {{16{delta[8]}}, delta};
      assign used_next = sum[24] ? 23'd0 : (sum[23] ? USED_MAX : sum[22:0]);

      always @(posedge clk) begin
        if (!rst_n) begin
          delta <= 9'd0;
          used <= 23'd0;
        end else begin
          delta <= {1'b0, occ_add[8*p +: 8]} - {1'b0, occ_sub[8*p +: 8]};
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
