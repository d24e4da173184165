module red_tile_scale_node
  import red_pkg::*;
(
  input  logic [SCALE_BITS-1:0] left,
  input  logic [SCALE_BITS-1:0] right,
  output logic [SCALE_BITS-1:0] scale,
  output logic [SHIFT_BITS-1:0] shift,
  output logic swap
);

  localparam logic [SCALE_BITS-1:0] SHIFT_LIMIT = SCALE_BITS'((1 << SHIFT_BITS) - 1);

  logic [SCALE_BITS-1:0] difference;

  assign swap = right > left;
  assign scale = swap ? right : left;
  assign difference = swap ? right - left : left - right;

  // any shift of the limit or more leaves only sign bits
  assign shift = difference > SHIFT_LIMIT ? SHIFT_LIMIT[SHIFT_BITS-1:0] : difference[SHIFT_BITS-1:0];

endmodule
