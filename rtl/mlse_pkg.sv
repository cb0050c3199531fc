// Bank-wide sizes
package mlse_pkg;

  // engines per partition, set from the first synthesis count
  localparam int ENGINES = 6;

  // two scan chains per partition keep every chain under 3,500 flops up to seven engines
  localparam int PARTITION_CHAINS = (ENGINES > 7) ? 3 : 2;

  localparam int PARTITIONS = 8;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_CHAINS + 2;

  localparam int SAMPLE_BITS = 8;
  localparam int LANES = 6;
  localparam int WORD_SAMPLES = 8;

  // trellis window
  localparam int ACQUISITION_STEPS = 12;
  localparam int DECIDED_STEPS = 64;
  localparam int CONVERGENCE_STEPS = 4;
  localparam int WINDOW_STEPS = ACQUISITION_STEPS + DECIDED_STEPS + CONVERGENCE_STEPS;

  localparam int METRIC_BITS = 10;
  localparam int BRANCH_BITS = 6;
  localparam int TAP_BITS = 6;
  localparam int CURSOR = 32;

  // target word {mem2, tap2, tap1}
  localparam int TARGET_BITS = 2 * TAP_BITS + 1;

  localparam int POWER_BITS = 12;
  localparam int THRESHOLDS = 7;
  localparam int BINS = 8;

  localparam logic [7:0] VERSION = 8'd1;

  // value that arms the simulation checks once a reset has been seen
  localparam logic [15:0] CHECKS_KEY = 16'hC3A5;

endpackage
