// Core-domain register block, serving the top registers and the register bus to the partitions.
module voq_register_block (
  input  wire         clk,
  input  wire         rst_n,

  // Handshake with the AHB slave
  input  wire         request,
  input  wire         request_pipe,
  input  wire [2:0]   request_index,
  input  wire [11:0]  request_address,
  input  wire         request_write,
  input  wire [31:0]  request_wdata,
  output reg          acknowledge,
  output reg          response_error,
  output reg  [31:0]  response_data,
  output reg          reset_flag,

  // Register bus to the partitions
  output reg  [7:0]   reg_valid,
  output reg          reg_write,
  output reg  [11:0]  reg_addr,
  output reg  [31:0]  reg_wdata,
  input  wire [7:0]   reg_ack,
  input  wire [7:0]   reg_error,
  input  wire [255:0] reg_rdata,
  input  wire [7:0]   init_done,

  // Configuration and status
  output reg  [21:0]  buf_size,
  output wire [111:0] cong_thresh,
  input  wire [22:0]  hub_word,
  input  wire [15:0]  balance_word
);

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] DECODE = 3'd1;
  localparam [2:0] TOP    = 3'd2;
  localparam [2:0] PIPE   = 3'd3;
  localparam [2:0] ACK    = 3'd4;
  localparam [2:0] FETCH  = 3'd5;

  localparam [31:0] ID_VALUE = 32'h564F5100;

  // REQUEST SYNCHRONIZER
  wire request_seen;

  voq_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // RESET FLAG
  // Held through reset and seven cycles after, so that the fabric side
  // sees even the shortest core reset for three of its cycles.
  reg [2:0] reset_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= 3'd7;
      reset_flag <= 1'b1;
    end else begin
      if (reset_count != 3'd0) begin
        reset_count <= reset_count - 3'd1;
      end
      reset_flag <= reset_count != 3'd0;
    end
  end

  // STATUS
  reg [7:0] init_status;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_status <= 8'd0;
    end else begin
      init_status <= init_done;
    end
  end

  // ACCESS DECODE
  reg        access_pipe;
  reg  [2:0] access_index;
  wire [7:0] pipe_select;
  wire       pipe_ready;
  wire       pipe_ack;
  wire       pipe_error;
  reg [31:0] pipe_rdata;
  integer    k;

  assign pipe_select = 8'd1 << access_index;
  assign pipe_ready = |(init_status & pipe_select);
  assign pipe_ack = |(reg_ack & pipe_select);
  assign pipe_error = |(reg_error & pipe_select);

  always @(*) begin
    pipe_rdata = 32'd0;
    for (k = 0; k < 8; k = k + 1) begin
      if (pipe_select[k]) begin
        pipe_rdata = pipe_rdata | reg_rdata[32*k +: 32];
      end
    end
  end

  // TOP REGISTERS
  wire       word_low = reg_addr[11:7] == 5'd0;
  wire       is_id = reg_addr == 12'd0;
  wire       is_buf_size = reg_addr == 12'd1;
  wire       is_hub_status = word_low && (reg_addr[6:1] == 6'd1 || reg_addr[6:3] == 4'd1);
  wire       is_init_status = reg_addr == 12'd4;
  wire       is_threshold = word_low && reg_addr[6:3] == 4'd2 && reg_addr[2:0] != 3'd7;
  wire       is_balance = word_low && reg_addr[6];
  wire       top_mapped = is_id | is_buf_size | is_hub_status | is_init_status | is_threshold | is_balance;
  wire       top_writable = is_buf_size | is_threshold;
  wire       top_error = ~top_mapped | (reg_write & ~top_writable);
  wire [31:0] top_rdata;
  wire [127:0] threshold_table;
  wire [15:0] threshold_word;

  assign threshold_table = {16'd0, cong_thresh};
  assign threshold_word = threshold_table[16*reg_addr[2:0] +: 16];
  assign top_rdata = ({32{is_id}} & ID_VALUE)
                   | ({32{is_buf_size}} & {10'd0, buf_size})
                   | ({32{is_hub_status}} & {9'd0, hub_word})
                   | ({32{is_init_status}} & {24'd0, init_status})
                   | ({32{is_threshold}} & {16'd0, threshold_word})
                   | ({32{is_balance}} & {16'd0, balance_word});

  // ACCESS SEQUENCE
  // After reset, a request is taken only once it has been seen low with the
  // synchronizer settled. A request that falls before the acknowledge
  // cancels the access, and a partition access still runs to its ack.
  // A top access waits a cycle in FETCH, because the credit tracker takes
  // two cycles from reg_addr to its balance read register.
  reg [2:0] state;
  reg       armed;
  reg       cancelled;
  wire      cancel = cancelled | ~request_seen;
  wire      top_write = state == TOP && !cancel && reg_write && !top_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      cancelled <= 1'b0;
      access_pipe <= 1'b0;
      access_index <= 3'd0;
      reg_valid <= 8'd0;
      reg_write <= 1'b0;
      reg_addr <= 12'd0;
      reg_wdata <= 32'd0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | (~request_seen & ~reset_flag);
      reg_valid <= 8'd0;
      case (state)
        IDLE: begin
          cancelled <= 1'b0;
          if (armed && request_seen) begin
            access_pipe <= request_pipe;
            access_index <= request_index;
            reg_write <= request_write;
            reg_addr <= request_address;
            reg_wdata <= request_wdata;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (cancel) begin
            state <= IDLE;
          end else if (!access_pipe) begin
            state <= FETCH;
          end else if (pipe_ready) begin
            reg_valid <= pipe_select;
            state <= PIPE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACK;
          end
        end
        FETCH: begin
          if (cancel) begin
            state <= IDLE;
          end else begin
            state <= TOP;
          end
        end
        TOP: begin
          if (cancel) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACK;
          end
        end
        PIPE: begin
          cancelled <= cancel;
          if (pipe_ack && cancel) begin
            state <= IDLE;
          end else if (pipe_ack) begin
            acknowledge <= 1'b1;
            state <= ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // Written only in the states before the acknowledge rises, and not reset,
  // so that a core reset never changes them while the slave may still see the
  // acknowledge high.
  always @(posedge clk) begin
    if (state == DECODE && access_pipe && !pipe_ready) begin
      response_error <= 1'b1;
    end
    if (state == TOP) begin
      response_error <= top_error;
      response_data <= top_rdata;
    end
    if (state == PIPE) begin
      response_error <= pipe_error;
      response_data <= pipe_rdata;
    end
  end

  // CONFIGURATION
  always @(posedge clk) begin
    if (!rst_n) begin
      buf_size <= 22'h200000;
    end else if (top_write && is_buf_size) begin
      buf_size <= reg_wdata[21:0];
    end
  end

  genvar t;
  generate
    for (t = 0; t < 7; t = t + 1) begin : g_threshold
      localparam [2:0] INDEX = t;

      reg [15:0] value;

      always @(posedge clk) begin
        if (!rst_n) begin
          value <= 16'h8000;
        end else if (top_write && is_threshold && reg_addr[2:0] == INDEX) begin
          value <= reg_wdata[15:0];
        end
      end

      assign cong_thresh[16*t +: 16] = value;
    end
  endgenerate

endmodule
