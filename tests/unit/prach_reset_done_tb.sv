// =============================================================================
// prach_reset_done_tb.sv : unit testbench of each reset at DONE
// =============================================================================

`timescale 1ns / 1ps

module prach_reset_done_tb;

  import prach_pkg::*;

  // Register addresses
  localparam logic [11:0] ADDR_CTRL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_REPS       = 12'h010;
  localparam logic [11:0] ADDR_ROOTS      = 12'h014;
  localparam logic [11:0] ADDR_ZONE       = 12'h018;
  localparam logic [11:0] ADDR_SCALE      = 12'h01C;
  localparam logic [11:0] ADDR_THRESH     = 12'h020;
  localparam logic [11:0] ADDR_TAG        = 12'h024;
  localparam logic [11:0] ADDR_PERF_CORR  = 12'h028;
  localparam logic [11:0] ADDR_PERF_SWEEP = 12'h02C;
  localparam logic [11:0] ADDR_DETECTIONS = 12'h030;

  // STATUS bits
  localparam logic [31:0] ST_BUSY       = 32'h001;
  localparam logic [31:0] ST_DONE       = 32'h002;
  localparam logic [31:0] ST_CFG_ERR    = 32'h004;
  localparam logic [31:0] ST_START_ERR  = 32'h008;
  localparam logic [31:0] ST_ABORT      = 32'h040;
  localparam logic [31:0] ST_CORE_RESET = 32'h080;
  localparam logic [31:0] ST_ARMED      = 32'h100;
  localparam logic [31:0] ST_EVENTS     = 32'h07E;
  localparam logic [31:0] ST_ALL        = 32'h1FF;

  // The sweep before each case has one root and the sweep under the reset
  // two, so that their performance figures differ
  localparam config_t RESET_CFG  = '{reps: 4'd1, root_first: 8'd1, root_count: 8'd1, ncs: 8'd0,
                                     shift: 5'd0, factor: 16'h0A00, tag: 4'd0};
  localparam config_t BEFORE_CFG = '{reps: 4'd3, root_first: 8'd20, root_count: 8'd1, ncs: 8'd23,
                                     shift: 5'd4, factor: 16'h0800, tag: 4'd6};
  localparam config_t CASE_CFG   = '{reps: 4'd7, root_first: 8'd100, root_count: 8'd2, ncs: 8'd13,
                                     shift: 5'd9, factor: 16'h1234, tag: 4'd11};

  // Minimum reset length, 5 hclk periods
  localparam real RESET_NS    = 20.0;
  localparam real HCLK_PERIOD = 4.0;

  // Falls of the reset, at the falling clk edge after edge A + offset, and
  // beside the hclk edge that first captures the DONE request. Inside the
  // setup and hold window of an hclk edge the order is free.
  localparam int  FIRST_OFFSET = -2;
  localparam int  PHASE_STEPS  = 5;
  localparam int  LAST_OFFSET  = 9;
  localparam real EDGE_SPACING = 0.1;
  localparam real FLOP_WINDOW  = 0.02;

  // Stub sweep
  localparam int OCCASION_CYCLES = 40;
  localparam int LANE_CYCLES     = 20;

  localparam int CORE = 0;
  localparam int AHB  = 1;
  localparam int BOTH = 2;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  clk_period = 0.9042;
  real  clk_half;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst;
  logic hrst;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9042;
    clk_half = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever #(clk_half) clk = ~clk;
  end

  // The odd offset lets hclk drift against clk from case to case
  initial begin
    #1.337;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  prach_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (1'b0),
    .reset_out  (rst)
  );

  prach_reset_sync u_ahb_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .test_mode  (1'b0),
    .reset_out  (hrst)
  );

  // ===========================================================================
  // Device
  // ===========================================================================

  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready = 1'b1;

  logic        run;
  logic        stall;
  config_t     cfg;
  logic        arm;
  logic        armed;
  logic        occasion_done;
  logic        load_start;
  logic [7:0]  seq_root;
  logic [1:0]  seq_pass;
  logic        lane_done;
  logic        pdp_ready;
  logic        peak_done;
  logic        result_valid;
  logic [63:0] result_data;

  // The only slave, so ahb_hready comes from the block and is forced high
  // while hresetn is low
  assign ahb_hready = ahb_hreadyout | ~hresetn;

  prach_ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .hclk          (hclk),
    .hrst          (hrst),
    .scan_en       (1'b0),
    .run           (run),
    .ahb_hsel      (1'b1),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .stall         (stall),
    .cfg           (cfg),
    .arm           (arm),
    .armed         (armed),
    .occasion_done (occasion_done),
    .len_error     (1'b0),
    .mark_error    (1'b0),
    .load_start    (load_start),
    .seq_root      (seq_root),
    .seq_pass      (seq_pass),
    .lane_done     (lane_done),
    .pdp_ready     (pdp_ready),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .peak_run      (run),
    .peak_done     (peak_done)
  );

  // ===========================================================================
  // Stalled units
  // ===========================================================================

  logic stub_stall_q;
  logic stub_run;
  logic stub_clk;

  always @(posedge clk) begin
    stub_stall_q <= rst ? 1'b0 : stall;
  end

  assign stub_run = ~stub_stall_q | rst;

  prach_clock_gate u_stub_gate (
    .clk         (clk),
    .enable      (stub_run),
    .test_enable (1'b0),
    .gated_clk   (stub_clk)
  );

  // Extra occasion cycles move edge A against hclk from case to case
  int occasion_extra = 0;
  int occasion_timer = 0;
  int lane_timer = 0;
  int search_timer = 0;

  always @(posedge stub_clk) begin
    if (rst) begin
      armed         <= 1'b0;
      occasion_done <= 1'b0;
      lane_done     <= 1'b0;
      pdp_ready     <= 1'b0;
      peak_done     <= 1'b0;
      result_valid  <= 1'b0;
      lane_timer    = 0;
      search_timer  = 0;
    end
    else begin
      occasion_done <= 1'b0;
      lane_done     <= 1'b0;
      pdp_ready     <= 1'b0;
      peak_done     <= 1'b0;
      result_valid  <= 1'b0;

      if (arm) begin
        armed          <= 1'b1;
        occasion_timer = OCCASION_CYCLES + occasion_extra;
      end
      else if (armed && occasion_timer > 0) begin
        occasion_timer--;
      end
      else if (armed) begin
        armed         <= 1'b0;
        occasion_done <= 1'b1;
      end

      if (load_start) begin
        lane_timer = LANE_CYCLES;
      end
      else if (lane_timer > 1) begin
        lane_timer--;
      end
      else if (lane_timer == 1) begin
        lane_timer = 0;
        lane_done <= 1'b1;
        if (seq_pass == 2'(PASSES - 1)) search_timer = 8;
      end

      if (search_timer > 0) begin
        search_timer--;
        if (search_timer == 4) pdp_ready <= 1'b1;
        if (search_timer == 0) begin
          peak_done    <= 1'b1;
          result_valid <= 1'b1;
          result_data  <= {56'd0, seq_root};
        end
      end
    end
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================

  // The edge count, the last accepted result beat (edge A) and the rise of
  // the core's DONE request are kept in one process, so that each is read
  // against the count of its own edge. The request is a register, so its
  // rise is seen one edge after the edge that set it.
  longint  clk_edges = 0;
  realtime clk_edge_time = 0.0;
  realtime hclk_edge_time = 0.0;
  longint  beat_edge = 0;
  longint  request_edge = 0;
  logic    request_last = 1'b0;

  always @(posedge clk) begin
    clk_edges++;
    if (res_tvalid === 1'b1 && res_tready === 1'b1) beat_edge = clk_edges;
    if (u_ctrl.done_request === 1'b1 && request_last !== 1'b1) begin
      request_edge = clk_edges - 1;
    end
    request_last  = u_ctrl.done_request;
    clk_edge_time = $realtime;
  end

  always @(posedge hclk) begin
    hclk_edge_time = $realtime;
  end

  // Arms with their edge and configuration
  int      arms = 0;
  longint  arm_edge[$];
  config_t arm_cfg[$];

  always @(posedge stub_clk) begin
    if (arm === 1'b1) begin
      arm_edge.push_back(clk_edges);
      arm_cfg.push_back(cfg);
      arms++;
    end
  end

  // ===========================================================================
  // AHB master
  // ===========================================================================

  clocking bus @(posedge hclk);
    default input #1step;
    input ahb_hready, ahb_hrdata, ahb_hresp;
  endclocking

  int errors = 0;
  int case_errors = 0;
  string case_name = "";

  function automatic void fail(input string message);
    errors++;
    case_errors++;
    $display("ERROR %t %s: %s", $realtime, case_name, message);
  endfunction

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    @(negedge hclk);
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    do @(bus); while (bus.ahb_hready !== 1'b1);
    @(negedge hclk);
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;
    do @(bus); while (bus.ahb_hready !== 1'b1);
    read_data = bus.ahb_hrdata;
    if (bus.ahb_hresp !== 1'b0) fail("hresp is not OKAY");
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_transfer(1'b0, ADDR_STATUS, 32'h0, status);
  endtask

  task automatic write_config(input config_t value);
    ahb_write(ADDR_REPS, 32'(value.reps));
    ahb_write(ADDR_ROOTS, {16'd0, value.root_count, value.root_first});
    ahb_write(ADDR_ZONE, 32'(value.ncs));
    ahb_write(ADDR_SCALE, 32'(value.shift));
    ahb_write(ADDR_THRESH, 32'(value.factor));
    ahb_write(ADDR_TAG, 32'(value.tag));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls,
                             input string what, output logic [31:0] status);
    read_status(status);
    while ((status & mask) != (value & mask) && polls > 0) begin
      read_status(status);
      polls--;
    end
    if ((status & mask) != (value & mask)) begin
      fail($sformatf("%s: STATUS 0x%03h, waited for 0x%03h under 0x%03h", what, status, value & mask, mask));
    end
  endtask

  typedef struct {
    logic [31:0] correlation;
    logic [31:0] sweep;
    logic [31:0] detections;
  } figures_t;

  task automatic read_figures(output figures_t figures);
    ahb_read(ADDR_PERF_CORR, figures.correlation);
    ahb_read(ADDR_PERF_SWEEP, figures.sweep);
    ahb_read(ADDR_DETECTIONS, figures.detections);
  endtask

  function automatic string figures_text(input figures_t figures);
    return $sformatf("%0d/%0d/%0d", figures.correlation, figures.sweep, figures.detections);
  endfunction

  function automatic void check_figures(input figures_t seen, input figures_t expected, input string what);
    if (seen !== expected) begin
      fail($sformatf("%s: figures %s, expected %s", what, figures_text(seen), figures_text(expected)));
    end
  endfunction

  // ===========================================================================
  // Sequences
  // ===========================================================================

  // Waits for the arm of an accepted START and for its DONE alone, and
  // returns the figures read after it
  task automatic finish_sweep(input int arms_before, input config_t expected, input string what,
                              output figures_t figures);
    logic [31:0] status;
    int          waited;

    waited = 0;
    while (arms == arms_before && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (arms != arms_before + 1) begin
      fail($sformatf("%s: %0d arms", what, arms - arms_before));
      return;
    end
    if (arm_cfg[arms - 1] !== expected) begin
      fail($sformatf("%s: armed with %h, expected %h", what, arm_cfg[arms - 1], expected));
    end
    wait_status(ST_DONE, ST_DONE, 400, what, status);
    if ((status & ST_ALL) != ST_DONE && (status & ST_ALL) != (ST_DONE | ST_BUSY)) begin
      fail($sformatf("%s: STATUS 0x%03h at DONE, expected DONE alone", what, status));
    end
    wait_status(ST_BUSY, 32'h0, 4, {what, ", BUSY after DONE"}, status);
    if (arms != arms_before + 1) fail($sformatf("%s: %0d arms in all", what, arms - arms_before));
    read_figures(figures);
    ahb_write(ADDR_STATUS, ST_EVENTS);
  endtask

  task automatic accepted_sweep(input config_t expected, input string what, output figures_t figures);
    logic [31:0] status;
    int          arms_before;

    arms_before = arms;
    ahb_write(ADDR_CTRL, 32'h1);
    read_status(status);
    if ((status & (ST_CFG_ERR | ST_START_ERR | ST_DONE | ST_ABORT | ST_CORE_RESET)) != 0) begin
      fail($sformatf("%s: STATUS 0x%03h after START, expected it accepted", what, status));
    end
    finish_sweep(arms_before, expected, what, figures);
  endtask

  // Both resets for longer than the minimum, then a sweep, to start again
  // from a known state
  task automatic full_reset();
    logic [31:0] status;
    figures_t    figures;
    res_tready = 1'b1;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    #(2.0 * RESET_NS);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    wait (hrst === 1'b0);
    wait_status(ST_CORE_RESET, 32'h0, 20, "release", status);
    ahb_write(ADDR_STATUS, ST_EVENTS);
    write_config(BEFORE_CFG);
    accepted_sweep(BEFORE_CFG, "recovery sweep", figures);
  endtask

  // STATUS reads in every hclk cycle, pipelined, through a core reset alone,
  // and a START whose data phase is the first cycle in which CORE_RESET reads
  // 0. The address phase goes out in the cycle in which the release has
  // reached the first flop of the status synchronizer. Returns the last
  // STATUS read before the START.
  task automatic poll_core_reset(output logic [31:0] last_status, output bit late);
    bit          read_pending;
    bit          seen_reset;
    bit          start_now;
    logic [31:0] status;

    read_pending = 1'b0;
    seen_reset   = 1'b0;
    start_now    = 1'b0;
    late         = 1'b0;
    last_status  = 32'h0;
    while (!start_now) begin
      @(negedge hclk);
      if (seen_reset && u_ctrl.u_ahb_regs.core_reset_sync !== 1'b1) late = 1'b1;
      start_now  = seen_reset && u_ctrl.u_ahb_regs.core_reset_sync === 1'b1 &&
                   u_ctrl.u_ahb_regs.u_status_sync.first_stage[2] === 1'b0;
      ahb_htrans = 2'b10;
      ahb_hwrite = start_now;
      ahb_haddr  = start_now ? ADDR_CTRL : ADDR_STATUS;
      ahb_hwdata = 32'h0;
      do @(bus); while (bus.ahb_hready !== 1'b1);
      if (read_pending) begin
        status      = bus.ahb_hrdata;
        last_status = status;
        if ((status & ST_CORE_RESET) != 0) seen_reset = 1'b1;
      end
      read_pending = 1'b1;
      if (late) break;
    end
    @(negedge hclk);
    if (u_ctrl.u_ahb_regs.core_reset_sync !== 1'b0) late = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1;
    do @(bus); while (bus.ahb_hready !== 1'b1);
  endtask

  // A STATUS read whose address phase is taken at the rise of hresetn, while
  // the reset synchronizer still holds the block, so that it ends at the
  // first edge after the release, and a START whose address phase is the
  // first cycle after the release. Returns the STATUS read and whether
  // CORE_RESET was 1 when the START was written.
  task automatic poll_ahb_reset(output logic [31:0] status, output bit core_reset_seen);
    wait (hresetn === 1'b1);
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr  = ADDR_STATUS;
    @(bus);
    if (bus.ahb_hready !== 1'b1 || hrst !== 1'b1) fail("the STATUS address phase was not taken before the release");
    do begin
      @(negedge hclk);
      ahb_hwdata = 32'h0;
      if (hrst === 1'b0) begin
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr  = ADDR_CTRL;
      end
      else begin
        ahb_htrans = 2'b00;
      end
      @(bus);
    end while (bus.ahb_hready !== 1'b1);
    status = bus.ahb_hrdata;
    if (ahb_htrans !== 2'b10) fail("the START address phase was not taken in the first cycle after the release");
    @(negedge hclk);
    core_reset_seen = u_ctrl.u_ahb_regs.core_reset_sync === 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1;
    do @(bus); while (bus.ahb_hready !== 1'b1);
  endtask

  // ===========================================================================
  // Calibration
  // ===========================================================================

  // Edges from the arm to A and to the DONE request, and the figures of the
  // two sweeps, from runs without a reset
  longint   beat_offset;
  longint   request_offset;
  figures_t before_figures;
  figures_t case_figures;

  task automatic calibrate();
    figures_t figures;
    write_config(BEFORE_CFG);
    accepted_sweep(BEFORE_CFG, "sweep before", before_figures);
    write_config(CASE_CFG);
    accepted_sweep(CASE_CFG, "sweep of the case", case_figures);
    beat_offset    = beat_edge - arm_edge[arms - 1];
    request_offset = request_edge - arm_edge[arms - 1];
    if (request_offset != beat_offset + 2) begin
      fail($sformatf("DONE request at A + %0d, expected A + 2", request_offset - beat_offset));
    end
    if (case_figures.detections != 2 || before_figures.detections != 1 || case_figures.sweep == before_figures.sweep) begin
      fail($sformatf("figures %s and %s do not tell the sweeps apart", figures_text(before_figures), figures_text(case_figures)));
    end
    write_config(BEFORE_CFG);
    accepted_sweep(BEFORE_CFG, "sweep before, again", figures);
    check_figures(figures, before_figures, "sweep before, again");
    $display("clk period %0.4f ns, A at arm + %0d, DONE request at A + 2, figures %s before and %s of the case",
             clk_period, beat_offset, figures_text(before_figures), figures_text(case_figures));
  endtask

  // ===========================================================================
  // One case
  // ===========================================================================

  int cases = 0;
  int cases_failed = 0;

  // The reset falls at the falling clk edge after edge A + offset, or, with
  // beside set to -1 or +1, EDGE_SPACING before or after the hclk edge that
  // first captures the DONE request
  task automatic run_case(input int variant, input int offset, input int beside);
    string       prefix;
    string       outcome;
    logic [31:0] status;
    logic [31:0] expected_status;
    figures_t    figures;
    figures_t    expected_figures;
    bit          late;
    bit          core_reset_seen;
    bit          may_abort;
    bit          may_done;
    int          arms_before;
    longint      case_arm;
    realtime     fall_time;
    realtime     a2_time;
    realtime     capture_time;
    realtime     free_from;
    realtime     free_to;
    realtime     next_hclk;

    prefix = (variant == CORE) ? "core" : (variant == AHB) ? "ahb" : "both";
    if (beside != 0) case_name = $sformatf("%s_hclk_capture_%s", prefix, (beside < 0) ? "before" : "after");
    else case_name = $sformatf("%s_a%s%0d", prefix, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
    case_errors = 0;

    // Sweep before, so that the previous figures are known
    write_config(BEFORE_CFG);
    accepted_sweep(BEFORE_CFG, "sweep before", figures);
    check_figures(figures, before_figures, "sweep before");

    // Sweep of the case, with edge A moved by the extra occasion cycles
    occasion_extra = (cases + 1) % PHASE_STEPS;
    write_config(CASE_CFG);
    arms_before = arms;
    ahb_write(ADDR_CTRL, 32'h1);
    while (arms == arms_before) @(negedge clk);
    case_arm = arm_edge[arms - 1] + occasion_extra;

    // Reset at its position. The hclk edge beside which it falls is found
    // half a clk cycle ahead of edge A + 2.
    if (beside == 0) begin
      while (clk_edges < case_arm + beat_offset + offset) @(negedge clk);
      if (clk_edges != case_arm + beat_offset + offset) fail("the reset position was passed");
    end
    else begin
      while (clk_edges < case_arm + request_offset - 1) @(negedge clk);
      a2_time   = clk_edge_time + 2.0 * clk_half;
      next_hclk = hclk_edge_time;
      while (next_hclk <= a2_time) next_hclk = next_hclk + HCLK_PERIOD;
      #(next_hclk + beside * EDGE_SPACING - $realtime);
    end
    fall_time = $realtime;
    if (variant != AHB) rst_n = 1'b0;
    if (variant != CORE) hresetn = 1'b0;
    fork
      begin
        #(RESET_NS);
        rst_n   = 1'b1;
        hresetn = 1'b1;
      end
    join_none

    // Time of edge A + 2 and the window of the hclk edge that first captures
    // the request
    while (clk_edges < case_arm + request_offset) @(negedge clk);
    a2_time   = clk_edge_time - (clk_edges - (case_arm + request_offset)) * 2.0 * clk_half;
    next_hclk = hclk_edge_time;
    while (next_hclk <= a2_time - FLOP_WINDOW) next_hclk = next_hclk + HCLK_PERIOD;
    while (next_hclk - HCLK_PERIOD > a2_time - FLOP_WINDOW) next_hclk = next_hclk - HCLK_PERIOD;
    capture_time = next_hclk;
    free_from    = capture_time - FLOP_WINDOW;
    free_to      = (capture_time - a2_time <= FLOP_WINDOW) ? capture_time + HCLK_PERIOD + FLOP_WINDOW
                                                            : capture_time + FLOP_WINDOW;

    // Outcome that section 6.3 allows
    may_abort = fall_time < free_to;
    may_done  = fall_time > free_from;
    if (variant == CORE && beside < 0 && may_done) fail("the fall before the capture edge is inside its window");
    if (variant == CORE && beside > 0 && may_abort) fail("the fall after the capture edge is inside its window");

    if (variant == CORE) begin
      poll_core_reset(status, late);
      if (late) fail("the START was not written in the first cycle in which CORE_RESET reads 0");
      if ((status & ST_ALL) == (ST_CORE_RESET | ST_ABORT)) outcome = "abort";
      else if ((status & ST_ALL) == (ST_CORE_RESET | ST_DONE)) outcome = "done";
      else outcome = $sformatf("STATUS_0x%03h", status);
      if (outcome == "abort" && !may_abort) fail("ABORT alone, expected DONE alone after the capture edge");
      if (outcome == "done" && !may_done) fail("DONE alone, expected ABORT alone before the capture edge");
      if (outcome != "abort" && outcome != "done") begin
        fail($sformatf("STATUS 0x%03h before the release, expected CORE_RESET with ABORT or DONE alone", status));
      end
      expected_figures = (outcome == "done") ? case_figures : before_figures;
      expected_status  = 32'h0;
    end
    else begin
      poll_ahb_reset(status, core_reset_seen);
      outcome = "cleared";
      if ((status & ~ST_CORE_RESET & ST_ALL) != 32'h0) begin
        fail($sformatf("STATUS 0x%03h at the release, expected the reset values", status));
      end
      if (variant == AHB && (status & ST_CORE_RESET) != 0) fail("CORE_RESET after an AHB reset alone");
      expected_figures = '{correlation: 32'd0, sweep: 32'd0, detections: 32'd0};
      expected_status  = core_reset_seen ? ST_START_ERR : 32'h0;
    end

    // START in the first cycle after the reset: accepted, and DONE and ABORT
    // cleared
    arms_before = arms;
    read_status(status);
    if ((status & ~(ST_BUSY | ST_ARMED) & ST_ALL) != expected_status) begin
      fail($sformatf("STATUS 0x%03h after the START, expected 0x%03h besides BUSY and ARMED", status, expected_status));
    end

    // The figures of the reset's outcome hold until the next DONE
    read_figures(figures);
    check_figures(figures, expected_figures, "figures after the reset");
    read_status(status);
    if ((status & (ST_DONE | ST_ABORT)) != 0) fail($sformatf("STATUS 0x%03h before the next sweep ends", status));

    if (expected_status == 32'h0) begin
      finish_sweep(arms_before, (variant == CORE) ? CASE_CFG : RESET_CFG, "START after the reset", figures);
      check_figures(figures, (variant == CORE) ? case_figures : before_figures, "sweep of the START after the reset");
    end
    else begin
      ahb_write(ADDR_STATUS, ST_EVENTS);
      write_config(BEFORE_CFG);
      accepted_sweep(BEFORE_CFG, "START after CORE_RESET reads 0", figures);
    end

    occasion_extra = 0;
    cases++;
    if (case_errors > 0) begin
      cases_failed++;
      full_reset();
    end
    $display("%s: reset %0.3f ns after edge A + 2, capture edge %0.3f ns after it, %s", case_name,
             fall_time - a2_time, capture_time - a2_time, outcome);
    $display("CASE %s reset_done %s", case_name, (case_errors == 0) ? "PASS" : "FAIL");
    case_name = "";
  endtask

  // ===========================================================================
  // Test body
  // ===========================================================================

  initial begin
    repeat (3) @(posedge hclk);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    wait (hrst === 1'b0);
    case_name = "setup";
    begin
      logic [31:0] status;
      wait_status(ST_CORE_RESET, 32'h0, 20, "release", status);
    end
    calibrate();
    case_name = "";

    for (int variant = CORE; variant <= BOTH; variant++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        run_case(variant, offset, 0);
      end
      run_case(variant, 0, -1);
      run_case(variant, 0, 1);
    end

    $display("SUMMARY %0d cases, %0d failed, %0d errors", cases, cases_failed, errors);
    if (errors == 0) begin
      $display("PASS prach_reset_done_tb");
      $finish;
    end
    else begin
      $fatal(1, "FAIL prach_reset_done_tb: %0d errors", errors);
    end
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL prach_reset_done_tb: watchdog");
  end

endmodule
