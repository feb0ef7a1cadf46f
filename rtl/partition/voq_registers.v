// Partition registers and the register-bus responder.
module voq_registers (
  input  wire         core_clk,
  input  wire         core_rst_n,

  // register bus
  input  wire         reg_valid,
  input  wire         reg_write,
  input  wire [11:0]  reg_addr,
  input  wire [3:0]   reg_wdata,
  output reg          reg_ack,
  output reg          reg_error,
  output reg  [31:0]  reg_rdata,

  input  wire         init_done,
  input  wire [2:0]   pipe_id,
  input  wire         underflow,
  output reg  [31:0]  alpha,

  // counter read through lane C
  output wire         counter_pending,
  output wire [8:0]   counter_voq,
  input  wire         counter_issue,
  input  wire         counter_read_p3,
  input  wire [62:0]  counter_word_p3,

  // age read ports
  output wire         age_read_enable,
  output wire [6:0]   age_read_row,
  input  wire [63:0]  head_age_data,
  input  wire [63:0]  tail_age_data
);

  // REQUEST
  // Address and data stay stable until the ack, so they are copied every cycle.
  reg         request;
  reg         write;
  reg  [11:0] address;
  reg  [3:0]  write_data;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= 12'd0;
      write_data <= 4'd0;
    end else begin
      request <= reg_valid;
      write <= reg_write;
      address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // DECODE
  wire        is_counter;
  wire        is_age;
  wire        is_alpha;
  wire        is_status;
  wire        is_pipe_id;
  wire        refused;
  wire        accepted;
  wire        counter_low;
  wire        age_read;

  assign is_counter = (address[11:10] == 2'b00);
  assign is_age = (address[11:9] == 3'b010);
  assign is_alpha = (address[11:3] == 9'h0C0);
  assign is_status = (address == 12'h608);
  assign is_pipe_id = (address == 12'h609);

  assign refused = ~init_done | ~(is_counter | is_age | is_alpha | is_status | is_pipe_id) |
                   (write & ~(is_alpha | is_status));
  assign accepted = request & ~refused;
  assign counter_low = accepted & is_counter & ~address[0];
  assign age_read = accepted & is_age;

  // ALPHA AND STATUS
  // ALPHA is written through a nibble mask rather than a variable part-select on the left.
  // The netlist reader writes such a select back with a negative base, which the
  // simulator takes as out of range and reads as zero.
  reg         status;
  wire        alpha_write;
  wire [31:0] alpha_mask;
  wire        status_clear;

  assign alpha_write = accepted & is_alpha & write;
  assign alpha_mask = 32'h0000000F << {address[2:0], 2'b00};
  assign status_clear = accepted & is_status & write & write_data[0];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      alpha <= {8{4'd1}};
      status <= 1'b0;
    end else begin
      if (alpha_write) begin
        alpha <= (alpha & ~alpha_mask) | ({8{write_data}} & alpha_mask);
      end
      status <= (status & ~status_clear) | underflow;
    end
  end

  // COUNTER READ
  // A read that has not issued in the 256 cycles after its request ends with an error.
  reg         counter_waiting;
  reg  [7:0]  wait_count;
  reg  [30:0] counter_high;           // bits 62:32 of the word that COUNTER_LO returned
  wire        timeout;

  assign counter_pending = counter_low | counter_waiting;
  assign counter_voq = address[9:1];
  assign timeout = counter_waiting & (wait_count == 8'd255) & ~counter_issue;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      counter_waiting <= 1'b0;
      wait_count <= 8'd0;
      counter_high <= 31'd0;
    end else begin
      counter_waiting <= counter_pending & ~counter_issue & ~timeout;
      wait_count <= counter_waiting ? wait_count + 8'd1 : 8'd1;
      if (counter_read_p3) begin
        counter_high <= counter_word_p3[62:32];
      end
    end
  end

  // AGE READ
  reg         age_waiting;
  wire [15:0] head_age;
  wire [15:0] tail_age;

  assign age_read_enable = age_read;
  assign age_read_row = address[8:2];
  assign head_age = head_age_data[16*address[1:0] +: 16];
  assign tail_age = tail_age_data[16*address[1:0] +: 16];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      age_waiting <= 1'b0;
    end else begin
      age_waiting <= age_read;
    end
  end

  // RESPONSE
  wire        immediate;
  wire [31:0] immediate_data;

  assign immediate = request & ~counter_low & ~age_read;
  assign immediate_data = ({32{is_counter & address[0]}} & {1'b0, counter_high}) |
                          ({32{is_alpha}} & {28'd0, alpha[4*address[2:0] +: 4]}) |
                          ({32{is_status}} & {31'd0, status}) |
                          ({32{is_pipe_id}} & {29'd0, pipe_id});

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= immediate | age_waiting | counter_read_p3 | timeout;
      reg_error <= (request & refused) | timeout;
      reg_rdata <= ({32{immediate & accepted & ~write}} & immediate_data) |
                   ({32{age_waiting}} & {head_age, tail_age}) |
                   ({32{counter_read_p3}} & counter_word_p3[31:0]);
    end
  end

endmodule
