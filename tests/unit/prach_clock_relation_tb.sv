// =============================================================================
// prach_clock_relation_tb.sv : START after an AHB reset against hclk period
// =============================================================================

`timescale 1ns / 1ps

module prach_clock_relation_tb;

  import prach_pkg::*;

  // Register addresses
  localparam logic [11:0] ADDR_CTRL   = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_REPS   = 12'h010;
  localparam logic [11:0] ADDR_ROOTS  = 12'h014;
  localparam logic [11:0] ADDR_ZONE   = 12'h018;
  localparam logic [11:0] ADDR_SCALE  = 12'h01C;
  localparam logic [11:0] ADDR_THRESH = 12'h020;
  localparam logic [11:0] ADDR_TAG    = 12'h024;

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

  // Configurations after reset, of the START that the AHB reset discards,
  // and of the sweeps between cases
  localparam config_t RESET_CFG = '{reps: 4'd1, root_first: 8'd1, root_count: 8'd1, ncs: 8'd0,
                                    shift: 5'd0, factor: 16'h0A00, tag: 4'd0};
  localparam config_t HELD_CFG  = '{reps: 4'd7, root_first: 8'd100, root_count: 8'd1, ncs: 8'd13,
                                    shift: 5'd9, factor: 16'h1234, tag: 4'd11};
  localparam config_t LATER_CFG = '{reps: 4'd3, root_first: 8'd20, root_count: 8'd1, ncs: 8'd23,
                                    shift: 5'd4, factor: 16'h0800, tag: 4'd6};

  // hclk period of the specification, and the reset length in its periods
  localparam real SPEC_HCLK_PERIOD = 4.0;
  localparam int  RESET_PERIODS    = 5;

  // hclk period below the relation, in ns under the clk period
  localparam real BEYOND_MARGIN = 0.1;

  // Phases of the hclk edge that releases the AHB reset, in ns after a clk
  // edge, and the clk cycles in which a capture or an arm must be seen
  localparam int  PHASES       = 8;
  localparam real STUCK_PHASE  = 0.05;
  localparam int  ARM_TIMEOUT  = 400;
  localparam int  STUCK_CYCLES = 2000;

  // States of the start crossing in the core
  localparam logic [2:0] CROSSING_IDLE    = 3'd0;
  localparam logic [2:0] CROSSING_DISCARD = 3'd4;

  // Stub sweep
  localparam int OCCASION_CYCLES = 40;
  localparam int LANE_CYCLES     = 20;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  // Half periods are rounded to the time precision, and every phase is taken
  // from the rounded values, because the clocks would drift apart otherwise.
  real  clk_period = 0.9042;
  real  clk_half;
  real  hclk_period = SPEC_HCLK_PERIOD;
  real  hclk_half;
  real  hclk_stretch = 0.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst;
  logic hrst;

  function automatic real round_ps(input real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9042;
    clk_half = round_ps(clk_period / 2.0);
    forever #(clk_half) clk = ~clk;
  end

  // A stretch lengthens one low phase, so that the next edges move against clk
  initial begin
    hclk_half = round_ps(hclk_period / 2.0);
    #1.337;
    forever begin
      #(hclk_half) hclk = 1'b1;
      #(hclk_half) hclk = 1'b0;
      if (hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
      hclk_half = round_ps(hclk_period / 2.0);
    end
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
    .result_valid  (1'b0),
    .result_data   (64'd0),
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
      lane_timer    = 0;
      search_timer  = 0;
    end
    else begin
      occasion_done <= 1'b0;
      lane_done     <= 1'b0;
      pdp_ready     <= 1'b0;
      peak_done     <= 1'b0;

      if (arm) begin
        armed          <= 1'b1;
        occasion_timer = OCCASION_CYCLES;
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
        if (search_timer == 0) peak_done <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================

  realtime clk_edge_time = 0.0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
  end

  // Phase of each release of the AHB reset after the last clk edge
  realtime release_time = 0.0;
  real     release_offset = 0.0;
  int      release_count = 0;

  always @(negedge hrst) begin
    release_time   = $realtime;
    release_offset = $realtime - clk_edge_time;
    release_count++;
  end

  // Arms with their configuration, and acknowledges with the arms seen when
  // each rose
  int      arms = 0;
  config_t arm_cfg[$];
  int      acknowledges = 0;
  int      acknowledge_arms[$];
  logic    acknowledge_last = 1'b0;

  always @(posedge stub_clk) begin
    if (arm === 1'b1) begin
      arm_cfg.push_back(cfg);
      arms++;
    end
  end

  always @(negedge clk) begin
    if (u_ctrl.start_acknowledge === 1'b1 && acknowledge_last !== 1'b1) begin
      acknowledges++;
      acknowledge_arms.push_back(arms);
    end
    acknowledge_last = u_ctrl.start_acknowledge;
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

  task automatic address_phase(input logic write, input logic [11:0] address);
    @(negedge hclk);
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    do @(bus); while (bus.ahb_hready !== 1'b1);
  endtask

  task automatic data_phase(input logic write, input logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;
    do @(bus); while (bus.ahb_hready !== 1'b1);
    read_data = bus.ahb_hrdata;
    if (bus.ahb_hresp !== 1'b0) fail("hresp is not OKAY");
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    address_phase(1'b1, address);
    data_phase(1'b1, data, unused);
  endtask

  task automatic read_status(output logic [31:0] status);
    address_phase(1'b0, ADDR_STATUS);
    data_phase(1'b0, 32'h0, status);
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

  // ===========================================================================
  // Sequences
  // ===========================================================================

  // Waits for the next arm, and checks that it carries the configuration and
  // ends in DONE alone with the flight ended on its own acknowledge
  task automatic armed_sweep(input int arms_before, input int acknowledges_before, input config_t expected,
                             input string what);
    logic [31:0] status;
    int          waited;

    waited = 0;
    while (arms == arms_before && waited < ARM_TIMEOUT) begin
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
    if (status[6]) fail($sformatf("%s: STATUS 0x%03h, DONE with ABORT", what, status));
    wait_status(ST_BUSY, 32'h0, 4, {what, ", BUSY after DONE"}, status);
    if (acknowledges != acknowledges_before + 1) begin
      fail($sformatf("%s: %0d acknowledges for one START", what, acknowledges - acknowledges_before));
    end
    else if (acknowledge_arms[acknowledges - 1] != arms_before + 1) begin
      fail($sformatf("%s: the flight ended on the acknowledge of another arm", what));
    end
    if (arms != arms_before + 1) fail($sformatf("%s: %0d arms in all", what, arms - arms_before));
    ahb_write(ADDR_STATUS, ST_EVENTS);
  endtask

  task automatic accepted_sweep(input config_t expected, input string what);
    logic [31:0] status;
    int          arms_before;
    int          acknowledges_before;

    arms_before         = arms;
    acknowledges_before = acknowledges;
    ahb_write(ADDR_CTRL, 32'h1);
    read_status(status);
    if ((status & (ST_CFG_ERR | ST_START_ERR | ST_DONE | ST_ABORT | ST_CORE_RESET)) != 0) begin
      fail($sformatf("%s: STATUS 0x%03h after START, expected it accepted", what, status));
    end
    armed_sweep(arms_before, acknowledges_before, expected, what);
  endtask

  // Both resets at the given hclk period, then a sweep, so that each case
  // starts from a known state with cfg off the held configuration
  task automatic full_reset(input real period);
    logic [31:0] status;
    res_tready = 1'b1;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    hclk_period = period;
    #(RESET_PERIODS * 2.0 * SPEC_HCLK_PERIOD);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    wait (hrst === 1'b0);
    wait_status(ST_CORE_RESET, 32'h0, 20, "release", status);
    ahb_write(ADDR_STATUS, ST_EVENTS);
    write_config(LATER_CFG);
    accepted_sweep(LATER_CFG, "recovery sweep");
  endtask

  // A START of HELD_CFG that waits for its arm behind res_tready, an AHB reset
  // of the minimum length that discards it, and a START whose address phase
  // is taken while the reset synchronizer still holds the block, so that it
  // is written at the first hclk edge after the release. The release edge is
  // placed "phase" ns after a clk edge. Returns 1 if the START at the release
  // was captured and armed.
  task automatic start_after_reset(input real phase, output bit captured, output logic [31:0] status);
    logic [31:0] unused;
    int          arms_before;
    int          acknowledges_before;
    int          waited;
    real         release_edge;
    real         release_phase;

    @(negedge clk);
    res_tready = 1'b0;
    release_count = 0;
    write_config(HELD_CFG);
    ahb_write(ADDR_CTRL, 32'h1);
    waited = 0;
    while (cfg !== HELD_CFG && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (cfg !== HELD_CFG) fail($sformatf("no capture of the held START, cfg %h", cfg));

    // Minimum AHB reset, released at an hclk falling edge. The synchronizer
    // drops hrst at the second rising edge after it, which the stretch moves
    // to the phase asked for.
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (RESET_PERIODS) @(negedge hclk);
    res_tready    = 1'b1;
    hresetn       = 1'b1;
    release_edge  = $realtime + 3.0 * hclk_half;
    release_phase = release_edge - clk_edge_time;
    release_phase = release_phase - $floor(release_phase / (2.0 * clk_half)) * 2.0 * clk_half;
    hclk_stretch  = round_ps(phase - release_phase);
    if (hclk_stretch < 0.0) hclk_stretch = hclk_stretch + 2.0 * clk_half;

    // START address phase at the rising edge before the release, so that its
    // data phase waits with ahb_hreadyout low and the write is made at the
    // first edge after the release
    arms_before         = arms;
    acknowledges_before = acknowledges;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = ADDR_CTRL;
    data_phase(1'b1, 32'h1, unused);
    if (release_count != 1) fail($sformatf("%0d releases before the START was written", release_count));
    if ($realtime - release_time > 2.0 * hclk_half + 0.001) fail("the START was not written at the first edge after the release");
    read_status(status);
    if ((status & (ST_CFG_ERR | ST_START_ERR | ST_DONE | ST_ABORT | ST_CORE_RESET)) != 0) begin
      fail($sformatf("STATUS 0x%03h after the START at the release, expected it accepted", status));
    end

    // Captured and armed with the registers after reset, or never armed
    waited = 0;
    while (arms == arms_before && waited < ARM_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    captured = arms != arms_before;
    $display("%s: release %0.3f ns after a clk edge, START %s", case_name, release_offset,
             captured ? "captured" : "not captured");
    if (captured) armed_sweep(arms_before, acknowledges_before, RESET_CFG, "START at the release");
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  int cases = 0;
  int cases_failed = 0;

  task automatic begin_case(input string name, input real period);
    case_name   = name;
    case_errors = 0;
    full_reset(period);
  endtask

  task automatic end_case();
    cases++;
    if (case_errors > 0) cases_failed++;
    $display("CASE %s relation %s", case_name, (case_errors == 0) ? "PASS" : "FAIL");
    case_name = "";
  endtask

  // Every phase of the release against clk gives a capture
  task automatic captured_case(input string name, input real period);
    logic [31:0] status;
    bit          captured;

    begin_case(name, period);
    $display("%s: hclk period %0.4f ns", name, period);
    for (int index = 0; index < PHASES; index++) begin
      start_after_reset((index + 0.5) * 2.0 * clk_half / PHASES, captured, status);
      if (!captured) fail($sformatf("phase %0d of %0d: the START at the release was not captured", index, PHASES));
      ahb_write(ADDR_STATUS, ST_EVENTS);
    end
    end_case();
  endtask

  // Below the limit the outcome depends on the phase. A clk edge between the
  // release and the write lets the discard state end first, and the START is
  // captured. The release just after a clk edge leaves no such edge, and the
  // START's request reaches the discard state ahead of the flag's fall. That
  // START is accepted but never captured and stays in flight: BUSY and ARMED
  // stay 0, DONE never comes, and every later START is refused. Only a reset
  // ends the flight, and a core reset ends it with ABORT.
  task automatic stuck_case(input string name, input real period);
    logic [31:0] status;
    bit          captured;
    int          arms_before;

    begin_case(name, period);
    $display("%s: hclk period %0.4f ns", name, period);
    start_after_reset(clk_half, captured, status);
    if (!captured) fail("the START at the release was not captured with a clk edge before its write");
    ahb_write(ADDR_STATUS, ST_EVENTS);

    arms_before = arms;
    start_after_reset(STUCK_PHASE, captured, status);
    if (captured) fail("the START at the release was captured, expected it held in the discard state");

    if (!captured) begin
      repeat (STUCK_CYCLES) @(negedge clk);
      read_status(status);
      if ((status & ST_ALL) != 32'h0) fail($sformatf("STATUS 0x%03h while the START is held, expected 0", status));
      if (u_ctrl.start_request !== 1'b1) fail("the START at the release is no longer in flight");
      if (arms != arms_before) fail($sformatf("%0d arms while the START is held", arms - arms_before));

      ahb_write(ADDR_CTRL, 32'h1);
      read_status(status);
      if ((status & ST_ALL) != ST_START_ERR) fail($sformatf("STATUS 0x%03h after a later START, expected START_ERR alone", status));
      ahb_write(ADDR_STATUS, ST_EVENTS);

      // A core reset of the minimum length abandons the flight with ABORT
      rst_n = 1'b0;
      #(RESET_PERIODS * hclk_period);
      rst_n = 1'b1;
      wait_status(ST_CORE_RESET, 32'h0, 40, "core reset after the held START", status);
      if ((status & ST_ALL) != ST_ABORT) fail($sformatf("STATUS 0x%03h after the core reset, expected ABORT alone", status));
      if (arms != arms_before) fail($sformatf("%0d arms before the START after the core reset", arms - arms_before));
      write_config(LATER_CFG);
      accepted_sweep(LATER_CFG, "START after the core reset");
    end
    end_case();
  endtask

  // A START held in the discard state as in stuck_case, then ended by a core
  // reset, an AHB reset or both, each of the minimum length at the same hclk
  // period. hclk then returns to the specified period for a START that must
  // arm with its own configuration and end in DONE alone.
  typedef enum {RESET_CORE, RESET_AHB, RESET_BOTH} reset_kind_t;

  task automatic hung_case(input string name, input real period, input reset_kind_t kind);
    logic [31:0] status;
    logic [31:0] expected;
    bit          captured;
    int          arms_before;

    begin_case(name, period);
    $display("%s: hclk period %0.4f ns, %s", name, period, kind.name());
    arms_before = arms;
    start_after_reset(STUCK_PHASE, captured, status);
    if (captured) fail("the START at the release was captured, expected it held in the discard state");

    if (!captured) begin
      repeat (STUCK_CYCLES) @(negedge clk);
      read_status(status);
      if ((status & ST_ALL) != 32'h0) fail($sformatf("STATUS 0x%03h while the START is held, expected 0", status));
      if (u_ctrl.start_request !== 1'b1) fail("the START at the release is no longer in flight");
      if (u_ctrl.u_config_cdc.state !== CROSSING_DISCARD) fail("the crossing is not in its discard state");

      ahb_write(ADDR_CTRL, 32'h1);
      read_status(status);
      if ((status & ST_ALL) != ST_START_ERR) fail($sformatf("STATUS 0x%03h after a later START, expected START_ERR alone", status));
      ahb_write(ADDR_STATUS, ST_EVENTS);

      // Reset under test, minimum length
      @(negedge hclk);
      if (kind != RESET_AHB) rst_n = 1'b0;
      if (kind != RESET_CORE) hresetn = 1'b0;
      repeat (RESET_PERIODS) @(negedge hclk);
      rst_n   = 1'b1;
      hresetn = 1'b1;
      wait (hrst === 1'b0);

      // Core reset alone sets ABORT, and an AHB reset clears every bit.
      // CORE_RESET can still read 1 at the first read after a release.
      expected = (kind == RESET_CORE) ? ST_ABORT : 32'h0;
      read_status(status);
      $display("%s: STATUS 0x%03h at the first read after the release", name, status);
      if ((status & ST_ALL & ~ST_CORE_RESET) != expected) begin
        fail($sformatf("STATUS 0x%03h at the first read after the release, expected 0x%03h", status, expected));
      end
      wait_status(ST_CORE_RESET, 32'h0, 40, "release after the held START", status);
      if ((status & ST_ALL) != expected) fail($sformatf("STATUS 0x%03h after the reset, expected 0x%03h", status, expected));
      repeat (ARM_TIMEOUT) @(negedge clk);
      read_status(status);
      if ((status & ST_ALL) != expected) fail($sformatf("STATUS 0x%03h later, expected 0x%03h", status, expected));
      if (u_ctrl.start_request !== 1'b0) fail("the held START is still in flight after the reset");
      if (u_ctrl.u_config_cdc.state !== CROSSING_IDLE) fail("the crossing is not idle after the reset");
      if (arms != arms_before) fail($sformatf("%0d arms from the held START", arms - arms_before));
      $display("%s: STATUS 0x%03h after the reset, start_request %b", name, status, u_ctrl.start_request);

      // Next START within the relation
      hclk_period = SPEC_HCLK_PERIOD;
      repeat (2) @(negedge hclk);
      write_config(LATER_CFG);
      accepted_sweep(LATER_CFG, "START after the reset");
    end
    end_case();
  endtask

  // ===========================================================================
  // Test body
  // ===========================================================================

  real beyond_period;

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
    write_config(LATER_CFG);
    accepted_sweep(LATER_CFG, "sweep without a reset");
    case_name = "";

    beyond_period = clk_period - BEYOND_MARGIN;
    $display("clk period %0.4f ns, hclk limit %0.4f ns, beyond it %0.4f ns", clk_period, clk_period, beyond_period);

    captured_case("relation_hclk_spec", SPEC_HCLK_PERIOD);
    captured_case("relation_hclk_three_clk", 3.0 * clk_period - BEYOND_MARGIN);
    captured_case("relation_hclk_above_clk", clk_period + BEYOND_MARGIN);
    stuck_case("relation_hclk_below_clk", beyond_period);
    hung_case("relation_hung_core_reset", beyond_period, RESET_CORE);
    hung_case("relation_hung_ahb_reset", beyond_period, RESET_AHB);
    hung_case("relation_hung_both_resets", beyond_period, RESET_BOTH);

    $display("SUMMARY %0d cases, %0d failed, %0d errors", cases, cases_failed, errors);
    if (errors == 0) begin
      $display("PASS prach_clock_relation_tb");
      $finish;
    end
    else begin
      $fatal(1, "FAIL prach_clock_relation_tb: %0d errors", errors);
    end
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL prach_clock_relation_tb: watchdog");
  end

endmodule
