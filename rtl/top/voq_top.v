// Top level of Ouray-VOQ: eight admission partitions and the logic they share.
module voq_top (
  input  wire        arr0_valid,
  output wire        arr0_ready,
  input  wire [47:0] arr0_data,
  input  wire        arr1_valid,
  output wire        arr1_ready,
  input  wire [47:0] arr1_data,
  input  wire        arr2_valid,
  output wire        arr2_ready,
  input  wire [47:0] arr2_data,
  input  wire        arr3_valid,
  output wire        arr3_ready,
  input  wire [47:0] arr3_data,
  input  wire        arr4_valid,
  output wire        arr4_ready,
  input  wire [47:0] arr4_data,
  input  wire        arr5_valid,
  output wire        arr5_ready,
  input  wire [47:0] arr5_data,
  input  wire        arr6_valid,
  output wire        arr6_ready,
  input  wire [47:0] arr6_data,
  input  wire        arr7_valid,
  output wire        arr7_ready,
  input  wire [47:0] arr7_data,
  output wire        dec0_valid,
  output wire [15:0] dec0_data,
  output wire        dec1_valid,
  output wire [15:0] dec1_data,
  output wire        dec2_valid,
  output wire [15:0] dec2_data,
  output wire        dec3_valid,
  output wire [15:0] dec3_data,
  output wire        dec4_valid,
  output wire [15:0] dec4_data,
  output wire        dec5_valid,
  output wire [15:0] dec5_data,
  output wire        dec6_valid,
  output wire [15:0] dec6_data,
  output wire        dec7_valid,
  output wire [15:0] dec7_data,
  input  wire        dep0_valid,
  output wire        dep0_ready,
  input  wire [31:0] dep0_data,
  input  wire        dep1_valid,
  output wire        dep1_ready,
  input  wire [31:0] dep1_data,
  input  wire        dep2_valid,
  output wire        dep2_ready,
  input  wire [31:0] dep2_data,
  input  wire        dep3_valid,
  output wire        dep3_ready,
  input  wire [31:0] dep3_data,
  input  wire        dep4_valid,
  output wire        dep4_ready,
  input  wire [31:0] dep4_data,
  input  wire        dep5_valid,
  output wire        dep5_ready,
  input  wire [31:0] dep5_data,
  input  wire        dep6_valid,
  output wire        dep6_ready,
  input  wire [31:0] dep6_data,
  input  wire        dep7_valid,
  output wire        dep7_ready,
  input  wire [31:0] dep7_data,
  input  wire        crd_valid,
  input  wire [5:0]  crd_dest,
  input  wire [9:0]  crd_count,
  input  wire        ahb_hsel,
  input  wire [17:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        fabric_clk,
  input  wire        fabric_rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [5:0]  scan_in,           // chains 4 and 5 are stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output wire [5:0]  scan_out
);

  // RESETS
  // The synchronized core reset is registered once, and then once more beside
  // each partition, beside each skid buffer, and at mid-height for the credit
  // tracker, the hub and the register block. So all core logic, the
  // partitions' and the top's, is in reset at the same edges, and nothing that
  // the partitions report before a reset is summed after it.
  // The fabric reset has no synchronizer because its AHB-Lite source releases
  // it synchronously to fabric_clk.
  wire       core_rst_sync_n;
  reg        core_rst_top_n;
  reg  [7:0] pipe_rst_n;
  reg  [7:0] skid_rst_n;
  reg        block_rst_n;

  voq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  always @(posedge core_clk) begin
    core_rst_top_n <= core_rst_sync_n;
    pipe_rst_n <= {8{core_rst_top_n}};
    skid_rst_n <= {8{core_rst_top_n}};
    block_rst_n <= core_rst_top_n;
  end

  // PIPE BUSES
  wire [7:0]   dep_valid;
  wire [255:0] dep_data;
  wire [7:0]   dep_ready;
  wire [7:0]   dep_taken;
  wire [47:0]  dep_dest;
  wire [63:0]  dep_cells;
  wire [7:0]   part_dep_valid;
  wire [255:0] part_dep_data;
  wire [7:0]   part_dep_ready;
  wire [63:0]  occ_add;
  wire [63:0]  occ_sub;
  wire [21:0]  occ_free;
  wire [191:0] cong_level;
  wire [7:0]   init_done;
  wire [7:0]   reg_valid;
  wire         reg_write;
  wire [11:0]  reg_addr;
  wire [31:0]  reg_wdata;
  wire [7:0]   reg_ack;
  wire [7:0]   reg_error;
  wire [255:0] reg_rdata;

  assign dep_valid = {dep7_valid, dep6_valid, dep5_valid, dep4_valid, dep3_valid, dep2_valid, dep1_valid, dep0_valid};
  assign dep_data = {dep7_data, dep6_data, dep5_data, dep4_data, dep3_data, dep2_data, dep1_data, dep0_data};
  assign dep0_ready = dep_ready[0];
  assign dep1_ready = dep_ready[1];
  assign dep2_ready = dep_ready[2];
  assign dep3_ready = dep_ready[3];
  assign dep4_ready = dep_ready[4];
  assign dep5_ready = dep_ready[5];
  assign dep6_ready = dep_ready[6];
  assign dep7_ready = dep_ready[7];
  assign dep_taken = dep_valid & dep_ready;

  // DEPARTURE SKID BUFFERS
  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_pipe
      voq_departure_buffer u_departure_buffer (
        .clk       (core_clk),
        .rst_n     (skid_rst_n[p]),
        .init_done (init_done[p]),
        .in_valid  (dep_valid[p]),
        .in_ready  (dep_ready[p]),
        .in_data   (dep_data[32*p +: 32]),
        .out_valid (part_dep_valid[p]),
        .out_ready (part_dep_ready[p]),
        .out_data  (part_dep_data[32*p +: 32])
      );

      assign dep_dest[6*p +: 6] = dep_data[32*p+3 +: 6];
      assign dep_cells[8*p +: 8] = dep_data[32*p+9 +: 8];
    end
  endgenerate

  // CREDIT TRACKER
  wire [111:0] cong_thresh;
  wire [15:0]  balance_word;

  voq_credit_tracker u_credit_tracker (
    .clk          (core_clk),
    .rst_n        (block_rst_n),
    .crd_valid    (crd_valid),
    .crd_dest     (crd_dest),
    .crd_count    (crd_count),
    .dep_taken    (dep_taken),
    .dep_dest     (dep_dest),
    .dep_cells    (dep_cells),
    .threshold    (cong_thresh),
    .read_index   (reg_addr[5:0]),
    .read_balance (balance_word),
    .cong_level   (cong_level)
  );

  // OCCUPANCY HUB
  wire [21:0] buf_size;
  wire [22:0] hub_word;

  voq_occupancy_hub u_occupancy_hub (
    .clk         (core_clk),
    .rst_n       (block_rst_n),
    .occ_add     (occ_add),
    .occ_sub     (occ_sub),
    .buf_size    (buf_size),
    .read_select (reg_addr[3:0]),
    .occ_free    (occ_free),
    .read_word   (hub_word)
  );

  // REGISTER ACCESS
  wire        request;
  wire        request_pipe;
  wire [2:0]  request_index;
  wire [11:0] request_address;
  wire        request_write;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire        response_error;
  wire [31:0] response_data;
  wire        core_reset_flag;

  voq_ahb_slave u_ahb_slave (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request         (request),
    .request_pipe    (request_pipe),
    .request_index   (request_index),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_reset      (core_reset_flag)
  );

  voq_register_block u_register_block (
    .clk             (core_clk),
    .rst_n           (block_rst_n),
    .request         (request),
    .request_pipe    (request_pipe),
    .request_index   (request_index),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .reset_flag      (core_reset_flag),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .init_done       (init_done),
    .buf_size        (buf_size),
    .cong_thresh     (cong_thresh),
    .hub_word        (hub_word),
    .balance_word    (balance_word)
  );

  // SCAN CHAINS
  // Chains 0 to 3 climb through the odd pipes from pipe 7 and come back down through the even ones, so
  // that no hop between partitions is longer than two of them. Chains 4 (core clock) and 5 (fabric clock)
  // hold the top's own flops and are stitched in layout, which replaces the ties.
  wire [3:0] pipe_scan_out [0:7];

  assign scan_out[3:0] = pipe_scan_out[6];
  assign scan_out[5:4] = 2'b00;

  // PARTITIONS
  voq_partition u_pipe0 (
    .core_clk   (core_clk),
    .core_rst_n (pipe_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (pipe_scan_out[1]),
    .scan_out   (pipe_scan_out[0]),
    .arr_valid  (arr0_valid),
    .arr_data   (arr0_data),
    .arr_ready  (arr0_ready),
    .dec_valid  (dec0_valid),
    .dec_data   (dec0_data),
    .dep_valid  (part_dep_valid[0]),
    .dep_data   (part_dep_data[31:0]),
    .dep_ready  (part_dep_ready[0]),
    .occ_add    (occ_add[7:0]),
    .occ_sub    (occ_sub[7:0]),
    .occ_free   (occ_free),
    .cong_level (cong_level),
    .reg_valid  (reg_valid[0]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[0]),
    .reg_error  (reg_error[0]),
    .reg_rdata  (reg_rdata[31:0]),
    .pipe_id    (3'd0),
    .init_done  (init_done[0])
  );

  voq_partition u_pipe1 (
    .core_clk   (core_clk),
    .core_rst_n (pipe_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (pipe_scan_out[3]),
    .scan_out   (pipe_scan_out[1]),
    .arr_valid  (arr1_valid),
    .arr_data   (arr1_data),
    .arr_ready  (arr1_ready),
    .dec_valid  (dec1_valid),
    .dec_data   (dec1_data),
    .dep_valid  (part_dep_valid[1]),
    .dep_data   (part_dep_data[63:32]),
    .dep_ready  (part_dep_ready[1]),
    .occ_add    (occ_add[15:8]),
    .occ_sub    (occ_sub[15:8]),
    .occ_free   (occ_free),
    .cong_level (cong_level),
    .reg_valid  (reg_valid[1]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[1]),
    .reg_error  (reg_error[1]),
    .reg_rdata  (reg_rdata[63:32]),
    .pipe_id    (3'd1),
    .init_done  (init_done[1])
  );

  voq_partition u_pipe2 (
    .core_clk   (core_clk),
    .core_rst_n (pipe_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (pipe_scan_out[0]),
    .scan_out   (pipe_scan_out[2]),
    .arr_valid  (arr2_valid),
    .arr_data   (arr2_data),
    .arr_ready  (arr2_ready),
    .dec_valid  (dec2_valid),
    .dec_data   (dec2_data),
    .dep_valid  (part_dep_valid[2]),
    .dep_data   (part_dep_data[95:64]),
    .dep_ready  (part_dep_ready[2]),
    .occ_add    (occ_add[23:16]),
    .occ_sub    (occ_sub[23:16]),
    .occ_free   (occ_free),
    .cong_level (cong_level),
    .reg_valid  (reg_valid[2]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[2]),
    .reg_error  (reg_error[2]),
    .reg_rdata  (reg_rdata[95:64]),
    .pipe_id    (3'd2),
    .init_done  (init_done[2])
  );

  voq_partition u_pipe3 (
    .core_clk   (core_clk),
    .core_rst_n (pipe_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (pipe_scan_out[5]),
    .scan_out   (pipe_scan_out[3]),
    .arr_valid  (arr3_valid),
    .arr_data   (arr3_data),
    .arr_ready  (arr3_ready),
    .dec_valid  (dec3_valid),
    .dec_data   (dec3_data),
    .dep_valid  (part_dep_valid[3]),
    .dep_data   (part_dep_data[127:96]),
    .dep_ready  (part_dep_ready[3]),
    .occ_add    (occ_add[31:24]),
    .occ_sub    (occ_sub[31:24]),
    .occ_free   (occ_free),
    .cong_level (cong_level),
    .reg_valid  (reg_valid[3]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[3]),
    .reg_error  (reg_error[3]),
    .reg_rdata  (reg_rdata[127:96]),
    .pipe_id    (3'd3),
    .init_done  (init_done[3])
  );

  voq_partition u_pipe4 (
    .core_clk   (core_clk),
    .core_rst_n (pipe_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (pipe_scan_out[2]),
    .scan_out   (pipe_scan_out[4]),
    .arr_valid  (arr4_valid),
    .arr_data   (arr4_data),
    .arr_ready  (arr4_ready),
    .dec_valid  (dec4_valid),
    .dec_data   (dec4_data),
    .dep_valid  (part_dep_valid[4]),
    .dep_data   (part_dep_data[159:128]),
    .dep_ready  (part_dep_ready[4]),
    .occ_add    (occ_add[39:32]),
    .occ_sub    (occ_sub[39:32]),
    .occ_free   (occ_free),
    .cong_level (cong_level),
    .reg_valid  (reg_valid[4]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[4]),
    .reg_error  (reg_error[4]),
    .reg_rdata  (reg_rdata[159:128]),
    .pipe_id    (3'd4),
    .init_done  (init_done[4])
  );

  voq_partition u_pipe5 (
    .core_clk   (core_clk),
    .core_rst_n (pipe_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (pipe_scan_out[7]),
    .scan_out   (pipe_scan_out[5]),
    .arr_valid  (arr5_valid),
    .arr_data   (arr5_data),
    .arr_ready  (arr5_ready),
    .dec_valid  (dec5_valid),
    .dec_data   (dec5_data),
    .dep_valid  (part_dep_valid[5]),
    .dep_data   (part_dep_data[191:160]),
    .dep_ready  (part_dep_ready[5]),
    .occ_add    (occ_add[47:40]),
    .occ_sub    (occ_sub[47:40]),
    .occ_free   (occ_free),
    .cong_level (cong_level),
    .reg_valid  (reg_valid[5]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[5]),
    .reg_error  (reg_error[5]),
    .reg_rdata  (reg_rdata[191:160]),
    .pipe_id    (3'd5),
    .init_done  (init_done[5])
  );

  voq_partition u_pipe6 (
    .core_clk   (core_clk),
    .core_rst_n (pipe_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (pipe_scan_out[4]),
    .scan_out   (pipe_scan_out[6]),
    .arr_valid  (arr6_valid),
    .arr_data   (arr6_data),
    .arr_ready  (arr6_ready),
    .dec_valid  (dec6_valid),
    .dec_data   (dec6_data),
    .dep_valid  (part_dep_valid[6]),
    .dep_data   (part_dep_data[223:192]),
    .dep_ready  (part_dep_ready[6]),
    .occ_add    (occ_add[55:48]),
    .occ_sub    (occ_sub[55:48]),
    .occ_free   (occ_free),
    .cong_level (cong_level),
    .reg_valid  (reg_valid[6]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[6]),
    .reg_error  (reg_error[6]),
    .reg_rdata  (reg_rdata[223:192]),
    .pipe_id    (3'd6),
    .init_done  (init_done[6])
  );

  voq_partition u_pipe7 (
    .core_clk   (core_clk),
    .core_rst_n (pipe_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (pipe_scan_out[7]),
    .arr_valid  (arr7_valid),
    .arr_data   (arr7_data),
    .arr_ready  (arr7_ready),
    .dec_valid  (dec7_valid),
    .dec_data   (dec7_data),
    .dep_valid  (part_dep_valid[7]),
    .dep_data   (part_dep_data[255:224]),
    .dep_ready  (part_dep_ready[7]),
    .occ_add    (occ_add[63:56]),
    .occ_sub    (occ_sub[63:56]),
    .occ_free   (occ_free),
    .cong_level (cong_level),
    .reg_valid  (reg_valid[7]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[7]),
    .reg_error  (reg_error[7]),
    .reg_rdata  (reg_rdata[255:224]),
    .pipe_id    (3'd7),
    .init_done  (init_done[7])
  );

endmodule
