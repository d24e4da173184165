module red_tile_shift_add #(
  parameter int WIDTH = 27,
  parameter int SHIFT_WIDTH = 3
) (
  input  logic clk,
  input  logic load,
  input  logic signed [WIDTH-1:0] larger,
  input  logic signed [WIDTH-1:0] smaller,
  input  logic [SHIFT_WIDTH-1:0] shift,
  output logic [WIDTH:0] sum
);

  logic signed [WIDTH-1:0] aligned;

  assign aligned = smaller >>> shift;

  always_ff @(posedge clk) begin
    if (load) begin
      sum <= larger + aligned;
    end
  end

endmodule
