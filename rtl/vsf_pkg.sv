// Sizes shared by the top and the partition.
package vsf_pkg;

  // SIZING
  localparam int ENGINES = 3;               // triplet engines in each partition, 1 to 4
  localparam int LANES = 4;                 // layer-2 candidates tested by an engine each cycle
  localparam int UNITS = 64;                // work units of a full window

  // SCAN
  localparam int QUADRANT_CHAINS = 6;
  localparam int TOP_CHAINS = 8;
  localparam int CHAINS = 4 * QUADRANT_CHAINS + TOP_CHAINS;

  // WORD FIELDS
  localparam int ZW = 12;
  localparam int PHIW = 12;
  localparam int EVENTW = 16;

endpackage
