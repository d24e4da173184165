module red_tile_root_delay
  import red_pkg::*;
#(
  parameter int DEPTH = 9
) (
  input  logic clk,
  input  logic [DEPTH-1:0] load,
  input  logic [ROOT_BITS-1:0] root,
  output logic [DEPTH-1:0][ROOT_BITS-1:0] stage
);

  always_ff @(posedge clk) begin
    if (load[0]) begin
      stage[0] <= root;
    end
  end

  for (genvar i = 1; i < DEPTH; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (load[i]) begin
        stage[i] <= stage[i-1];
      end
    end
  end

endmodule
