// =============================================================================
// prach_tb_pkg.sv : testbench constants and random numbers
// =============================================================================

`timescale 1ns / 1ps

package prach_tb_pkg;

  import prach_model_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_VERSION    = 12'h004;
  localparam logic [11:0] REG_CTRL       = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_REPS       = 12'h010;
  localparam logic [11:0] REG_ROOTS      = 12'h014;
  localparam logic [11:0] REG_ZONE       = 12'h018;
  localparam logic [11:0] REG_SCALE      = 12'h01C;
  localparam logic [11:0] REG_THRESH     = 12'h020;
  localparam logic [11:0] REG_TAG        = 12'h024;
  localparam logic [11:0] REG_PERF_CORR  = 12'h028;
  localparam logic [11:0] REG_PERF_SWEEP = 12'h02C;
  localparam logic [11:0] REG_DETECTIONS = 12'h030;
  localparam logic [9:0]  LAST_WORD      = 10'h00C;

  localparam logic [31:0] ID_VALUE       = 32'h5052_4143;
  localparam logic [31:0] VERSION_VALUE  = 32'h0001_0302;

  localparam logic [31:0] CTRL_START     = 32'h1;
  localparam logic [31:0] CTRL_PAUSE     = 32'h2;
  localparam logic [31:0] CTRL_IRQ_EN    = 32'h4;

  localparam logic [31:0] ST_BUSY        = 32'h001;
  localparam logic [31:0] ST_DONE        = 32'h002;
  localparam logic [31:0] ST_CFG_ERR     = 32'h004;
  localparam logic [31:0] ST_START_ERR   = 32'h008;
  localparam logic [31:0] ST_LEN_ERR     = 32'h010;
  localparam logic [31:0] ST_MARK_ERR    = 32'h020;
  localparam logic [31:0] ST_ABORT       = 32'h040;
  localparam logic [31:0] ST_CORE_RESET  = 32'h080;
  localparam logic [31:0] ST_ARMED       = 32'h100;
  localparam logic [31:0] ST_STICKY      = 32'h07E;

  // ===========================================================================
  // Bus
  // ===========================================================================

  // This block decodes at 0x0000 and the memory slave at 0x1000
  localparam logic [15:0] MEMORY_BASE    = 16'h1000;

  typedef struct packed {
    logic        write;
    logic [2:0]  size;
    logic [15:0] address;
    logic [31:0] data;
  } bus_item_t;

  localparam logic [2:0]  HSIZE_BYTE     = 3'b000;
  localparam logic [2:0]  HSIZE_HALF     = 3'b001;
  localparam logic [2:0]  HSIZE_WORD     = 3'b010;

  // ===========================================================================
  // Limits of the specification
  // ===========================================================================

  localparam int  SUBCARRIERS        = 139;
  localparam int  CORRELATION_LIMIT  = 1152;
  localparam int  SWEEP_LIMIT        = 40000;
  localparam real RESET_MIN_NS       = 20.0;
  localparam real HCLK_PERIOD        = 4.0;

  // One sample a cycle to load, two butterflies a cycle in stages 0 to 6 and
  // one in stage 7 give the shortest possible correlation
  localparam int  CORRELATION_FLOOR  = 139 + 7 * 64 + 128;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Own generator, so that every simulator and every start state draws alike
  function automatic int unsigned random_next(ref int unsigned state);
    int unsigned value;
    value = (state == 0) ? 32'h2545_F491 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state = value;
    return value;
  endfunction

  function automatic int random_range(ref int unsigned state, input int low, input int high);
    int unsigned value;
    value = random_next(state);
    return low + int'(value % int'(high - low + 1));
  endfunction

  function automatic real random_real(ref int unsigned state, input real low, input real high);
    int unsigned value;
    value = random_next(state);
    return low + (high - low) * real'(value >> 8) / 16777216.0;
  endfunction

  // Words drawn in a fixed order, whatever the simulator's order of evaluation
  function automatic logic [127:0] random_beat(ref int unsigned state);
    logic [127:0] beat;
    for (int word = 0; word < 4; word++) beat[32 * word +: 32] = random_next(state);
    return beat;
  endfunction

  // ===========================================================================
  // Configuration
  // ===========================================================================

  function automatic model_config_t make_config(input int reps, input int root_first, input int root_count,
                                                input int ncs, input int shift, input int factor, input int tag);
    model_config_t cfg;
    cfg.reps       = reps;
    cfg.root_first = root_first;
    cfg.root_count = root_count;
    cfg.ncs        = ncs;
    cfg.shift      = shift;
    cfg.factor     = factor;
    cfg.tag        = tag;
    return cfg;
  endfunction

  // Product shift for preambles of ordinary strength
  function automatic int default_shift(input int reps);
    int shift;
    shift = 11;
    while ((1 << (shift - 11)) < reps) shift++;
    return shift;
  endfunction

  function automatic int zone_count(input int ncs);
    return (ncs == 0) ? 1 : SUBCARRIERS / ncs;
  endfunction

endpackage
