// Kogge-Stone adder whose carry levels are held in shape through synthesis.
module voq_prefix_adder #(
  parameter WIDTH = 9
) (
  input  wire [WIDTH-1:0] x,
  input  wire [WIDTH-1:0] y,
  output wire [WIDTH-1:0] sum
);

  localparam CARRIES = WIDTH - 1;

  function integer level_count;
    input integer bits;
    integer span;
    begin
      level_count = 0;
      for (span = 1; span < bits; span = span + span) begin
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(CARRIES);

  // CARRY LEVELS
  // Level l holds, at each position, the generate of the 2^l bits that end
  // there. Every merged node is kept, because synthesis sees no late input
  // here and would fold the levels into a ripple chain to save area.
  wire [WIDTH-1:0]              propagate_bits;
  (* keep *) wire [CARRIES-1:0] generate_bits;
  wire [(LEVELS+1)*CARRIES-1:0] generate_levels;

  assign propagate_bits = x ^ y;
  assign generate_bits = x[CARRIES-1:0] & y[CARRIES-1:0];
  assign generate_levels[CARRIES-1:0] = generate_bits;

  genvar level;
  genvar i;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (i = 0; i < CARRIES; i = i + 1) begin : g_bit
        if (i < (1 << level)) begin : g_pass
          assign generate_levels[(level+1)*CARRIES + i] = generate_levels[level*CARRIES + i];
        end else begin : g_merge
          (* keep *) wire merged;

          assign merged = generate_levels[level*CARRIES + i]
                        | (&propagate_bits[i -: (1 << level)] & generate_levels[level*CARRIES + i - (1 << level)]);
          assign generate_levels[(level+1)*CARRIES + i] = merged;
        end
      end
    end
  endgenerate

  assign sum = propagate_bits ^ {generate_levels[LEVELS*CARRIES +: CARRIES], 1'b0};

endmodule
