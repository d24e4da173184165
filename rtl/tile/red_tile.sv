module red_tile
  import red_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LANE_BITS-1:0] lane_in,
  input  logic [LANE_BITS-1:0] ft_lane_in,
  output logic [LANE_BITS-1:0] ft_lane_out,
  input  logic [BCAST_BITS-1:0] bcast_in,
  output logic [BCAST_BITS-1:0] bcast_out,
  input  logic [BMAX_BITS-1:0] bmax_in,
  output logic [BMAX_BITS-1:0] bmax_out,
  input  logic gate_in,
  output logic gate_out,
  output logic [ELEMENT_BITS-1:0] res_out,
  output logic [LEAD_BITS-1:0] lead_out,
  input  logic [ELEMENT_BITS-1:0] ft_res_in,
  input  logic [LEAD_BITS-1:0] ft_lead_in,
  output logic [ELEMENT_BITS-1:0] ft_res_out,
  output logic [LEAD_BITS-1:0] ft_lead_out,
  input  logic scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out
);

  // schedule in cycles after T: roots held from T+7, block scale held last in T+6
  localparam int TREE_STAGES = 6;
  localparam int ROOT_CYCLE = TREE_STAGES + 1;
  localparam int RENORM_CYCLE = TILE_BMAX_LAT + 1;
  localparam int ROOT_DEPTH = RENORM_CYCLE - ROOT_CYCLE;
  localparam int SCALE_CYCLE = 6;
  localparam int FLOOR_DEPTH = (RENORM_CYCLE - SCALE_CYCLE) / 2;

  logic gated_clk;
  logic block_start;
  logic [TILE_RES_LAT:0] block_valid;
  logic [LANE_BITS-1:0] lanes;
  logic [7:0][SHIFT_BITS-1:0] level1_shift;
  logic [7:0] level1_swap;
  logic [3:0][SHIFT_BITS-1:0] level2_shift;
  logic [3:0] level2_swap;
  logic [1:0][SHIFT_BITS-1:0] level3_shift;
  logic [1:0] level3_swap;
  logic [0:0][SHIFT_BITS-1:0] level4_shift;
  logic [0:0] level4_swap;
  logic [BMAX_BITS-1:0] lead_floor;
  logic [FLOOR_DEPTH-1:0][BMAX_BITS-1:0] floor_stage;
  logic [ROOT_BITS-1:0] root_a;
  logic [ROOT_BITS-1:0] root_b;
  logic [ROOT_BITS-1:0] root_stream;
  logic [ROOT_DEPTH-1:0] root_load;
  logic [ROOT_DEPTH-1:0][ROOT_BITS-1:0] root_stage;
  logic [ROOT_BITS-1:0] root_merged;
  logic [LEAD_BITS-1:0] root_lead;

  // root clock gate
  red_tile_gate_window u_gate_window (
    .clk(clk),
    .rst_n(rst_n),
    .gate_in(gate_in),
    .scan_en(scan_en),
    .gate(gate_out),
    .gated_clk(gated_clk)
  );

  // feedthroughs, also the input registers of the broadcasts
  red_tile_feedthrough u_feedthrough (
    .clk(gated_clk),
    .ft_lane_in(ft_lane_in),
    .ft_lane_out(ft_lane_out),
    .bcast_in(bcast_in),
    .bcast_out(bcast_out),
    .bmax_in(bmax_in),
    .bmax_out(bmax_out),
    .ft_res_in(ft_res_in),
    .ft_res_out(ft_res_out),
    .ft_lead_in(ft_lead_in),
    .ft_lead_out(ft_lead_out)
  );

  // block valid, bit i high in cycle T+i
  assign block_start = bcast_out[BCAST_VALID] & ~bcast_out[BCAST_HALF];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      block_valid <= '0;
    end else begin
      block_valid <= {block_valid[TILE_RES_LAT-1:0], block_start};
    end
  end

  // lane register, beat 0 for tree A and beat 1 for tree B
  always_ff @(posedge gated_clk) begin
    if (block_valid[0] || block_valid[1]) begin
      lanes <= lane_in;
    end
  end

  // shared shift amounts, each held for both trees
  red_tile_scale_tree u_scale_tree (
    .clk(gated_clk),
    .scales(bcast_out[BCAST_HALF-1:0]),
    .low_load(block_start),
    .load({block_valid[4], block_valid[3], block_valid[1], block_valid[0]}),
    .level1_shift(level1_shift),
    .level1_swap(level1_swap),
    .level2_shift(level2_shift),
    .level2_swap(level2_swap),
    .level3_shift(level3_shift),
    .level3_swap(level3_swap),
    .level4_shift(level4_shift),
    .level4_swap(level4_swap),
    .lead_floor(lead_floor)
  );

  red_tile_sum_tree u_tree_a (
    .clk(gated_clk),
    .lanes(lanes),
    .load(block_valid[TREE_STAGES:1]),
    .level1_shift(level1_shift),
    .level1_swap(level1_swap),
    .level2_shift(level2_shift),
    .level2_swap(level2_swap),
    .level3_shift(level3_shift),
    .level3_swap(level3_swap),
    .level4_shift(level4_shift[0]),
    .level4_swap(level4_swap[0]),
    .root(root_a)
  );

  red_tile_sum_tree u_tree_b (
    .clk(gated_clk),
    .lanes(lanes),
    .load(block_valid[TREE_STAGES+1:2]),
    .level1_shift(level1_shift),
    .level1_swap(level1_swap),
    .level2_shift(level2_shift),
    .level2_swap(level2_swap),
    .level3_shift(level3_shift),
    .level3_swap(level3_swap),
    .level4_shift(level4_shift[0]),
    .level4_swap(level4_swap[0]),
    .root(root_b)
  );

  // roots wait for the block leading-one position, element t first
  assign root_stream = block_valid[ROOT_CYCLE] ? root_a : root_b;

  for (genvar i = 0; i < ROOT_DEPTH; i++) begin : g_root_load
    assign root_load[i] = block_valid[ROOT_CYCLE + i] | block_valid[ROOT_CYCLE + i + 1];
  end

  red_tile_root_delay #(.DEPTH(ROOT_DEPTH)) u_root_delay (
    .clk(gated_clk),
    .load(root_load),
    .root(root_stream),
    .stage(root_stage)
  );

  // the larger of two bit lengths is the bit length of the OR of both magnitudes, so one
  // detector serves both roots in T+8, while tree A still holds its root
  assign root_merged = (root_a ^ {ROOT_BITS{root_a[ROOT_BITS-1]}}) | (root_b ^ {ROOT_BITS{root_b[ROOT_BITS-1]}});

  red_tile_lead_one u_lead_one (
    .root(root_merged),
    .lead(root_lead)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lead_out <= '0;
    end else if (block_valid[TILE_LEAD_LAT - 1]) begin
      lead_out <= root_lead;
    end else begin
      lead_out <= '0;
    end
  end

  // floor of the renormalizing shift, carried from the scale tree
  always_ff @(posedge gated_clk) begin
    if (block_valid[SCALE_CYCLE]) begin
      floor_stage[0] <= lead_floor;
    end
  end

  for (genvar i = 1; i < FLOOR_DEPTH; i++) begin : g_floor
    always_ff @(posedge gated_clk) begin
      if (block_valid[SCALE_CYCLE + 2*i]) begin
        floor_stage[i] <= floor_stage[i-1];
      end
    end
  end

  red_tile_renorm u_renorm (
    .clk(gated_clk),
    .rst_n(rst_n),
    .first(block_valid[RENORM_CYCLE]),
    .second(block_valid[RENORM_CYCLE + 1]),
    .result_valid(block_valid[RENORM_CYCLE + 1] | block_valid[RENORM_CYCLE + 2]),
    .root(root_stage[ROOT_DEPTH-1]),
    .block_lead(bmax_out),
    .lead_floor(floor_stage[FLOOR_DEPTH-1]),
    .result(res_out)
  );

  assign scan_out = '0;

endmodule
