module red_tile_renorm
  import red_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic first,
  input  logic second,
  input  logic result_valid,
  input  logic [ROOT_BITS-1:0] root,
  input  logic [BMAX_BITS-1:0] block_lead,
  input  logic [BMAX_BITS-1:0] lead_floor,
  output logic [ELEMENT_BITS-1:0] result
);

  localparam int QUOTIENT_BITS = ELEMENT_BITS + 1;
  localparam logic [BMAX_BITS-1:0] KEPT_BITS = BMAX_BITS'(ELEMENT_BITS - 1);
  localparam logic [ELEMENT_BITS-1:0] RESULT_MAX = ELEMENT_BITS'((1 << (ELEMENT_BITS - 1)) - 1);
  localparam logic [ELEMENT_BITS-1:0] QUOTIENT_MIN = ~RESULT_MAX;
  localparam logic [ELEMENT_BITS-1:0] RESULT_MIN = QUOTIENT_MIN + 1'b1;

  logic [BMAX_BITS-1:0] shift_new;
  logic [BMAX_BITS-1:0] shift_held;
  logic [BMAX_BITS-1:0] shift;
  logic signed [ROOT_BITS:0] extended;
  logic [QUOTIENT_BITS-1:0] shifted;
  logic [ROOT_BITS-1:0] below_round;
  logic [ELEMENT_BITS-1:0] quotient;
  logic round_bit;
  logic sticky;
  logic increment;
  logic [ELEMENT_BITS-1:0] rounded;

  // shift amount, held for the second element
  assign shift_new = block_lead > lead_floor ? block_lead - KEPT_BITS : lead_floor - KEPT_BITS;

  always_ff @(posedge clk) begin
    if (first) begin
      shift_held <= shift_new;
    end
  end

  assign shift = first ? shift_new : shift_held;

  // quotient, round bit and sticky bit
  assign extended = {root, 1'b0};
  assign shifted = QUOTIENT_BITS'(extended >>> shift);

  always_comb begin
    for (int i = 0; i < ROOT_BITS; i++) begin
      below_round[i] = shift > BMAX_BITS'(i + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (first || second) begin
      quotient <= shifted[QUOTIENT_BITS-1:1];
      round_bit <= shifted[0];
      sticky <= |(root & below_round);
    end
  end

  // round to nearest even and clamp
  assign increment = round_bit & (sticky | quotient[0]);

  always_comb begin
    if (quotient == QUOTIENT_MIN) begin
      rounded = RESULT_MIN;
    end else if (quotient == RESULT_MAX) begin
      rounded = RESULT_MAX;
    end else begin
      rounded = quotient + ELEMENT_BITS'(increment);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= '0;
    end else if (result_valid) begin
      result <= rounded;
    end else begin
      result <= '0;
    end
  end

endmodule
