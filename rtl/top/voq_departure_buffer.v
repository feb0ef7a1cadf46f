// Two-entry skid buffer between a pipe's departure pins and its partition.
module voq_departure_buffer (
  input  wire        clk,
  input  wire        rst_n,       // the partition's own reset input
  input  wire        init_done,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire [31:0] in_data,
  output wire        out_valid,
  input  wire        out_ready,
  output wire [31:0] out_data
);

  reg [31:0] entry0;
  reg [31:0] entry1;
  reg        read_slot;
  reg        occupied;            // one entry or two
  reg        full;                // two entries

  wire write_slot;
  wire push;
  wire pop;

  // HANDSHAKES
  // Ready is gated with the reset itself, because a ready registered high
  // before reset would accept a departure that the same edge then clears.
  assign in_ready = ~full & init_done & rst_n;
  assign out_valid = occupied;
  assign out_data = read_slot ? entry1 : entry0;

  assign write_slot = read_slot ^ occupied;
  assign push = in_valid & in_ready;
  assign pop = occupied & out_ready;

  // ENTRIES
  // The free slot takes the pins every cycle, so nothing but its enable
  // stands between the pins and the register.
  always @(posedge clk) begin
    if (!rst_n) begin
      entry0 <= 32'd0;
      entry1 <= 32'd0;
    end else begin
      if (!full && !write_slot) begin
        entry0 <= in_data;
      end
      if (!full && write_slot) begin
        entry1 <= in_data;
      end
    end
  end

  // FILL LEVEL
  always @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      occupied <= 1'b0;
      full <= 1'b0;
    end else begin
      read_slot <= read_slot ^ pop;
      occupied <= push | full | (occupied & ~pop);
      full <= ~pop & (full | (occupied & push));
    end
  end

endmodule
