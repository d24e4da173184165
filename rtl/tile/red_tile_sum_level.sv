module red_tile_sum_level
  import red_pkg::*;
#(
  parameter int NODES = 8,
  parameter int WIDTH = 24
) (
  input  logic clk,
  input  logic load,
  input  logic [2*NODES-1:0][WIDTH-1:0] children,
  input  logic [NODES-1:0][SHIFT_BITS-1:0] shift,
  input  logic [NODES-1:0] swap,
  output logic [NODES-1:0][WIDTH:0] parents
);

  logic [NODES-1:0][WIDTH:0] sum;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic signed [WIDTH-1:0] larger;
    logic signed [WIDTH-1:0] aligned;
    red_tile_align_node #(.WIDTH(WIDTH)) u_node (
      .left(children[2*n]),
      .right(children[2*n+1]),
      .shift(shift[n]),
      .swap(swap[n]),
      .larger(larger),
      .aligned(aligned)
    );
    assign sum[n] = larger + aligned;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      parents <= sum;
    end
  end

endmodule
