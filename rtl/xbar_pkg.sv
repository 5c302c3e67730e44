// ============================================================================
// xbar_pkg.sv
// Flit fields, mask layout and sizes
// ============================================================================

package xbar_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int FLIT_BITS       = 128;
  localparam int LINE_BITS       = 42;
  localparam int NUMBER_BITS     = 5;
  localparam int TAG_BITS        = 4;
  localparam int ORDER_DEPTH     = 16;
  localparam int BUFFER_DEPTH    = 5;
  localparam int CREDIT_BITS     = 4;
  localparam int AGE_BITS        = 4;
  localparam int TILE_COUNT      = 8;
  localparam int TILE_CHAINS     = 4;
  localparam int TOP_CHAINS      = 4;
  localparam int SCAN_CHAINS     = TILE_COUNT * TILE_CHAINS + TOP_CHAINS;

  // Receivers wait this long after their own reset before the first credit,
  // so that a sender released up to 8 cycles later still counts every one.
  localparam int CREDIT_START_DELAY = 16;

  // ------------------------------------------------------------------------
  // Flit fields
  // ------------------------------------------------------------------------
  localparam int OPCODE_LSB      = 0;
  localparam int SOURCE_LSB      = 4;
  localparam int TAG_LSB         = 10;
  localparam int DEST_LSB        = 14;
  localparam int ADDRESS_LSB     = 20;
  localparam int PAYLOAD_LSB     = 68;

  localparam int COHERENT_BIT    = OPCODE_LSB + 3;
  localparam int DEST_CLASS_BIT  = DEST_LSB;
  localparam int DEST_TILE_LSB   = DEST_LSB + 1;
  localparam int DEST_QUAD_LSB   = DEST_LSB + 4;
  localparam int LINE_LSB        = ADDRESS_LSB + 6;

  // ------------------------------------------------------------------------
  // Mask set, as loaded down the chain
  // ------------------------------------------------------------------------
  localparam int MASK_COUNT      = 2 * NUMBER_BITS;
  localparam int MASK_SET_BITS   = MASK_COUNT * LINE_BITS + AGE_BITS;
  localparam int AGE_LIMIT_LSB   = MASK_COUNT * LINE_BITS;
  localparam int CHAIN_BITS      = 53;
  localparam int CHAIN_WORDS     = MASK_SET_BITS / CHAIN_BITS;
  localparam logic [AGE_BITS-1:0] AGE_LIMIT_RESET = 4'd8;

  // ------------------------------------------------------------------------
  // Switch ports
  // ------------------------------------------------------------------------
  localparam int PORT_SLICE      = 0;
  localparam int PORT_FILTER     = 1;
  localparam int PORT_EAST       = 2;
  localparam int PORT_WEST       = 3;
  localparam int PORT_COUNT      = 4;

endpackage
