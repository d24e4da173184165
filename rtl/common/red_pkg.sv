package red_pkg;

  // guard bits below the element LSB in every tree node
  localparam int GUARD_BITS = 20;

  // block format
  localparam int PORTS = 16;
  localparam int ELEMENTS = 32;
  localparam int TILES = 16;
  localparam int ELEMENT_BITS = 8;
  localparam int SCALE_BITS = 8;
  localparam int SEQ_BITS = 13;
  localparam int SIDE_BITS = SEQ_BITS + SCALE_BITS;
  localparam int BEAT_BITS = 128;
  localparam int SCALE_NAN = 255;

  // tree widths
  localparam int LEAF_BITS = ELEMENT_BITS + GUARD_BITS;
  localparam int ROOT_BITS = LEAF_BITS + 4;
  localparam int SHIFT_BITS = 5;
  localparam int LEAD_BITS = 5;
  localparam int BMAX_BITS = 6;

  // tile bus widths
  localparam int LANE_BITS = PORTS * ELEMENT_BITS;
  localparam int BCAST_BITS = 8 * SCALE_BITS + 2;
  localparam int BCAST_HALF = 8 * SCALE_BITS;
  localparam int BCAST_VALID = 8 * SCALE_BITS + 1;

  // tile schedule, in cycles from the one in which lane_in carries beat 0 (T)
  localparam int TILE_GATE_LEAD = 3;
  localparam int TILE_BCAST_LEAD = 2;
  localparam int TILE_LEAD_LAT = 9;
  localparam int BMAX_RETURN_LAT = 4;
  localparam int TILE_BMAX_LAT = TILE_LEAD_LAT + BMAX_RETURN_LAT;
  localparam int TILE_RENORM_LAT = 3;
  localparam int TILE_RES_LAT = TILE_BMAX_LAT + TILE_RENORM_LAT;

  // port buffer
  localparam int BUF_DEPTH = 64;
  localparam int BUF_ADDR_BITS = 6;
  localparam int STAGING_DEPTH = 1;
  localparam int INGRESS_CREDITS = BUF_DEPTH - STAGING_DEPTH;
  localparam int CREDIT_START_DELAY = 8;

  // egress
  localparam int EGRESS_FIFO_BLOCKS = 16;

  // reset
  localparam int RESET_MIN_CYCLES = 16;

  // register map
  localparam int AXIL_ADDR_BITS = 8;
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_MASK = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ERR_CREDIT = 8'h0c;
  localparam logic [7:0] REG_ERR_SIDEBAND = 8'h10;
  localparam logic [7:0] REG_ERR_SEQUENCE = 8'h14;
  localparam logic [7:0] REG_BLOCKS = 8'h18;

endpackage
