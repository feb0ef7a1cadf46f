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
  reg [2:0]  state;
  reg        address_pipe;
  reg [2:0]  address_index;
  reg [11:0] address_word;
  reg        address_write;
  wire       raise = rst_n && (state == DATA || state == HOLD) && !core_reset_seen && may_request;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      request <= 1'b0;
      address_pipe <= 1'b0;
      address_index <= 3'd0;
      address_word <= 12'd0;
      address_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= ~start;
          ahb_hresp <= start & refused;
          if (start && refused) begin
            state <= ERROR;
          end else if (start) begin
            address_pipe <= ahb_haddr[17:14] != 4'd0;
            address_index <= ahb_haddr[16:14] - 3'd1;
            address_word <= ahb_haddr[13:2];
            address_write <= ahb_hwrite;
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

  // HELD REQUEST
  // Loaded only at the edge that raises the request, and not reset, so that a
  // fabric reset never changes them while the register block may still see the
  // request high. The write data is taken from HWDATA, which the master holds
  // through the wait states of the data phase.
  always @(posedge clk) begin
    if (raise) begin
      request_pipe <= address_pipe;
      request_index <= address_index;
      request_address <= address_word;
      request_write <= address_write;
      request_wdata <= ahb_hwdata;
    end
  end

endmodule
