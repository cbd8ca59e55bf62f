// Sizes shared by the top and the partition.
package vsf_pkg;

  // SIZING
  localparam int ENGINES = 3;               // triplet engines in each partition, 1 to 4
  localparam int LANES = 4;                 // layer-2 candidates tested by an engine each cycle
  localparam int UNITS = 64;                // work units of a full window

  // PARTITION
  localparam int CANDIDATES = 16;                                // candidates of one layer's window
  localparam int BINS = 64;                                      // histogram bins
  localparam int DEAL_CYCLES = (UNITS + ENGINES - 1) / ENGINES;  // cycles to deal one window
  localparam int UPDATE_LATENCY = 8;                             // cycles from a dealt unit to its histogram count

  // SCAN
  localparam int QUADRANT_CHAINS = 6;
  localparam int TOP_CHAINS = 8;
  localparam int CHAINS = 4 * QUADRANT_CHAINS + TOP_CHAINS;

  // WORD FIELDS
  localparam int ZW = 12;
  localparam int PHIW = 12;
  localparam int EVENTW = 16;

  // TOP LEVEL
  localparam int SEED_STAGES = 1;           // write-stream registers to the seed lists
  localparam int EAST_STAGES = 2;           // write-stream registers across the die to the east maps
  localparam int RING_STAGES = 2;           // configuration registers around the ring to quadrants 2 and 3
  localparam int STATUS_STAGES = 2;         // registers on the regional status counts
  localparam int MERGE_STAGES = 2;          // register slices from the west merge stage to the east

  // WORKING CONFIGURATION
  typedef struct packed {
    logic [11:0] beam_z;
    logic [9:0]  ratio1;
    logic [9:0]  ratio2;
    logic [9:0]  extrap;
    logic [9:0]  back;
    logic [7:0]  tol_z;
    logic [7:0]  tol_phi;
    logic [7:0]  min_charge;
  } configuration_t;

  localparam configuration_t CONFIGURATION_DEFAULT = '{
    beam_z:     12'h800,
    ratio1:     10'h200,
    ratio2:     10'h300,
    extrap:     10'h100,
    back:       10'h100,
    tol_z:      8'h10,
    tol_phi:    8'h10,
    min_charge: 8'h00
  };

endpackage
