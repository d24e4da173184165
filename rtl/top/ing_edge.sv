module ing_edge
  import red_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ing_valid,
  input  logic [BEAT_BITS-1:0] ing_data,
  input  logic [SIDE_BITS-1:0] ing_side,
  output logic                 ing_credit,
  input  logic                 credit_return,
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [SIDE_BITS-1:0] beat_side
);

  // rst_n is the pin itself, so no beat is taken and no credit leaves in the cycle after reset is sampled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ing_credit <= 1'b0;
    end else begin
      beat_valid <= ing_valid;
      ing_credit <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ing_data;
    beat_side <= ing_side;
  end

endmodule
