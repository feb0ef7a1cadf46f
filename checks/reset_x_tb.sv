`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 20;  // core cycles with both resets low
  localparam int CHECK_CYCLES = 300; // core cycles checked after the release, past the initialisation walk

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

`ifdef TOP
  // TOP PORTS
  logic [7:0]  arr_valid = '0;
  logic [47:0] arr_data [8];
  wire  [7:0]  arr_ready;
  wire  [7:0]  dec_valid;
  wire  [15:0] dec_data [8];
  logic [7:0]  dep_valid = '0;
  logic [31:0] dep_data [8];
  wire  [7:0]  dep_ready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
`ifdef NETLIST
  wire  [5:0]  scan_out;
`endif

  initial for (int pipe = 0; pipe < 8; pipe++) begin
    arr_data[pipe] = '0;
    dep_data[pipe] = '0;
  end

  `define PIPE(K) \
    .arr``K``_valid (arr_valid[K]), .arr``K``_ready (arr_ready[K]), .arr``K``_data (arr_data[K]), \
    .dec``K``_valid (dec_valid[K]), .dec``K``_data (dec_data[K]), \
    .dep``K``_valid (dep_valid[K]), .dep``K``_ready (dep_ready[K]), .dep``K``_data (dep_data[K]),

  voq_top dut (
    `PIPE(0) `PIPE(1) `PIPE(2) `PIPE(3) `PIPE(4) `PIPE(5) `PIPE(6) `PIPE(7)
    .crd_valid     (1'b0),
    .crd_dest      (6'd0),
    .crd_count     (10'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (18'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
`ifdef NETLIST
    .scan_in       (6'd0),
    .scan_out      (scan_out),
`endif
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 26;
  wire [CONTROLS-1:0] controls = {arr_ready, dec_valid, dep_ready, ahb_hreadyout, ahb_hresp};
  wire [7:0] up = arr_ready;
  function automatic string control_name(int index);
    if (index >= 18) return $sformatf("arr%0d_ready", index - 18);
    if (index >= 10) return $sformatf("dec%0d_valid", index - 10);
    if (index >= 2) return $sformatf("dep%0d_ready", index - 2);
    return index == 1 ? "ahb_hreadyout" : "ahb_hresp";
  endfunction
`else
  // PARTITION PORTS
  wire        arr_ready;
  wire        dec_valid;
  wire [15:0] dec_data;
  wire        dep_ready;
  wire [7:0]  occ_add;
  wire [7:0]  occ_sub;
  wire        reg_ack;
  wire        reg_error;
  wire [31:0] reg_rdata;
  wire        init_done;
`ifdef NETLIST
  wire [3:0]  scan_out;
`endif

  voq_partition dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .arr_valid  (1'b0),
    .arr_data   (48'd0),
    .arr_ready  (arr_ready),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dep_valid  (1'b0),
    .dep_data   (32'd0),
    .dep_ready  (dep_ready),
    .occ_add    (occ_add),
    .occ_sub    (occ_sub),
    .occ_free   (22'd0),
    .cong_level (192'd0),
    .reg_valid  (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_error  (reg_error),
    .reg_rdata  (reg_rdata),
`ifdef NETLIST
    .scan_in    (4'd0),
    .scan_out   (scan_out),
`endif
    .pipe_id    (3'd0),
    .init_done  (init_done)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 6;
  wire [CONTROLS-1:0] controls = {arr_ready, dec_valid, dep_ready, reg_ack, reg_error, init_done};
  wire up = init_done;
  function automatic string control_name(int index);
    string names [CONTROLS] = '{"init_done", "reg_error", "reg_ack", "dep_ready", "dec_valid", "arr_ready"};
    return names[index];
  endfunction
`endif

  // RESET, THEN NO UNKNOWN CONTROL
  // Every control output is checked at each falling core edge from the first rising edge after the release on.
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int failures;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    @(posedge core_clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index]) begin
        $error("%s unknown in %0d of %0d cycles after reset, first in cycle %0d",
               control_name(index), unknown[index], CHECK_CYCLES, first_unknown[index]);
        failures++;
      end
    end
    if (up !== '1) begin
      $error("the ready outputs had not risen %0d cycles after reset (%b)", CHECK_CYCLES, up);
      failures++;
    end
    if (!failures)
      $display("%0d control outputs known in every cycle from the release of reset to %0d cycles after it", CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
