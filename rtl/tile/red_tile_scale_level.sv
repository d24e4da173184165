module red_tile_scale_level
  import red_pkg::*;
#(
  parameter int NODES = 8
) (
  input  logic clk,
  input  logic load,
  input  logic [2*NODES-1:0][SCALE_BITS-1:0] children,
  output logic [NODES-1:0][SCALE_BITS-1:0] scale,
  output logic [NODES-1:0][SHIFT_BITS-1:0] shift,
  output logic [NODES-1:0] swap
);

  logic [NODES-1:0][SCALE_BITS-1:0] node_scale;
  logic [NODES-1:0][SHIFT_BITS-1:0] node_shift;
  logic [NODES-1:0] node_swap;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    red_tile_scale_node u_node (
      .left(children[2*n]),
      .right(children[2*n+1]),
      .scale(node_scale[n]),
      .shift(node_shift[n]),
      .swap(node_swap[n])
    );
  end

  always_ff @(posedge clk) begin
    if (load) begin
      scale <= node_scale;
      shift <= node_shift;
      swap <= node_swap;
    end
  end

endmodule
