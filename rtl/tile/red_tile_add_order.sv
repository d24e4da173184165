module red_tile_add_order
  import red_pkg::*;
#(
  parameter int WIDTH = 26,
  parameter int FINE_BITS = 3
) (
  input  logic clk,
  input  logic load,
  input  logic [3:0][WIDTH-1:0] operands,
  input  logic [SHIFT_BITS-1:0] parent_shift,
  input  logic parent_swap,
  output logic [WIDTH:0] larger,
  output logic [WIDTH:0] smaller,
  output logic [FINE_BITS-1:0] shift
);

  logic signed [WIDTH-1:0] left_first;
  logic signed [WIDTH-1:0] left_second;
  logic signed [WIDTH-1:0] right_first;
  logic signed [WIDTH-1:0] right_second;
  logic signed [WIDTH:0] left_sum;
  logic signed [WIDTH:0] right_sum;
  logic signed [WIDTH:0] ordered_smaller;
  logic [SHIFT_BITS-1:0] coarse_shift;

  assign left_first = operands[0];
  assign left_second = operands[1];
  assign right_first = operands[2];
  assign right_second = operands[3];
  assign left_sum = left_first + left_second;
  assign right_sum = right_first + right_second;

  // the parent's order and the coarse part of its shift are applied here to shorten the parent's
  // stage, and because arithmetic shifts compose exactly only the fine part is left for it
  assign ordered_smaller = parent_swap ? left_sum : right_sum;
  assign coarse_shift = {parent_shift[SHIFT_BITS-1:FINE_BITS], {FINE_BITS{1'b0}}};

  always_ff @(posedge clk) begin
    if (load) begin
      larger <= parent_swap ? right_sum : left_sum;
      smaller <= ordered_smaller >>> coarse_shift;
      shift <= parent_shift[FINE_BITS-1:0];
    end
  end

endmodule
