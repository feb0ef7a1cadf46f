// Counter word minus a decrement, each field held at zero.
module voq_saturating_sub (
  input  wire [62:0] word,
  input  wire [62:0] decrement,
  output wire [62:0] result,
  output wire [2:0]  borrow
);

  // FIELDS
  // cells 18:0, packets 37:19, bytes 62:38
  wire [19:0] cells;
  wire [19:0] packets;
  wire [25:0] bytes;

  assign cells   = {1'b0, word[18:0]}  - {1'b0, decrement[18:0]};
  assign packets = {1'b0, word[37:19]} - {1'b0, decrement[37:19]};
  assign bytes   = {1'b0, word[62:38]} - {1'b0, decrement[62:38]};

  assign borrow = {bytes[25], packets[19], cells[19]};

  assign result[18:0]  = cells[19]   ? 19'd0 : cells[18:0];
  assign result[37:19] = packets[19] ? 19'd0 : packets[18:0];
  assign result[62:38] = bytes[25]   ? 25'd0 : bytes[24:0];

endmodule
