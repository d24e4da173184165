module red_tile_gate_window
  import red_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic gate_in,
  input  logic scan_en,
  output logic gate,
  output logic gated_clk
);

  // gate holds the request in T-2 and the count keeps the clock on through T+19 (21 cycles),
  // because the outer tile's last result, at its pins in T+18, must be captured here and cleared
  localparam int WINDOW = TILE_GATE_LEAD + TILE_RES_LAT + 2;
  localparam int COUNT_BITS = 5;

  logic [COUNT_BITS-1:0] count;
  logic reset_held;
  logic enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate <= 1'b0;
      count <= '0;
    end else begin
      gate <= gate_in;
      if (gate) begin
        count <= COUNT_BITS'(WINDOW);
      end else if (count != '0) begin
        count <= count - 1'b1;
      end
    end
  end

  // reset opens the gate so that every synchronous reset behind it takes effect. The reset is
  // registered first because the gate is clocked far earlier than the registers it feeds.
  always_ff @(posedge clk) begin
    reset_held <= ~rst_n;
  end

  assign enable = gate | (count != '0) | reset_held;

  clk_gate u_clk_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
