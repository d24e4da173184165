module red_top
  import red_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PORTS-1:0]              ing_valid,
  input  logic [PORTS*BEAT_BITS-1:0]    ing_data,
  input  logic [PORTS*SIDE_BITS-1:0]    ing_side,
  output logic [PORTS-1:0]              ing_credit,
  output logic                          egr_valid,
  input  logic                          egr_ready,
  output logic [BEAT_BITS-1:0]          egr_data,
  output logic [SIDE_BITS-1:0]          egr_side,
  output logic                          s_axil_aclk,
  input  logic                          s_axil_aresetn,
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [AXIL_ADDR_BITS-1:0]     s_axil_awaddr,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  output logic [1:0]                    s_axil_bresp,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  input  logic [AXIL_ADDR_BITS-1:0]     s_axil_araddr,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,
  input  logic                          scan_en,
  input  logic [2*TILES-1:0]            scan_in,
  output logic [2*TILES-1:0]            scan_out
);

  localparam int INNER = TILES / 2;

  logic                                 spine_rst_n;
  logic [TILES-1:0]                     tile_rst_n;
  logic                                 credit_enable;
  logic                                 axil_phase;

  logic [PORTS-1:0]                     beat_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]      beat_data;
  logic [PORTS-1:0][SIDE_BITS-1:0]      beat_side;
  logic [PORTS-1:0]                     credit_return;
  logic [PORTS-1:0]                     taking_part;
  logic [PORTS-1:0]                     head_valid;
  logic [PORTS-1:0][SEQ_BITS-1:0]       head_seq;
  logic [PORTS-1:0][SCALE_BITS-1:0]     head_scale;
  logic [PORTS-1:0][BEAT_BITS-1:0]      port_lanes;
  logic [PORTS-1:0]                     sideband_error;
  logic [PORTS-1:0]                     credit_error;

  logic                                 enable;
  logic [PORTS-1:0]                     mask;
  logic                                 decide;
  logic [PORTS-1:0]                     pop_read;
  logic [PORTS-1:0]                     pop_drop;
  logic [SEQ_BITS-1:0]                  block_seq;
  logic                                 space_available;
  logic                                 busy;
  logic                                 load_beat0;
  logic                                 load_beat1;
  logic [INNER-1:0]                     tile_gate;
  logic [BCAST_BITS-1:0]                bcast;
  logic [BMAX_BITS-1:0]                 block_lead;
  logic                                 side_write;
  logic [SEQ_BITS-1:0]                  side_seq;
  logic [SCALE_BITS-1:0]                side_max_scale;
  logic                                 side_nan;
  logic                                 lead_write;
  logic                                 beat_write;
  logic                                 release_block;

  logic [TILES-1:0][LANE_BITS-1:0]      element_lanes;
  logic [INNER-1:0][LEAD_BITS-1:0]      inner_lead;
  logic [INNER-1:0][LEAD_BITS-1:0]      outer_lead;
  logic [INNER-1:0][ELEMENT_BITS-1:0]   inner_result;
  logic [INNER-1:0][ELEMENT_BITS-1:0]   outer_result;

  logic [TILES-1:0][LANE_BITS-1:0]      tile_lane_in;
  logic [TILES-1:0][LANE_BITS-1:0]      tile_ft_lane_in;
  logic [TILES-1:0][BCAST_BITS-1:0]     tile_bcast_in;
  logic [TILES-1:0][BMAX_BITS-1:0]      tile_bmax_in;
  logic [TILES-1:0]                     tile_gate_in;
  logic [TILES-1:0][ELEMENT_BITS-1:0]   tile_ft_res_in;
  logic [TILES-1:0][LEAD_BITS-1:0]      tile_ft_lead_in;
  logic [TILES-1:0][ELEMENT_BITS-1:0]   tile_res_out;
  logic [TILES-1:0][LEAD_BITS-1:0]      tile_lead_out;
  // outer tiles leave their feedthrough outputs open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][LANE_BITS-1:0]      tile_ft_lane_out;
  logic [TILES-1:0][BCAST_BITS-1:0]     tile_bcast_out;
  logic [TILES-1:0][BMAX_BITS-1:0]      tile_bmax_out;
  logic [TILES-1:0]                     tile_gate_out;
  logic [TILES-1:0][ELEMENT_BITS-1:0]   tile_ft_res_out;
  logic [TILES-1:0][LEAD_BITS-1:0]      tile_ft_lead_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // clocks and resets
  reset_ctrl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .spine_rst_n(spine_rst_n),
    .tile_rst_n(tile_rst_n),
    .credit_enable(credit_enable)
  );

  clk_div2 u_axil_clock (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .phase(axil_phase),
    .div_clk(s_axil_aclk)
  );

  // ports
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    ing_edge u_edge (
      .clk(clk),
      .rst_n(rst_n),
      .ing_valid(ing_valid[p]),
      .ing_data(ing_data[BEAT_BITS*p +: BEAT_BITS]),
      .ing_side(ing_side[SIDE_BITS*p +: SIDE_BITS]),
      .ing_credit(ing_credit[p]),
      .credit_return(credit_return[p]),
      .beat_valid(beat_valid[p]),
      .beat_data(beat_data[p]),
      .beat_side(beat_side[p])
    );

    port_buf u_buf (
      .clk(clk),
      .rst_n(spine_rst_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid[p]),
      .beat_data(beat_data[p]),
      .beat_side(beat_side[p]),
      .mask_bit(mask[p]),
      .credit_enable(credit_enable),
      .pop_read(pop_read[p]),
      .pop_drop(pop_drop[p]),
      .load_beat0(load_beat0),
      .load_beat1(load_beat1),
      .taking_part(taking_part[p]),
      .head_valid(head_valid[p]),
      .head_seq(head_seq[p]),
      .head_scale(head_scale[p]),
      .lanes(port_lanes[p]),
      .credit_return(credit_return[p]),
      .sideband_error(sideband_error[p]),
      .credit_error(credit_error[p])
    );
  end

  // alignment and dispatch
  align u_align (
    .clk(clk),
    .rst_n(spine_rst_n),
    .enable(enable),
    .space_available(space_available),
    .taking_part(taking_part),
    .head_valid(head_valid),
    .head_seq(head_seq),
    .decide(decide),
    .pop_read(pop_read),
    .pop_drop(pop_drop),
    .block_seq(block_seq)
  );

  dispatch u_dispatch (
    .clk(clk),
    .rst_n(spine_rst_n),
    .scan_en(scan_en),
    .decide(decide),
    .taking_part(taking_part),
    .head_scale(head_scale),
    .block_seq(block_seq),
    .release_block(release_block),
    .tile_gate(tile_gate),
    .bcast(bcast),
    .load_beat0(load_beat0),
    .load_beat1(load_beat1),
    .space_available(space_available),
    .busy(busy),
    .side_write(side_write),
    .side_seq(side_seq),
    .side_max_scale(side_max_scale),
    .side_nan(side_nan),
    .lead_write(lead_write),
    .beat_write(beat_write)
  );

  // block leading-one position
  bmax_merge u_bmax (
    .clk(clk),
    .rst_n(spine_rst_n),
    .inner_lead(inner_lead),
    .outer_lead(outer_lead),
    .block_lead(block_lead)
  );

  // egress
  egress u_egress (
    .clk(clk),
    .rst_n(spine_rst_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .inner_result(inner_result),
    .outer_result(outer_result),
    .side_write(side_write),
    .side_seq(side_seq),
    .side_max_scale(side_max_scale),
    .side_nan(side_nan),
    .lead_write(lead_write),
    .block_lead(block_lead),
    .beat_write(beat_write),
    .egr_ready(egr_ready),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_side(egr_side),
    .release_block(release_block)
  );

  // registers
  axil_regs u_regs (
    .clk(clk),
    .rst_n(spine_rst_n),
    .rst_n_pin(rst_n),
    .axil_clk(s_axil_aclk),
    .axil_phase(axil_phase),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .enable(enable),
    .mask(mask),
    .taking_part(taking_part),
    .busy(busy),
    .credit_events(credit_error),
    .sideband_events(sideband_error),
    .sequence_events(pop_drop),
    .block_event(load_beat0)
  );

  // element k of every port, from the read registers
  for (genvar k = 0; k < TILES; k++) begin : gen_element
    for (genvar p = 0; p < PORTS; p++) begin : gen_port
      assign element_lanes[k][ELEMENT_BITS*p +: ELEMENT_BITS] = port_lanes[p][ELEMENT_BITS*k +: ELEMENT_BITS];
    end
  end

  // tiles: inner tile k next to the spine, outer tile k+4 beyond it
  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    if (k % 8 < 4) begin : gen_inner
      localparam int I = k - 4 * (k / 8);

      assign tile_lane_in[k] = element_lanes[k];
      assign tile_ft_lane_in[k] = element_lanes[k+4];
      assign tile_bcast_in[k] = bcast;
      assign tile_bmax_in[k] = block_lead;
      assign tile_gate_in[k] = tile_gate[I];
      assign tile_ft_res_in[k] = tile_res_out[k+4];
      assign tile_ft_lead_in[k] = tile_lead_out[k+4];
      assign inner_lead[I] = tile_lead_out[k];
      assign outer_lead[I] = tile_ft_lead_out[k];
      assign inner_result[I] = tile_res_out[k];
      assign outer_result[I] = tile_ft_res_out[k];
    end else begin : gen_outer
      assign tile_lane_in[k] = tile_ft_lane_out[k-4];
      assign tile_ft_lane_in[k] = '0;
      assign tile_bcast_in[k] = tile_bcast_out[k-4];
      assign tile_bmax_in[k] = tile_bmax_out[k-4];
      assign tile_gate_in[k] = tile_gate_out[k-4];
      assign tile_ft_res_in[k] = '0;
      assign tile_ft_lead_in[k] = '0;
    end

    red_tile u_tile (
      .clk(clk),
      .rst_n(tile_rst_n[k]),
      .lane_in(tile_lane_in[k]),
      .ft_lane_in(tile_ft_lane_in[k]),
      .ft_lane_out(tile_ft_lane_out[k]),
      .bcast_in(tile_bcast_in[k]),
      .bcast_out(tile_bcast_out[k]),
      .bmax_in(tile_bmax_in[k]),
      .bmax_out(tile_bmax_out[k]),
      .gate_in(tile_gate_in[k]),
      .gate_out(tile_gate_out[k]),
      .res_out(tile_res_out[k]),
      .lead_out(tile_lead_out[k]),
      .ft_res_in(tile_ft_res_in[k]),
      .ft_lead_in(tile_ft_lead_in[k]),
      .ft_res_out(tile_ft_res_out[k]),
      .ft_lead_out(tile_ft_lead_out[k]),
      .scan_en(scan_en),
      .scan_in(scan_in[2*k +: 2]),
      .scan_out(scan_out[2*k +: 2])
    );
  end

endmodule
