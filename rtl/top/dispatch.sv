module dispatch
  import red_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               decide,
  input  logic [PORTS-1:0]                   taking_part,
  input  logic [PORTS-1:0][SCALE_BITS-1:0]   head_scale,
  input  logic [SEQ_BITS-1:0]                block_seq,
  input  logic                               release_block,
  output logic [TILES/2-1:0]                 tile_gate,
  output logic [BCAST_BITS-1:0]              bcast,
  output logic                               load_beat0,
  output logic                               load_beat1,
  output logic                               space_available,
  output logic                               busy,
  output logic                               side_write,
  output logic [SEQ_BITS-1:0]                side_seq,
  output logic [SCALE_BITS-1:0]              side_max_scale,
  output logic                               side_nan,
  output logic                               lead_write,
  output logic                               beat_write
);

  // stage k of the block pipeline holds a block k cycles after its decision, so stage 1 is the
  // read cycle R, which is also the cycle of the first broadcast half
  localparam int STAGE_READ = 1;
  localparam int LANE_DELAY = TILE_BCAST_LEAD;
  localparam int RESULT_DESKEW = 3;
  localparam int STAGE_LEAD = STAGE_READ + LANE_DELAY + TILE_BMAX_LAT;
  localparam int STAGE_BEAT = STAGE_READ + LANE_DELAY + TILE_RES_LAT + RESULT_DESKEW;
  localparam int STAGES = STAGE_BEAT + 2;
  localparam int COUNT_BITS = $clog2(EGRESS_FIFO_BLOCKS + 1);
  localparam int GROUPS = PORTS / 4;
  localparam int HALF = PORTS / 2;

  logic [STAGES-1:0]                         stage;
  logic                                      scale_clk;
  logic [PORTS-1:0][SCALE_BITS-1:0]          block_scale;
  logic [GROUPS-1:0][SCALE_BITS-1:0]         group_max;
  logic [GROUPS-1:0]                         group_nan;
  logic [COUNT_BITS-1:0]                     in_flight;

  // block pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], decide};
    end
  end

  assign load_beat0 = stage[STAGE_READ+1];
  assign load_beat1 = stage[STAGE_READ+2];
  assign lead_write = stage[STAGE_LEAD];
  assign beat_write = stage[STAGE_BEAT] || stage[STAGE_BEAT+1];

  // tile gate requests leave with the decision, three cycles ahead of beat 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_gate <= '1;
    end else begin
      tile_gate <= {(TILES/2){decide}};
    end
  end

  // scales of the block, zero for ports not taking part
  clk_gate u_scale_gate (
    .clk(clk),
    .enable(decide || !rst_n),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      block_scale[p] <= taking_part[p] ? head_scale[p] : '0;
    end
  end

  // broadcast, ports 0-7 in the read cycle and 8-15 in the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast <= '0;
    end else if (stage[0]) begin
      bcast <= {1'b1, 1'b0, block_scale[HALF-1:0]};
    end else if (stage[STAGE_READ]) begin
      bcast <= {1'b1, 1'b1, block_scale[PORTS-1:HALF]};
    end else begin
      bcast <= '0;
    end
  end

  // block scale and NaN, in two steps
  function automatic logic [SCALE_BITS-1:0] larger(input logic [SCALE_BITS-1:0] a, input logic [SCALE_BITS-1:0] b);
    return a > b ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_max[g] <= larger(larger(block_scale[4*g], block_scale[4*g+1]), larger(block_scale[4*g+2], block_scale[4*g+3]));
      group_nan[g] <= block_scale[4*g] == SCALE_BITS'(SCALE_NAN)
                   || block_scale[4*g+1] == SCALE_BITS'(SCALE_NAN)
                   || block_scale[4*g+2] == SCALE_BITS'(SCALE_NAN)
                   || block_scale[4*g+3] == SCALE_BITS'(SCALE_NAN);
    end
  end

  assign side_max_scale = larger(larger(group_max[0], group_max[1]), larger(group_max[2], group_max[3]));
  assign side_nan = |group_nan;
  assign side_seq = block_seq;
  assign side_write = stage[STAGE_READ];

  // egress space, counted from the decision until beat 1 leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + COUNT_BITS'(stage[0]) - COUNT_BITS'(release_block);
    end
  end

  assign space_available = in_flight < COUNT_BITS'(EGRESS_FIFO_BLOCKS);
  assign busy = in_flight != '0;

endmodule
