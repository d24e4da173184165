module red_tile_lead_one
  import red_pkg::*;
(
  input  logic [ROOT_BITS-1:0] root,
  output logic [LEAD_BITS-1:0] lead
);

  logic [ROOT_BITS-2:0] magnitude;
  logic [31:1] window32;
  logic [15:1] window16;
  logic [7:1] window8;
  logic [3:1] window4;

  // ones' complement of a negative root, so -1 and 0 both give 0
  assign magnitude = root[ROOT_BITS-2:0] ^ {(ROOT_BITS - 1){root[ROOT_BITS-1]}};

  // the bit length of x is the index of the highest one of {x, 1}, found by halving
  assign window32 = 31'(magnitude);

  assign lead[4] = |window32[31:16];
  assign window16 = lead[4] ? window32[31:17] : window32[15:1];
  assign lead[3] = |window16[15:8];
  assign window8 = lead[3] ? window16[15:9] : window16[7:1];
  assign lead[2] = |window8[7:4];
  assign window4 = lead[2] ? window8[7:5] : window8[3:1];
  assign lead[1] = |window4[3:2];
  assign lead[0] = lead[1] ? window4[3] : window4[1];

endmodule
