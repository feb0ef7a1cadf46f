// Port schedule of the three read-modify-write lanes, with in-flight tracking.
module voq_schedule #(
  parameter COALESCE_ENTRIES = 32
) (
  input  wire         core_clk,
  input  wire         core_rst_n,

  // P0 port registers
  input  wire         p0_arrival_valid,
  input  wire [47:0]  p0_arrival,
  input  wire         p0_departure_valid,
  input  wire [31:0]  p0_departure,

  input  wire [31:0]  alpha,
  input  wire [191:0] cong_level,

  // counter read
  input  wire         counter_pending,
  input  wire [8:0]   counter_voq,
  output wire         counter_issue,

  // bank read ports
  output wire [3:0]   bank_read_enable,
  output wire [27:0]  bank_read_row,

  // P2 operands, lanes A, D, C from bit 0 up
  output reg  [2:0]   ahead1_a_p2,
  output reg  [2:0]   ahead2_a_p2,
  output reg  [2:0]   ahead3_a_p2,
  output reg  [2:0]   ahead1_d_p2,
  output reg  [2:0]   ahead2_d_p2,
  output reg  [2:0]   ahead3_d_p2,
  output reg  [2:0]   ahead1_c_p2,
  output reg  [2:0]   ahead2_c_p2,
  output reg  [2:0]   ahead3_c_p2,
  output reg  [2:0]   take_p2,
  output reg  [62:0]  pending_a_p2,
  output reg  [62:0]  pending_d_p2,
  output reg  [62:0]  pending_c_p2,

  output reg  [7:0]   arrival_cells_p2,
  output reg  [14:0]  arrival_bytes_p2,
  output reg  [15:0]  arrival_timestamp_p2,
  output reg  [8:0]   arrival_cells_delta_p2,  // arrival minus merged departure cells
  output reg          merged_p2,
  output reg  [2:0]   level_p2,
  output reg  [4:0]   shift_p2,
  output reg          departure_valid_p2,
  output reg  [7:0]   departure_cells_p2,
  output reg  [14:0]  departure_bytes_p2,

  // tracking, lanes A, D, C from the low bits up
  output wire [5:0]   lane_bank_p2,
  output wire [1:0]   lane_update_p3,
  output wire [26:0]  lane_voq_p4,
  output wire [2:0]   lane_update_p4,
  output wire         arrival_hold_p4,
  output reg          counter_read_p3,

  output wire         free_next_ok
);

  // IN-FLIGHT TRACKING
  // Nine updates are in flight, the three lanes in P2, P3 and P4
  reg  [26:0] voq_p2;
  reg  [26:0] voq_p3;
  reg  [26:0] voq_p4;
  reg  [2:0]  update_p2;
  reg  [2:0]  update_p3;
  reg  [2:0]  update_p4;
  reg         hold_p2;
  reg         hold_p3;
  reg         hold_p4;
  reg         counter_read_p2;

  wire [80:0] tracked_voq;
  wire [8:0]  tracked_update;

  assign tracked_voq = {voq_p4, voq_p3, voq_p2};
  assign tracked_update = {update_p4, update_p3, update_p2};

  function [8:0] seen_by;
    input [8:0]  voq;
    input [80:0] voqs;
    input [8:0]  updates;
    integer k;
    begin
      for (k = 0; k < 9; k = k + 1) begin
        seen_by[k] = updates[k] & (voqs[9*k +: 9] == voq);
      end
    end
  endfunction

  // P0 DECODE
  // The arrival in P0 is compared with the updates that will be in P2, P3 and P4
  // when it reaches P1, so that only the same-VOQ compare stands before the release.
  wire [1:0]  p0_arrival_bank;
  wire [1:0]  p0_departure_bank;
  wire [26:0] lane_voq_p1;
  wire [2:0]  lane_update_p1;
  wire [8:0]  p0_arrival_seen;

  assign p0_arrival_bank = p0_arrival[1:0] ^ p0_arrival[4:3];
  assign p0_departure_bank = p0_departure[1:0] ^ p0_departure[4:3];
  assign p0_arrival_seen = seen_by(p0_arrival[8:0], {voq_p3, voq_p2, lane_voq_p1},
                                   {update_p3, update_p2, lane_update_p1});

  // P1 REGISTERS
  reg         arrival_valid;
  reg  [47:0] arrival;
  reg  [3:0]  arrival_banks;
  reg  [8:0]  arrival_seen;            // P2, P3 and P4 updates to the arrival's VOQ
  reg         departure_valid;
  reg  [31:0] departure;
  reg  [3:0]  departure_banks;
  reg         merge;
  reg         same_bank;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      arrival_valid <= 1'b0;
      arrival <= 48'd0;
      arrival_banks <= 4'd0;
      arrival_seen <= 9'd0;
      departure_valid <= 1'b0;
      departure <= 32'd0;
      departure_banks <= 4'd0;
      merge <= 1'b0;
      same_bank <= 1'b0;
    end else begin
      arrival_valid <= p0_arrival_valid;
      arrival <= p0_arrival;
      arrival_banks <= 4'd1 << p0_arrival_bank;
      arrival_seen <= p0_arrival_seen;
      departure_valid <= p0_departure_valid;
      departure <= p0_departure;
      departure_banks <= 4'd1 << p0_departure_bank;
      merge <= p0_arrival_valid & p0_departure_valid & (p0_arrival[8:0] == p0_departure[8:0]);
      same_bank <= p0_arrival_valid & p0_departure_valid & (p0_arrival_bank == p0_departure_bank);
    end
  end

  wire [8:0]  arrival_voq;
  wire [8:0]  departure_voq;
  wire [1:0]  counter_bank;
  wire [8:0]  departure_seen;
  wire [8:0]  counter_seen;

  assign arrival_voq = arrival[8:0];
  assign departure_voq = departure[8:0];
  assign counter_bank = counter_voq[1:0] ^ counter_voq[4:3];
  assign departure_seen = seen_by(departure_voq, tracked_voq, tracked_update);
  assign counter_seen = seen_by(counter_voq, tracked_voq, tracked_update);

  // LANE A
  // The arrival gives up its bank when its word comes by forwarding and the
  // arrival behind it in P0 has the same VOQ and will write the row.
  wire        next_same;
  wire        released;
  wire        hold_a;
  wire [3:0]  hold_a_banks;

  assign next_same = p0_arrival_valid & (p0_arrival[8:0] == arrival_voq);
  assign released = (|arrival_seen) & next_same;
  assign hold_a = arrival_valid & ~released;
  assign hold_a_banks = {4{hold_a}} & arrival_banks;

  // LANE D
  wire        departure_to_lane;
  wire        departure_to_buffer;
  wire [3:0]  hold_d_banks;
  wire [3:0]  busy_banks;

  assign departure_to_lane = departure_valid & ~merge & ~(same_bank & hold_a);
  assign departure_to_buffer = departure_valid & ~merge & same_bank & hold_a;
  assign hold_d_banks = {4{departure_to_lane}} & departure_banks;
  assign busy_banks = hold_a_banks | hold_d_banks;

  // COALESCING BUFFER
  wire        arrival_hit;
  wire [62:0] arrival_pending;
  wire        departure_hit;
  wire [62:0] departure_pending;
  wire        drain_valid;
  wire [8:0]  drain_voq;
  wire [62:0] drain_pending;
  wire        drain_in_flight;
  wire [3:0]  bank_pending;

  voq_coalesce #(
    .ENTRIES (COALESCE_ENTRIES)
  ) u_coalesce (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .arrival_valid       (arrival_valid),
    .arrival_voq         (arrival_voq),
    .departure_valid     (departure_valid),
    .departure_voq       (departure_voq),
    .departure_cells     (departure[16:9]),
    .departure_bytes     (departure[31:17]),
    .departure_to_lane   (departure_to_lane),
    .departure_to_buffer (departure_to_buffer),
    .departure_seen      ({|departure_seen[5:3], |departure_seen[2:0]}),
    .busy_banks          (busy_banks),
    .arrival_hit         (arrival_hit),
    .arrival_pending     (arrival_pending),
    .departure_hit       (departure_hit),
    .departure_pending   (departure_pending),
    .drain_valid         (drain_valid),
    .drain_voq           (drain_voq),
    .drain_pending       (drain_pending),
    .drain_in_flight     (drain_in_flight),
    .bank_pending        (bank_pending),
    .free_next_ok        (free_next_ok)
  );

  // LANE C
  wire [1:0]  drain_bank;
  wire [8:0]  lane_c_voq;
  wire [3:0]  hold_c_banks;
  wire        lane_c_in_flight;
  wire [8:0]  lane_c_seen;

  assign drain_bank = drain_voq[1:0] ^ drain_voq[4:3];
  assign counter_issue = counter_pending & ~drain_valid &
                         ~busy_banks[counter_bank] & ~bank_pending[counter_bank];
  assign lane_c_voq = drain_valid ? drain_voq : counter_voq;
  assign hold_c_banks = drain_valid ? (4'd1 << drain_bank) : ({4{counter_issue}} & (4'd1 << counter_bank));
  assign lane_c_in_flight = drain_valid ? drain_in_flight : |counter_seen;
  assign lane_c_seen = seen_by(lane_c_voq, tracked_voq, tracked_update);

  // READ PORTS
  // A lane whose VOQ has an update in flight takes the forwarded word and leaves the macro idle
  wire [3:0]  read_a;
  wire [3:0]  read_d;
  wire [3:0]  read_c;

  assign read_a = hold_a_banks & {4{~|arrival_seen}};
  assign read_d = hold_d_banks & {4{~|departure_seen}};
  assign read_c = hold_c_banks & {4{~lane_c_in_flight}};
  assign bank_read_enable = read_a | read_d | read_c;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : read_port
      assign bank_read_row[7*b +: 7] = hold_a_banks[b] ? arrival_voq[8:2] :
                                       hold_d_banks[b] ? departure_voq[8:2] : lane_c_voq[8:2];
    end
  endgenerate

  // CONGESTION LEVEL AND CLASS SHIFT
  wire [2:0]  level;
  wire [3:0]  class_alpha;

  assign level = cong_level[3*arrival_voq[8:3] +: 3];
  assign class_alpha = alpha[4*arrival_voq[2:0] +: 4];

  // P2 REGISTERS
  wire [8:0]  merged_cells;

  assign merged_cells = {1'b0, departure[16:9] & {8{merge}}};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ahead1_a_p2 <= 3'd0;
      ahead2_a_p2 <= 3'd0;
      ahead3_a_p2 <= 3'd0;
      ahead1_d_p2 <= 3'd0;
      ahead2_d_p2 <= 3'd0;
      ahead3_d_p2 <= 3'd0;
      ahead1_c_p2 <= 3'd0;
      ahead2_c_p2 <= 3'd0;
      ahead3_c_p2 <= 3'd0;
      take_p2 <= 3'd0;
      pending_a_p2 <= 63'd0;
      pending_d_p2 <= 63'd0;
      pending_c_p2 <= 63'd0;
      arrival_cells_p2 <= 8'd0;
      arrival_bytes_p2 <= 15'd0;
      arrival_timestamp_p2 <= 16'd0;
      arrival_cells_delta_p2 <= 9'd0;
      merged_p2 <= 1'b0;
      level_p2 <= 3'd0;
      shift_p2 <= 5'd0;
      departure_valid_p2 <= 1'b0;
      departure_cells_p2 <= 8'd0;
      departure_bytes_p2 <= 15'd0;
    end else begin
      ahead1_a_p2 <= arrival_seen[2:0];
      ahead2_a_p2 <= arrival_seen[5:3];
      ahead3_a_p2 <= arrival_seen[8:6];
      ahead1_d_p2 <= departure_seen[2:0];
      ahead2_d_p2 <= departure_seen[5:3];
      ahead3_d_p2 <= departure_seen[8:6];
      ahead1_c_p2 <= lane_c_seen[2:0];
      ahead2_c_p2 <= lane_c_seen[5:3];
      ahead3_c_p2 <= lane_c_seen[8:6];
      take_p2 <= {drain_valid, departure_to_lane & departure_hit, arrival_hit};
      pending_a_p2 <= arrival_pending;
      pending_d_p2 <= departure_pending & {63{departure_to_lane}};
      pending_c_p2 <= drain_pending;
      arrival_cells_p2 <= arrival[16:9];
      arrival_bytes_p2 <= arrival[31:17];
      arrival_timestamp_p2 <= arrival[47:32];
      arrival_cells_delta_p2 <= {1'b0, arrival[16:9]} - merged_cells;
      merged_p2 <= merge;
      level_p2 <= level;
      shift_p2 <= {2'b00, level} + {1'b0, class_alpha};
      departure_valid_p2 <= departure_valid;
      departure_cells_p2 <= departure[16:9];
      departure_bytes_p2 <= departure[31:17];
    end
  end

  // TRACKING REGISTERS
  assign lane_voq_p1 = {lane_c_voq, departure_voq, arrival_voq};
  assign lane_update_p1 = {drain_valid, departure_to_lane, arrival_valid};

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      voq_p2 <= 27'd0;
      voq_p3 <= 27'd0;
      voq_p4 <= 27'd0;
      update_p2 <= 3'd0;
      update_p3 <= 3'd0;
      update_p4 <= 3'd0;
      hold_p2 <= 1'b0;
      hold_p3 <= 1'b0;
      hold_p4 <= 1'b0;
      counter_read_p2 <= 1'b0;
      counter_read_p3 <= 1'b0;
    end else begin
      voq_p2 <= lane_voq_p1;
      voq_p3 <= voq_p2;
      voq_p4 <= voq_p3;
      update_p2 <= lane_update_p1;
      update_p3 <= update_p2;
      update_p4 <= update_p3;
      hold_p2 <= hold_a;
      hold_p3 <= hold_p2;
      hold_p4 <= hold_p3;
      counter_read_p2 <= counter_issue;
      counter_read_p3 <= counter_read_p2;
    end
  end

  genvar l;
  generate
    for (l = 0; l < 3; l = l + 1) begin : lane_bank
      assign lane_bank_p2[2*l +: 2] = voq_p2[9*l +: 2] ^ voq_p2[9*l+3 +: 2];
    end
  endgenerate

  assign lane_update_p3 = update_p3[1:0];
  assign lane_voq_p4 = voq_p4;
  assign lane_update_p4 = update_p4;
  assign arrival_hold_p4 = hold_p4;

endmodule
