// =============================================================================
// prach_start_capture_tb.sv : unit testbench of the start capture under resets
// =============================================================================

`timescale 1ns / 1ps

module prach_start_capture_tb;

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

  // Configurations: after reset, of the START held by the stall, and of the
  // START that follows a sweep which went on through the AHB reset
  localparam config_t RESET_CFG = '{reps: 4'd1, root_first: 8'd1, root_count: 8'd1, ncs: 8'd0,
                                    shift: 5'd0, factor: 16'h0A00, tag: 4'd0};
  localparam config_t HELD_CFG  = '{reps: 4'd7, root_first: 8'd100, root_count: 8'd1, ncs: 8'd13,
                                    shift: 5'd9, factor: 16'h1234, tag: 4'd11};
  localparam config_t LATER_CFG = '{reps: 4'd3, root_first: 8'd20, root_count: 8'd1, ncs: 8'd23,
                                    shift: 5'd4, factor: 16'h0800, tag: 4'd6};

  // Case timing in clk edges from the capture C. res_tready is sampled high
  // at C + STALL_EDGES, so the sequencer takes the arm at edge E, two edges
  // later. The AHB in-reset flag reaches the capture three edges after the
  // clk cycle in which hresetn falls.
  localparam int STALL_EDGES  = 10;
  localparam int ARM_EDGE     = STALL_EDGES + 2;
  localparam int WINDOW_EDGES = 4;
  localparam int FLAG_EDGES   = 3;
  localparam int PAST_ARM     = 3;

  // Minimum reset length, 5 hclk periods
  localparam real RESET_NS    = 20.0;
  localparam real HCLK_PERIOD = 4.0;

  // Stub sweep, long enough to run well past the release
  localparam int OCCASION_CYCLES = 200;
  localparam int LANE_CYCLES     = 20;

  localparam int ALONE = 0;
  localparam int BOTH  = 1;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  clk_period = 0.9042;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst;
  logic hrst;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9042;
    forever #(clk_period / 2.0) clk = ~clk;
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

  // The only slave, so ahb_hready comes from the block and is forced high
  // while hresetn is low. No transfer is under way at any reset.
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

  // Ingest, lanes, combiner and peak search as one region with its own stall
  // register and clock gate, and no results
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

  longint clk_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  // Each arm is seen once, at the next edge of the stalled region, which is
  // the edge after the one that took it. The acknowledge that ends a flight
  // is kept with the number of arms seen when it rose.
  bit      arm_pending = 1'b0;
  config_t arm_pending_cfg;
  int      arms = 0;
  longint  arm_edge[$];
  config_t arm_cfg[$];
  int      acknowledges = 0;
  int      acknowledge_arms[$];
  logic    acknowledge_last = 1'b0;

  always @(posedge stub_clk) begin
    if (arm === 1'b1) begin
      arm_pending     = 1'b1;
      arm_pending_cfg = cfg;
    end
  end

  always @(negedge clk) begin
    if (arm_pending) begin
      arm_edge.push_back(clk_edges);
      arm_cfg.push_back(arm_pending_cfg);
      arms++;
      arm_pending = 1'b0;
    end
    if (u_ctrl.start_acknowledge === 1'b1 && acknowledge_last !== 1'b1) begin
      acknowledges++;
      acknowledge_arms.push_back(arms);
    end
    acknowledge_last = u_ctrl.start_acknowledge;
  end

  // cfg is held data from hclk, so it may load only at the capture, where
  // the start request has come through its two synchronizer flops. The held
  // register and the request change on one hclk edge, so the held register
  // must read the same at the two falling clk edges before a change of cfg.
  config_t cfg_last;
  config_t held_last [2];
  int      cfg_loads = 0;
  int      early_loads = 0;

  always @(negedge clk) begin
    if (cfg !== cfg_last) begin
      cfg_loads++;
      if (cfg !== u_ctrl.held_config) begin
        early_loads++;
        fail($sformatf("cfg loaded %h, the held register holds %h", cfg, u_ctrl.held_config));
      end
      else if (held_last[0] !== cfg || held_last[1] !== cfg) begin
        early_loads++;
        fail($sformatf("cfg loaded %h within two clk edges of the held register's change", cfg));
      end
    end
    cfg_last     = cfg;
    held_last[1] = held_last[0];
    held_last[0] = u_ctrl.held_config;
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

  // Polls until every bit of the mask has the value, and returns the last read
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

  // A START of the current registers that must be accepted, armed with the
  // given configuration, end its flight on its own acknowledge and end in
  // DONE alone
  task automatic accepted_sweep(input config_t expected, input string what);
    logic [31:0] status;
    int          arms_before;
    int          acknowledges_before;
    int          waited;

    arms_before         = arms;
    acknowledges_before = acknowledges;
    ahb_write(ADDR_CTRL, 32'h1);
    read_status(status);
    if ((status & (ST_CFG_ERR | ST_START_ERR | ST_DONE | ST_ABORT | ST_CORE_RESET)) != 0) begin
      fail($sformatf("%s: STATUS 0x%03h after START, expected it accepted", what, status));
    end
    waited = 0;
    while (arms == arms_before && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (arms != arms_before + 1) begin
      fail($sformatf("%s: %0d arms after START", what, arms - arms_before));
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

  // Both resets for longer than the minimum, then a sweep, to start again
  // from a known state. cfg has no reset, so the sweep also moves it off the
  // held configuration, whose load marks the next capture.
  task automatic full_reset();
    logic [31:0] status;
    res_tready = 1'b1;
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    #(2.0 * RESET_NS);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    wait (hrst === 1'b0);
    wait_status(ST_CORE_RESET, 32'h0, 20, "release", status);
    ahb_write(ADDR_STATUS, ST_EVENTS);
    write_config(LATER_CFG);
    accepted_sweep(LATER_CFG, "recovery sweep");
  endtask

  // ===========================================================================
  // One case
  // ===========================================================================

  int cases = 0;
  int cases_failed = 0;

  // hresetn falls at the falling clk edge of clk cycle "offset" after the
  // capture (between edges C + offset and C + offset + 1), or on edge E - 2
  // itself, where the order is free. Together with it rst_n falls for the
  // BOTH variant. A START follows in the first hclk cycle after the release.
  task automatic run_case(input int variant, input int offset, input bit on_edge);
    logic [31:0] status;
    string       class_name;
    string       outcome;
    bit          changed;
    bit          may_discard;
    bit          may_arm;
    bit          fell;
    longint      capture_edge;
    int          arms_before;
    int          arms_at_release;
    int          held_arms;
    int          waited;
    longint      cycle_index;

    if (on_edge) case_name = $sformatf("%s_edge_e-2", (variant == BOTH) ? "both" : "ahb");
    else case_name = $sformatf("%s_cycle_%02d", (variant == BOTH) ? "both" : "ahb", offset);
    case_errors = 0;

    // Outcomes that the specification allows, and the ones release 1.3 gives.
    // The flag is seen at C + offset + 3, and an arm is taken at E.
    if (variant == BOTH) begin
      may_discard = 1'b1;
      may_arm     = 1'b0;
      changed     = 1'b0;
    end
    else if (on_edge) begin
      may_discard = 1'b1;
      may_arm     = 1'b1;
      changed     = 1'b0;
    end
    else begin
      may_discard = offset + FLAG_EDGES <= ARM_EDGE;
      may_arm     = !may_discard;
      changed     = offset + FLAG_EDGES > WINDOW_EDGES && may_discard;
    end
    class_name = changed ? "changed" : "same";

    // START with the held configuration while res_tready holds the block
    @(negedge clk);
    if (cfg === HELD_CFG) fail("cfg holds the held configuration before its START");
    res_tready = 1'b0;
    write_config(HELD_CFG);
    arms_before = arms;
    ahb_write(ADDR_CTRL, 32'h1);

    // The capture loads cfg, so the first falling edge that shows it is the
    // one after the capture edge C
    waited = 0;
    while (cfg !== HELD_CFG && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    capture_edge = clk_edges;
    if (cfg !== HELD_CFG) fail($sformatf("no capture of the START, cfg %h", cfg));

    // End of the stall and the reset, timed from the falling edge after C
    fell = 1'b0;
    while (!fell) begin
      cycle_index = clk_edges - capture_edge;
      if (cycle_index == STALL_EDGES - 1) res_tready = 1'b1;
      if (on_edge && cycle_index == ARM_EDGE - 3) @(posedge clk);
      if (on_edge ? cycle_index >= ARM_EDGE - 3 : cycle_index >= offset) begin
        hresetn = 1'b0;
        if (variant == BOTH) rst_n = 1'b0;
        fell = 1'b1;
      end
      else begin
        @(negedge clk);
      end
    end
    fork
      begin
        #(RESET_NS);
        hresetn = 1'b1;
        rst_n   = 1'b1;
      end
      begin
        while (clk_edges - capture_edge < STALL_EDGES - 1) @(negedge clk);
        res_tready = 1'b1;
      end
    join

    // START in the first hclk cycle after the release
    wait (hrst === 1'b0);
    arms_at_release = arms;
    ahb_write(ADDR_CTRL, 32'h1);
    read_status(status);

    // Outcome at the release
    if ((status & ST_ALL) == 32'h0) outcome = "discarded";
    else if ((status & ST_ALL) == (ST_BUSY | ST_ARMED | ST_START_ERR)) outcome = "armed";
    else outcome = $sformatf("STATUS_0x%03h", status);
    if (outcome == "discarded" && !may_discard) fail("the capture was discarded, the sweep should have gone on");
    if (outcome == "armed" && !may_arm) fail("the capture was armed, it should have been discarded");
    if (outcome != "discarded" && outcome != "armed") fail($sformatf("STATUS 0x%03h after the START at the release", status));

    // Discarded: nothing armed of the held START, unless the core reset
    // came after edge E and abandoned its sweep, and the START at the
    // release is captured with the registers after reset
    if (outcome == "discarded") begin
      held_arms = (variant == BOTH && !on_edge && offset >= ARM_EDGE) ? 1 : 0;
      if (arms_at_release != arms_before + held_arms) begin
        fail($sformatf("%0d arms of the held START before the release, expected %0d", arms_at_release - arms_before, held_arms));
      end
      else if (held_arms > 0 && arm_cfg[arms_before] !== HELD_CFG) begin
        fail($sformatf("armed with %h before the reset, expected %h", arm_cfg[arms_before], HELD_CFG));
      end
      waited = 0;
      while (arms == arms_at_release && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (arms != arms_at_release + 1) begin
        fail($sformatf("%0d arms after the START at the release", arms - arms_at_release));
      end
      else begin
        if (arm_cfg[arms - 1] !== RESET_CFG) fail($sformatf("the START at the release armed with %h, expected %h", arm_cfg[arms - 1], RESET_CFG));
        wait_status(ST_DONE, ST_DONE, 400, "sweep of the START at the release", status);
        if (status[6]) fail($sformatf("STATUS 0x%03h, DONE with ABORT", status));
        wait_status(ST_BUSY, 32'h0, 4, "BUSY after DONE", status);
        if (acknowledges == 0 || acknowledge_arms[acknowledges - 1] != arms_at_release + 1) begin
          fail("the flight of the START at the release did not end on its own acknowledge");
        end
        if (arms != arms_at_release + 1) fail($sformatf("%0d arms after the START at the release", arms - arms_at_release));
      end
    end

    // Armed: the held START runs at its arm edge with its own configuration,
    // DONE is seen after the release, and the next START is its own
    if (outcome == "armed") begin
      if (arms_at_release != arms_before + 1) begin
        fail($sformatf("%0d arms of the held START", arms_at_release - arms_before));
      end
      else begin
        if (arm_cfg[arms_before] !== HELD_CFG) fail($sformatf("armed with %h, expected %h", arm_cfg[arms_before], HELD_CFG));
        if (arm_edge[arms_before] - capture_edge != ARM_EDGE + 1) begin
          fail($sformatf("arm seen at C + %0d, expected C + %0d", arm_edge[arms_before] - capture_edge, ARM_EDGE + 1));
        end
      end
      wait_status(ST_DONE, ST_DONE, 400, "sweep across the AHB reset", status);
      if (status[6]) fail($sformatf("STATUS 0x%03h, DONE with ABORT", status));
      wait_status(ST_BUSY, 32'h0, 4, "BUSY after DONE", status);
      if (arms != arms_at_release) fail($sformatf("%0d arms after the refused START", arms - arms_at_release));
      ahb_write(ADDR_STATUS, ST_EVENTS);
      write_config(LATER_CFG);
      accepted_sweep(LATER_CFG, "START after the sweep");
    end

    ahb_write(ADDR_STATUS, ST_EVENTS);
    read_status(status);
    if ((status & ST_ALL) != 32'h0) fail($sformatf("STATUS 0x%03h at the end of the case", status));

    cases++;
    if (case_errors > 0) begin
      cases_failed++;
      full_reset();
    end
    $display("%s: %s at the release", case_name, outcome);
    $display("CASE %s %s %s", case_name, class_name, (case_errors == 0) ? "PASS" : "FAIL");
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
    repeat (4) @(posedge hclk);
    case_name = "setup";
    begin
      logic [31:0] status;
      wait_status(ST_CORE_RESET, 32'h0, 20, "release", status);
    end
    write_config(LATER_CFG);
    accepted_sweep(LATER_CFG, "sweep without a reset");
    case_name = "";
    $display("clk period %0.4f ns, capture window %0d edges, arm at C + %0d", clk_period, WINDOW_EDGES, ARM_EDGE);

    for (int variant = ALONE; variant <= BOTH; variant++) begin
      for (int offset = 0; offset <= ARM_EDGE + PAST_ARM; offset++) begin
        run_case(variant, offset, 1'b0);
      end
      run_case(variant, 0, 1'b1);
    end

    $display("cfg loaded %0d times, %0d of them early", cfg_loads, early_loads);
    $display("SUMMARY %0d cases, %0d failed, %0d errors", cases, cases_failed, errors);
    if (errors == 0) begin
      $display("PASS prach_start_capture_tb");
      $finish;
    end
    else begin
      $fatal(1, "FAIL prach_start_capture_tb: %0d errors", errors);
    end
  end

  initial begin
    #1000000;
    $fatal(1, "FAIL prach_start_capture_tb: watchdog");
  end

endmodule
