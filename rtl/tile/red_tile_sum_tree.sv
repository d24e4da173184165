module red_tile_sum_tree
  import red_pkg::*;
(
  input  logic clk,
  input  logic [LANE_BITS-1:0] lanes,
  input  logic [5:0] load,
  input  logic [7:0][SHIFT_BITS-1:0] level1_shift,
  input  logic [7:0] level1_swap,
  input  logic [3:0][SHIFT_BITS-1:0] level2_shift,
  input  logic [3:0] level2_swap,
  input  logic [1:0][SHIFT_BITS-1:0] level3_shift,
  input  logic [1:0] level3_swap,
  input  logic [SHIFT_BITS-1:0] level4_shift,
  input  logic level4_swap,
  output logic [ROOT_BITS-1:0] root
);

  localparam int FINE_BITS = 3;

  logic [PORTS-1:0][LEAF_BITS-1:0] leaf;
  logic [7:0][LEAF_BITS:0] level1;
  logic [7:0][LEAF_BITS:0] level2_operands;
  logic [3:0][LEAF_BITS+1:0] level2;
  logic [3:0][LEAF_BITS+1:0] level3_operands;
  logic [LEAF_BITS+2:0] level3_larger;
  logic [LEAF_BITS+2:0] level3_smaller;
  logic [FINE_BITS-1:0] level4_shift_held;

  for (genvar p = 0; p < PORTS; p++) begin : g_leaf
    assign leaf[p] = {lanes[ELEMENT_BITS*p +: ELEMENT_BITS], {GUARD_BITS{1'b0}}};
  end

  // level 1 fits one cycle because a leaf has only 8 significant bits
  red_tile_sum_level #(.NODES(8), .WIDTH(LEAF_BITS)) u_level1 (
    .clk(clk),
    .load(load[0]),
    .children(leaf),
    .shift(level1_shift),
    .swap(level1_swap),
    .parents(level1)
  );

  // levels 2 and 3 align in one cycle and add in the next
  red_tile_align_level #(.NODES(4), .WIDTH(LEAF_BITS + 1)) u_level2_align (
    .clk(clk),
    .load(load[1]),
    .children(level1),
    .shift(level2_shift),
    .swap(level2_swap),
    .operands(level2_operands)
  );

  red_tile_add_level #(.NODES(4), .WIDTH(LEAF_BITS + 1)) u_level2_add (
    .clk(clk),
    .load(load[2]),
    .operands(level2_operands),
    .parents(level2)
  );

  red_tile_align_level #(.NODES(2), .WIDTH(LEAF_BITS + 2)) u_level3_align (
    .clk(clk),
    .load(load[3]),
    .children(level2),
    .shift(level3_shift),
    .swap(level3_swap),
    .operands(level3_operands)
  );

  // level 3 also orders the level-4 operands and applies the coarse part of the level-4 shift
  red_tile_add_order #(.WIDTH(LEAF_BITS + 2), .FINE_BITS(FINE_BITS)) u_level3_add (
    .clk(clk),
    .load(load[4]),
    .operands(level3_operands),
    .parent_shift(level4_shift),
    .parent_swap(level4_swap),
    .larger(level3_larger),
    .smaller(level3_smaller),
    .shift(level4_shift_held)
  );

  red_tile_shift_add #(.WIDTH(LEAF_BITS + 3), .SHIFT_WIDTH(FINE_BITS)) u_level4 (
    .clk(clk),
    .load(load[5]),
    .larger(level3_larger),
    .smaller(level3_smaller),
    .shift(level4_shift_held),
    .sum(root)
  );

endmodule
