`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN = 64;

  // SHIFT MODE
  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = 'x;
  wire  [CHAINS-1:0]   scan_out;
  logic [PATTERN-1:0]  pattern [CHAINS];

  always #5 clock = ~clock;

`ifdef TOP
  voq_top dut (
    .core_clk     (clock),
    .fabric_clk   (clock),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  voq_partition dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // PATTERN IN, CHAINS OUT
  // The flops start unknown, so each scan_out must stay X for exactly its chain's length and then
  // give the pattern back, inverted where the chain has an odd number of inversions.
  int longest;
  int early [CHAINS];
  int wrong [CHAINS];
  int first_known [CHAINS];
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) pattern[chain][bit_index] = $urandom;
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      early[chain] = 0;
      wrong[chain] = 0;
      first_known[chain] = -1;
    end

    for (int shift = 0; shift <= longest + PATTERN; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] !== 1'bx && first_known[chain] < 0) first_known[chain] = shift;
        if (shift < LENGTH[chain]) begin
          if (scan_out[chain] !== 1'bx) early[chain]++;
        end else if (shift < LENGTH[chain] + PATTERN) begin
          if (scan_out[chain] !== (pattern[chain][shift - LENGTH[chain]] ^ INVERTS[chain])) wrong[chain]++;
        end
        scan_in[chain] = shift < PATTERN ? pattern[chain][shift] : 1'b0;
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failures += early[chain] || wrong[chain];
      if (early[chain] || wrong[chain])
        $error("chain %0d: %0d flops traced, first known bit after %s shifts, %0d early and %0d of %0d pattern bits wrong",
               chain, LENGTH[chain], first_known[chain] < 0 ? "no" : $sformatf("%0d", first_known[chain]),
               early[chain], wrong[chain], PATTERN);
      else
        $display("chain %0d: %0d flops, pattern of %0d bits out intact after %0d shifts", chain, LENGTH[chain], PATTERN, LENGTH[chain]);
    end
    if (!failures) $display("all %0d chains shift intact", CHAINS);
    $finish;
  end

endmodule
