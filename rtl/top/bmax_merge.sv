module bmax_merge
  import red_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [TILES/2-1:0][LEAD_BITS-1:0]   inner_lead,
  input  logic [TILES/2-1:0][LEAD_BITS-1:0]   outer_lead,
  output logic [BMAX_BITS-1:0]                block_lead
);

  // the outer tiles' positions arrive two cycles after the inner ones
  localparam int INNER_DELAY = BMAX_RETURN_LAT - 1;
  localparam int OUTER_DELAY = BMAX_RETURN_LAT - 3;
  localparam int INNER = TILES / 2;
  localparam int LEVELS = 2 ** LEAD_BITS;

  logic [INNER_DELAY-1:0][INNER-1:0][LEAD_BITS-1:0] inner_stage;
  logic [OUTER_DELAY-1:0][INNER-1:0][LEAD_BITS-1:0] outer_stage;
  logic [LEVELS-1:0]                                thermometer;
  logic [LEAD_BITS-1:0]                             largest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_stage <= '0;
      outer_stage <= '0;
    end else begin
      inner_stage[0] <= inner_lead;
      for (int d = 1; d < INNER_DELAY; d++) begin
        inner_stage[d] <= inner_stage[d-1];
      end
      outer_stage[0] <= outer_lead;
      for (int d = 1; d < OUTER_DELAY; d++) begin
        outer_stage[d] <= outer_stage[d-1];
      end
    end
  end

  // maximum of 16 as the OR of thermometer codes, bit j set when some position exceeds j
  always_comb begin
    thermometer = '0;
    for (int j = 0; j < LEVELS - 1; j++) begin
      for (int t = 0; t < INNER; t++) begin
        if (inner_stage[INNER_DELAY-1][t] > LEAD_BITS'(j) || outer_stage[OUTER_DELAY-1][t] > LEAD_BITS'(j)) begin
          thermometer[j] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < LEAD_BITS; b++) begin
      largest[b] = 1'b0;
      for (int m = 0; m < LEVELS / 2; m++) begin
        if ((m + 1) * 2 ** (b + 1) <= LEVELS) begin
          largest[b] = largest[b] || (thermometer[m * 2 ** (b + 1) + 2 ** b - 1] && !thermometer[(m + 1) * 2 ** (b + 1) - 1]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_lead <= '0;
    end else begin
      block_lead <= BMAX_BITS'(largest);
    end
  end

endmodule
