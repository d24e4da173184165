module red_tile_feedthrough
  import red_pkg::*;
(
  input  logic clk,
  input  logic [LANE_BITS-1:0] ft_lane_in,
  output logic [LANE_BITS-1:0] ft_lane_out,
  input  logic [BCAST_BITS-1:0] bcast_in,
  output logic [BCAST_BITS-1:0] bcast_out,
  input  logic [BMAX_BITS-1:0] bmax_in,
  output logic [BMAX_BITS-1:0] bmax_out,
  input  logic [ELEMENT_BITS-1:0] ft_res_in,
  output logic [ELEMENT_BITS-1:0] ft_res_out,
  input  logic [LEAD_BITS-1:0] ft_lead_in,
  output logic [LEAD_BITS-1:0] ft_lead_out
);

  always_ff @(posedge clk) begin
    ft_lane_out <= ft_lane_in;
    bcast_out <= bcast_in;
    bmax_out <= bmax_in;
    ft_res_out <= ft_res_in;
    ft_lead_out <= ft_lead_in;
  end

endmodule
