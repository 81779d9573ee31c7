// Shared sizes of the drizzle stacker
package drz_pkg;

  // Overlap-fraction width, set from trial synthesis (6 to 10 allowed)
  localparam int FRAC_BITS = 10;

  // Output tile
  localparam int TILE_WIDTH = 64;
  localparam int TILE_HEIGHT = 32;

  // Packed bank word
  localparam int VALUE_BITS = 22;
  localparam int WEIGHT_BITS = 10;

  // Scan chains
  localparam int BAND_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_RING_CHAINS = 1;
  localparam int TOP_CHAINS = 4 * BAND_CHAINS + TOP_CLK_CHAINS + TOP_RING_CHAINS;

endpackage
