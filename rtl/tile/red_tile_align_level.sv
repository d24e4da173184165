module red_tile_align_level
  import red_pkg::*;
#(
  parameter int NODES = 4,
  parameter int WIDTH = 25
) (
  input  logic clk,
  input  logic load,
  input  logic [2*NODES-1:0][WIDTH-1:0] children,
  input  logic [NODES-1:0][SHIFT_BITS-1:0] shift,
  input  logic [NODES-1:0] swap,
  output logic [2*NODES-1:0][WIDTH-1:0] operands
);

  logic [2*NODES-1:0][WIDTH-1:0] aligned;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    red_tile_align_node #(.WIDTH(WIDTH)) u_node (
      .left(children[2*n]),
      .right(children[2*n+1]),
      .shift(shift[n]),
      .swap(swap[n]),
      .larger(aligned[2*n]),
      .aligned(aligned[2*n+1])
    );
  end

  always_ff @(posedge clk) begin
    if (load) begin
      operands <= aligned;
    end
  end

endmodule
