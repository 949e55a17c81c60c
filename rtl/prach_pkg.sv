// =============================================================================
// prach_pkg.sv : shared sizes and types of the correlator
// =============================================================================

package prach_pkg;

  // Size parameter
  localparam int LANES       = 2;
  localparam int ANTENNAS    = 4;
  localparam int PASSES      = (ANTENNAS + LANES - 1) / LANES;

  // Sequence and transform
  localparam int SUBCARRIERS = 139;
  localparam int POINTS      = 256;
  localparam int STAGES      = 8;

  // Cycles from load_start to the first sample at the lanes
  localparam int LOAD_LATENCY = 4;

  // Widths
  localparam int SAMPLE_WIDTH  = 16;
  localparam int ACC_WIDTH     = 24;
  localparam int REF_WIDTH     = 12;
  localparam int TWIDDLE_WIDTH = 14;
  localparam int POWER_WIDTH   = 30;
  localparam int BIN_WIDTH     = 32;
  localparam int SUM_WIDTH     = 40;
  localparam int TA_WIDTH      = 12;
  localparam int ACC_FIELD     = 2 * ACC_WIDTH;

  // Root descriptor broadcast with each reference sample
  typedef struct packed {
    logic [7:0] root;
    logic [1:0] pass;
    logic       first;
    logic       last;
  } root_desc_t;

  // Configuration captured at START
  typedef struct packed {
    logic [3:0]  reps;
    logic [7:0]  root_first;
    logic [7:0]  root_count;
    logic [7:0]  ncs;
    logic [4:0]  shift;
    logic [15:0] factor;
    logic [3:0]  tag;
  } config_t;

endpackage
