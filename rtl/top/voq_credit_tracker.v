// Credit balance and congestion level of each fabric destination.
module voq_credit_tracker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         crd_valid,
  input  wire [5:0]   crd_dest,
  input  wire [9:0]   crd_count,
  input  wire [7:0]   dep_taken,      // departure accepted at the top pins
  input  wire [47:0]  dep_dest,
  input  wire [63:0]  dep_cells,
  input  wire [111:0] threshold,      // CONG_THRESH[1] in bits 15:0
  input  wire [5:0]   read_index,
  output reg  [15:0]  read_balance,
  output wire [191:0] cong_level
);

  // PIN REGISTERS
  reg         grant_valid;
  reg  [5:0]  grant_dest;
  reg  [9:0]  grant_count;
  reg  [7:0]  taken;
  reg  [47:0] taken_dest;
  reg  [63:0] taken_cells;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_dest <= 6'd0;
      grant_count <= 10'd0;
      taken <= 8'd0;
      taken_dest <= 48'd0;
      taken_cells <= 64'd0;
    end else begin
      grant_valid <= crd_valid;
      grant_dest <= crd_dest;
      grant_count <= crd_count;
      taken <= dep_taken;
      taken_dest <= dep_dest;
      taken_cells <= dep_cells;
    end
  end

  // MERGE BY DESTINATION
  // Every departure is summed with the later ones to its destination, and
  // the grant joins them when it goes there too. Only the first departure
  // of each destination passes its sum on, so each destination selects
  // one source below instead of adding nine.
  reg  [9:0]  grant_cells;
  reg  [63:0] taken_amount;
  reg  [7:0]  first;
  reg  [7:0]  grant_hit;
  reg  [11:0] merged;
  reg  [95:0] merged_change;
  reg         grant_alone;
  integer     k;
  integer     j;

  always @(*) begin
    grant_cells = grant_valid ? grant_count : 10'd0;
    for (k = 0; k < 8; k = k + 1) begin
      taken_amount[8*k +: 8] = taken[k] ? taken_cells[8*k +: 8] : 8'd0;
    end

    for (k = 0; k < 8; k = k + 1) begin
      first[k] = 1'b1;
      for (j = 0; j < k; j = j + 1) begin
        if (taken_dest[6*j +: 6] == taken_dest[6*k +: 6]) begin
          first[k] = 1'b0;
        end
      end
      grant_hit[k] = grant_dest == taken_dest[6*k +: 6];
      merged = grant_hit[k] ? {2'b00, grant_cells} : 12'd0;
      for (j = k; j < 8; j = j + 1) begin
        if (taken_dest[6*j +: 6] == taken_dest[6*k +: 6]) begin
          merged = merged - {4'b0000, taken_amount[8*j +: 8]};
        end
      end
      merged_change[12*k +: 12] = merged;
    end

    grant_alone = ~|grant_hit;
  end

  // DESTINATIONS
  wire signed [15:0] limit [1:7];
  wire [1023:0]      balance_all;

  genvar t;
  generate
    for (t = 1; t < 8; t = t + 1) begin : g_limit
      assign limit[t] = threshold[16*t-16 +: 16];
    end
  endgenerate

  genvar d;
  generate
    for (d = 0; d < 64; d = d + 1) begin : g_dest
      localparam [5:0] DEST = d;

      reg  signed [11:0] change;
      reg  signed [15:0] balance;
      reg         [2:0]  level;
      reg         [11:0] change_next;
      reg         [2:0]  level_next;
      wire signed [16:0] sum;
      wire        [15:0] balance_next;
      integer            source;
      integer            i;

      // Change, edge e+1
      always @(*) begin
        change_next = (grant_alone && grant_dest == DEST) ? {2'b00, grant_cells} : 12'd0;
        for (source = 0; source < 8; source = source + 1) begin
          if (first[source] && taken_dest[6*source +: 6] == DEST) begin
            change_next = change_next | merged_change[12*source +: 12];
          end
        end
      end

      // Saturating balance, edge e+2
      assign sum = {balance[15], balance} + {{5{change[11]}}, change};
      assign balance_next = (sum[16] != sum[15]) ? {sum[16], {15{~sum[16]}}} : sum[15:0];

      // Level, edge e+3
      always @(*) begin
        level_next = 3'd0;
        for (i = 1; i < 8; i = i + 1) begin
          if (balance < limit[i]) begin
            level_next = level_next + 3'd1;
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          change <= 12'sd0;
          balance <= 16'sd0;
          level <= 3'd0;
        end else begin
          change <= change_next;
          balance <= balance_next;
          level <= level_next;
        end
      end

      assign balance_all[16*d +: 16] = balance;
      assign cong_level[3*d +: 3] = level;
    end
  endgenerate

  // REGISTER READ
  always @(posedge clk) begin
    if (!rst_n) begin
      read_balance <= 16'd0;
    end else begin
      read_balance <= balance_all[16*read_index +: 16];
    end
  end

endmodule
