module clk_div2 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  output logic phase,
  output logic div_clk
);

  // the gate passes every second clk pulse, so div_clk is high for a quarter of its period
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // no reset force here: the divided clock stays stopped in reset, as specified
  clk_gate u_gate (
    .clk(clk),
    .enable(phase),
    .test_enable(test_enable),
    .gated_clk(div_clk)
  );

endmodule
