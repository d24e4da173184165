module red_tile_add_level #(
  parameter int NODES = 4,
  parameter int WIDTH = 25
) (
  input  logic clk,
  input  logic load,
  input  logic [2*NODES-1:0][WIDTH-1:0] operands,
  output logic [NODES-1:0][WIDTH:0] parents
);

  logic [NODES-1:0][WIDTH:0] sum;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic signed [WIDTH-1:0] first;
    logic signed [WIDTH-1:0] second;
    assign first = operands[2*n];
    assign second = operands[2*n+1];
    assign sum[n] = first + second;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      parents <= sum;
    end
  end

endmodule
