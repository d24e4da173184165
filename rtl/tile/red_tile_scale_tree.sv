module red_tile_scale_tree
  import red_pkg::*;
(
  input  logic clk,
  input  logic [BCAST_HALF-1:0] scales,
  input  logic low_load,
  input  logic [3:0] load,
  output logic [7:0][SHIFT_BITS-1:0] level1_shift,
  output logic [7:0] level1_swap,
  output logic [3:0][SHIFT_BITS-1:0] level2_shift,
  output logic [3:0] level2_swap,
  output logic [1:0][SHIFT_BITS-1:0] level3_shift,
  output logic [1:0] level3_swap,
  output logic [0:0][SHIFT_BITS-1:0] level4_shift,
  output logic [0:0] level4_swap,
  output logic [BMAX_BITS-1:0] lead_floor
);

  logic [BCAST_HALF-1:0] low_scales;
  logic [PORTS-1:0][SCALE_BITS-1:0] port_scale;
  logic [7:0][SCALE_BITS-1:0] level1_scale;
  logic [3:0][SCALE_BITS-1:0] level2_scale;
  logic [1:0][SCALE_BITS-1:0] level3_scale;
  logic [0:0][SCALE_BITS-1:0] block_scale;

  // ports 0-7 arrive one cycle ahead of ports 8-15
  always_ff @(posedge clk) begin
    if (low_load) begin
      low_scales <= scales;
    end
  end

  assign port_scale = {scales, low_scales};

  red_tile_scale_level #(.NODES(8)) u_level1 (
    .clk(clk),
    .load(load[0]),
    .children(port_scale),
    .scale(level1_scale),
    .shift(level1_shift),
    .swap(level1_swap)
  );

  red_tile_scale_level #(.NODES(4)) u_level2 (
    .clk(clk),
    .load(load[1]),
    .children(level1_scale),
    .scale(level2_scale),
    .shift(level2_shift),
    .swap(level2_swap)
  );

  red_tile_scale_level #(.NODES(2)) u_level3 (
    .clk(clk),
    .load(load[2]),
    .children(level2_scale),
    .scale(level3_scale),
    .shift(level3_shift),
    .swap(level3_swap)
  );

  red_tile_scale_level #(.NODES(1)) u_level4 (
    .clk(clk),
    .load(load[3]),
    .children(level3_scale),
    .scale(block_scale),
    .shift(level4_shift),
    .swap(level4_swap)
  );

  // the renormalizing shift is max(L, lead_floor) - 7, and the floor keeps the output scale at 0 or above
  assign lead_floor = block_scale[0] < SCALE_BITS'(GUARD_BITS)
                    ? BMAX_BITS'(GUARD_BITS + ELEMENT_BITS - 1 - block_scale[0])
                    : BMAX_BITS'(ELEMENT_BITS - 1);

endmodule
