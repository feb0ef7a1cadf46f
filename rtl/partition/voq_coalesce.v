// Coalescing buffer for departure decrements that could not have their bank.
module voq_coalesce #(
  parameter ENTRIES = 16
) (
  input  wire               core_clk,
  input  wire               core_rst_n,

  // operations in P1
  input  wire               arrival_valid,
  input  wire [8:0]         arrival_voq,
  input  wire               departure_valid,
  input  wire [8:0]         departure_voq,
  input  wire [7:0]         departure_cells,
  input  wire [14:0]        departure_bytes,
  input  wire               departure_to_lane,
  input  wire               departure_to_buffer,
  input  wire [1:0]         departure_seen,     // departure VOQ updated one, two cycles back
  input  wire [3:0]         busy_banks,

  // takes
  output wire               arrival_hit,
  output reg  [62:0]        arrival_pending,
  output wire               departure_hit,
  output reg  [62:0]        departure_pending,

  // drain
  output wire               drain_valid,
  output reg  [8:0]         drain_voq,
  output reg  [62:0]        drain_pending,
  output wire               drain_in_flight,

  output wire [3:0]         bank_pending,
  output wire               free_next_ok        // three or more entries free after this edge
);

  // ENTRIES
  reg  [ENTRIES-1:0]    entry_valid;
  wire [9*ENTRIES-1:0]  entry_voq;
  wire [63*ENTRIES-1:0] entry_pending;
  wire [ENTRIES-1:0]    entry_in_flight;       // VOQ has an update in flight now

  reg  [ENTRIES-1:0] arrival_match;
  reg  [ENTRIES-1:0] departure_match;
  reg  [ENTRIES-1:0] bank_free;
  reg  [3:0]         bank_used;
  reg  [1:0]         entry_bank;
  integer e;

  always @* begin
    bank_used = 4'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      entry_bank = entry_voq[9*e +: 2] ^ entry_voq[9*e+3 +: 2];
      arrival_match[e] = arrival_valid & entry_valid[e] & (entry_voq[9*e +: 9] == arrival_voq);
      departure_match[e] = departure_valid & entry_valid[e] & (entry_voq[9*e +: 9] == departure_voq);
      bank_free[e] = ~busy_banks[entry_bank];
      if (entry_valid[e]) begin
        bank_used[entry_bank] = 1'b1;
      end
    end
  end

  assign arrival_hit = |arrival_match;
  assign departure_hit = |departure_match;
  assign bank_pending = bank_used;

  // DRAIN SELECT
  // lowest entry whose bank is idle and whose VOQ is not taken by the arrival or departure
  wire [ENTRIES-1:0] drain_eligible;
  wire [ENTRIES-1:0] drain_select;

  assign drain_eligible = entry_valid & bank_free & ~arrival_match & ~departure_match;
  assign drain_select = drain_eligible & (~drain_eligible + 1'b1);
  assign drain_valid = |drain_eligible;
  assign drain_in_flight = |(drain_select & entry_in_flight);

  // PENDING READ-OUT
  integer r;

  always @* begin
    arrival_pending = 63'd0;
    departure_pending = 63'd0;
    drain_pending = 63'd0;
    drain_voq = 9'd0;
    for (r = 0; r < ENTRIES; r = r + 1) begin
      arrival_pending = arrival_pending | ({63{arrival_match[r]}} & entry_pending[63*r +: 63]);
      departure_pending = departure_pending | ({63{departure_match[r]}} & entry_pending[63*r +: 63]);
      drain_pending = drain_pending | ({63{drain_select[r]}} & entry_pending[63*r +: 63]);
      drain_voq = drain_voq | ({9{drain_select[r]}} & entry_voq[9*r +: 9]);
    end
  end

  // MERGE AND ALLOCATE
  // A departure without an entry adds to zero, so one adder serves both cases
  wire [62:0]        merged;
  wire [ENTRIES-1:0] allocate;
  wire [ENTRIES-1:0] write_entry;
  wire [ENTRIES-1:0] take_entry;
  wire [ENTRIES-1:0] valid_next;

  assign merged[18:0]  = departure_pending[18:0]  + {11'd0, departure_cells};
  assign merged[37:19] = departure_pending[37:19] + 19'd1;
  assign merged[62:38] = departure_pending[62:38] + {10'd0, departure_bytes};

  assign allocate = ~entry_valid & (entry_valid + 1'b1);
  assign write_entry = {ENTRIES{departure_to_buffer}} & (departure_hit ? departure_match : allocate);
  assign take_entry = arrival_match | ({ENTRIES{departure_to_lane}} & departure_match) | drain_select;
  assign valid_next = write_entry | (entry_valid & ~take_entry);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid <= {ENTRIES{1'b0}};
    end else begin
      entry_valid <= valid_next;
    end
  end

  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : entry
      reg  [8:0]  voq;
      reg  [62:0] pending;
      reg         in_flight;
      reg         in_flight_later;             // still in flight in the cycle after next

      always @(posedge core_clk) begin
        if (!core_rst_n) begin
          voq <= 9'd0;
          pending <= 63'd0;
          in_flight <= 1'b0;
          in_flight_later <= 1'b0;
        end else if (write_entry[g]) begin
          voq <= departure_voq;
          pending <= merged;
          in_flight <= |departure_seen;
          in_flight_later <= departure_seen[0];
        end else begin
          in_flight <= in_flight_later;
          in_flight_later <= 1'b0;
        end
      end

      assign entry_voq[9*g +: 9] = voq;
      assign entry_pending[63*g +: 63] = pending;
      assign entry_in_flight[g] = in_flight;
    end
  endgenerate

  // FREE ENTRIES
  reg [5:0] free_count;
  integer f;

  always @* begin
    free_count = 6'd0;
    for (f = 0; f < ENTRIES; f = f + 1) begin
      free_count = free_count + {5'd0, ~valid_next[f]};
    end
  end

  assign free_next_ok = (free_count >= 6'd3);

endmodule
