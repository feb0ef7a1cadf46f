// Two-entry skid buffer between a pipe's departure pins and its partition.
module voq_departure_buffer (
  input  wire        clk,
  input  wire        rst_n,       // copy of the partition's own reset input
  input  wire        init_done,   // straight from the partition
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
  reg        init_seen;

  wire            push;
  (* keep *) wire write_slot;         // also the next read slot once the partition takes

  // INITIALISATION
  // init_done comes from as far as the last pipe, so it is registered here
  // before it meets the output budget of the ready pin.
  always @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
    end else begin
      init_seen <= init_done;
    end
  end

  // HANDSHAKES
  // Ready is gated with the reset itself, because a ready registered high
  // before reset would accept a departure that the same edge then clears.
  assign in_ready = ~full & init_seen & rst_n;
  assign out_valid = occupied;
  assign out_data = read_slot ? entry1 : entry0;
  assign write_slot = read_slot ^ occupied;

  assign push = in_valid & in_ready;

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
  // The partition's ready arrives late from far down the column, so the next
  // state for each of its values is prepared and kept, and the ready only
  // chooses between them.
  (* keep *) wire full_held;          // the partition takes nothing
  (* keep *) wire occupied_held;
  (* keep *) wire occupied_taken;     // the partition takes the oldest entry

  assign full_held = full | (occupied & push);
  assign occupied_held = push | full | occupied;
  assign occupied_taken = push | full;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      occupied <= 1'b0;
      full <= 1'b0;
    end else begin
      read_slot <= out_ready ? write_slot : read_slot;
      occupied <= out_ready ? occupied_taken : occupied_held;
      full <= full_held & ~out_ready;
    end
  end

endmodule
