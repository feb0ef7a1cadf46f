// AHB-Lite slave in the fabric domain, passing each access to the core over a request and acknowledge handshake.
module voq_ahb_slave (
  input  wire        clk,
  input  wire        rst_n,

  // AHB-Lite
  input  wire        ahb_hsel,
  input  wire [17:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  ahb_htrans,   // NONSEQ and SEQ are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,
  output reg  [31:0] ahb_hrdata,

  // Handshake with the register block
  output reg         request,
  output reg         request_pipe,
  output reg  [2:0]  request_index,
  output reg  [11:0] request_address,
  output reg         request_write,
  output reg  [31:0] request_wdata,
  input  wire        acknowledge,
  input  wire        response_error,
  input  wire [31:0] response_data,
  input  wire        core_reset
);

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] ERROR = 3'd1;
  localparam [2:0] DATA  = 3'd2;
  localparam [2:0] HOLD  = 3'd3;
  localparam [2:0] WAIT  = 3'd4;

  // SYNCHRONIZERS
  wire acknowledge_seen;
  wire core_reset_seen;

  voq_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  voq_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset),
    .q     (core_reset_seen)
  );

  // REQUEST HOLD-OFF
  // After reset the request stays low for four cycles, so that the register
  // block sees it fall, and until the acknowledge is seen low.
  reg  [1:0] hold_count;
  wire       may_request = hold_count == 2'd0 && !acknowledge_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  // ADDRESS PHASE
  wire start = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire unmapped = ahb_haddr[17] & (ahb_haddr[16:14] != 3'd0);
  wire refused = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | unmapped | core_reset_seen;

  // TRANSFER
  // HREADYOUT is high through reset, as AHB-Lite requires. An address phase at
  // the first edge after reset is taken and waits in HOLD for the hold-off.
  reg [2:0] state;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      request <= 1'b0;
      request_pipe <= 1'b0;
      request_index <= 3'd0;
      request_address <= 12'd0;
      request_write <= 1'b0;
      request_wdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= ~start;
          ahb_hresp <= start & refused;
          if (start && refused) begin
            state <= ERROR;
          end else if (start) begin
            request_pipe <= ahb_haddr[17:14] != 4'd0;
            request_index <= ahb_haddr[16:14] - 3'd1;
            request_address <= ahb_haddr[13:2];
            request_write <= ahb_hwrite;
            state <= DATA;
          end
        end
        ERROR: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
        WAIT: begin
          if (core_reset_seen || (acknowledge_seen && response_error)) begin
            request <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= response_data;
            state <= IDLE;
          end
        end
        // DATA and HOLD
        default: begin
          if (state == DATA) begin
            request_wdata <= ahb_hwdata;
          end
          if (core_reset_seen) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (may_request) begin
            request <= 1'b1;
            state <= WAIT;
          end else begin
            state <= HOLD;
          end
        end
      endcase
    end
  end

endmodule
