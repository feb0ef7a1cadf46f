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

  // PIN REGISTERS, EDGE e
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

  // MERGE BY SOURCE, EDGE e+1
  // Every departure is summed with the later ones to its destination, and
  // the grant joins them when it goes there too. Only the first departure
  // of each destination passes its sum on, so a destination later takes
  // one source instead of adding nine.
  reg  [9:0]  grant_cells;
  reg  [63:0] taken_amount;
  reg  [7:0]  first;
  reg  [7:0]  grant_hit;
  reg  [11:0] merged;
  reg  [95:0] merged_change;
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
      merged = {2'b00, grant_cells & {10{grant_hit[k]}}};
      for (j = k; j < 8; j = j + 1) begin
        merged = merged - {4'b0000, taken_amount[8*j +: 8] & {8{taken_dest[6*j +: 6] == taken_dest[6*k +: 6]}}};
      end
      merged_change[12*k +: 12] = merged & {12{first[k]}};
    end
  end

  reg  [95:0] source_change;
  reg  [47:0] source_dest;
  reg  [9:0]  lone_grant;             // grant to a destination without departures
  reg  [5:0]  lone_dest;

  always @(posedge clk) begin
    if (!rst_n) begin
      source_change <= 96'd0;
      source_dest <= 48'd0;
      lone_grant <= 10'd0;
      lone_dest <= 6'd0;
    end else begin
      source_change <= merged_change;
      source_dest <= taken_dest;
      lone_grant <= grant_cells & {10{~|grant_hit}};
      lone_dest <= grant_dest;
    end
  end

  // DESTINATION SELECTS
  // Each source's destination is split into two one-hot octets, so that a
  // destination's select below is a single AND of one bit from each.
  reg [71:0] dest_high;               // the grant in 71:64
  reg [71:0] dest_low;
  integer    n;

  always @(*) begin
    for (n = 0; n < 8; n = n + 1) begin
      dest_high[8*n +: 8] = 8'd1 << source_dest[6*n+3 +: 3];
      dest_low[8*n +: 8] = 8'd1 << source_dest[6*n +: 3];
    end
    dest_high[64 +: 8] = 8'd1 << lone_dest[5:3];
    dest_low[64 +: 8] = 8'd1 << lone_dest[2:0];
  end

  // THRESHOLD COPY
  // The register block sits in the south band, so the comparators use a
  // copy that follows its CONG_THRESH registers one cycle later.
  reg [111:0] limit_copy;

  always @(posedge clk) begin
    if (!rst_n) begin
      limit_copy <= {7{16'h8000}};
    end else begin
      limit_copy <= threshold;
    end
  end

  // DESTINATIONS
  wire signed [15:0] limit [1:7];
  wire [1023:0]      balance_all;

  genvar t;
  generate
    for (t = 1; t < 8; t = t + 1) begin : g_limit
      assign limit[t] = limit_copy[16*t-16 +: 16];
    end
  endgenerate

  genvar d;
  generate
    for (d = 0; d < 64; d = d + 1) begin : g_dest
      localparam HIGH = d / 8;
      localparam LOW = d % 8;

      reg  signed [11:0] change;
      reg  signed [15:0] balance;
      reg         [2:0]  level;
      reg         [11:0] change_next;
      reg         [2:0]  level_next;
      wire signed [16:0] sum;
      wire        [15:0] balance_next;
      integer            source;
      integer            i;

      // Change, edge e+2
      always @(*) begin
        change_next = {2'b00, lone_grant & {10{dest_high[64 + HIGH] & dest_low[64 + LOW]}}};
        for (source = 0; source < 8; source = source + 1) begin
          if (dest_high[8*source + HIGH] && dest_low[8*source + LOW]) begin
            change_next = change_next | source_change[12*source +: 12];
          end
        end
      end

      // Saturating balance, edge e+3
      assign sum = {balance[15], balance} + {{5{change[11]}}, change};
      assign balance_next = (sum[16] != sum[15]) ? {sum[16], {15{~sum[16]}}} : sum[15:0];

      // Level, edge e+4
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
  // The index is registered here first, so the wire from the register block
  // and the 64:1 select each get a cycle.
  reg [5:0] read_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 6'd0;
      read_balance <= 16'd0;
    end else begin
      read_select <= read_index;
      read_balance <= balance_all[16*read_select +: 16];
    end
  end

endmodule
