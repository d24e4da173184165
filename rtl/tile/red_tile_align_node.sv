module red_tile_align_node
  import red_pkg::*;
#(
  parameter int WIDTH = 24
) (
  input  logic signed [WIDTH-1:0] left,
  input  logic signed [WIDTH-1:0] right,
  input  logic [SHIFT_BITS-1:0] shift,
  input  logic swap,
  output logic signed [WIDTH-1:0] larger,
  output logic signed [WIDTH-1:0] aligned
);

  logic signed [WIDTH-1:0] smaller;

  assign larger = swap ? right : left;
  assign smaller = swap ? left : right;
  assign aligned = smaller >>> shift;

endmodule
