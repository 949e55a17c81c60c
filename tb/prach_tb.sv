// =============================================================================
// prach_tb.sv : self-checking top-level testbench of the correlator
// =============================================================================

`timescale 1ns / 1ps

module prach_tb;

  import prach_model_pkg::*;
  import prach_tb_pkg::*;

  // Every task and function below is expanded at each of its calls by one of
  // the simulators, so the heavy work (the model, the stimulus and the steps
  // of a sweep) runs in service processes that the tests call by a request
  // count. This keeps the build small.

  // ===========================================================================
  // Clocks, run control and error reporting
  // ===========================================================================

  real         clk_period = 0.9042;
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  longint      cycle = 0;

  string       test_name = "workload";
  int unsigned seed = 1;
  int          errors = 0;
  bit          checks_on = 1'b0;
  longint      watchdog = 100000;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9042;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The odd offset lets the hclk phase drift against clk
  initial begin
    #1.337;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Checks whose outcome release 1.7 changed carry this prefix in their
  // messages, so that a failure on the earlier RTL can be told apart. Those
  // of release 1.4 keep their own prefix, since release 1.6 has that change.
  localparam string CHANGED        = "release 1.7 expectation: ";
  localparam string EARLIER_CHANGE = "release 1.4 expectation: ";

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR: %s", $time, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d check(s) failed in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
      finish_bench();
    end
    if (errors >= 20) finish_bench();
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic [127:0] spec_tdata = '0;
  logic         spec_tvalid = 1'b0;
  logic         spec_tlast = 1'b0;
  logic         spec_tuser = 1'b0;
  logic         spec_tready;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tready = 1'b1;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = HSIZE_WORD;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [15:0]  scan_out;

  // The interconnect has its own reset, so that this block's AHB reset can
  // be pulsed alone while the master and the other slave go on
  logic         bus_resetn = 1'b0;
  logic [15:0]  bus_haddr = '0;
  logic         bus_hready;

  prach dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .spec_tdata    (spec_tdata),
    .spec_tvalid   (spec_tvalid),
    .spec_tlast    (spec_tlast),
    .spec_tuser    (spec_tuser),
    .spec_tready   (spec_tready),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (bus_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Shared state of the tests
  // ===========================================================================

  model_config_t cfg;
  logic [127:0]  occasion[$];
  logic [63:0]   expected[$];
  logic [63:0]   predicted[$];
  int            pre_root[$];
  int            pre_zone[$];
  real           pre_delay[$];
  real           pre_amplitude[$];
  real           noise_sigma = 0.01;
  int            noise_seed = 1;
  int unsigned   test_state = 1;
  int unsigned   ready_state = 1;
  int unsigned   junk_state = 1;

  bit            irq_enable = 1'b0;
  bit            pause_set = 1'b0;

  // ===========================================================================
  // Spectrum stream source
  // ===========================================================================

  // Queue entry: gap before the beat [135:130], tuser [129], tlast [128], data
  logic [135:0]  stream_queue[$];
  longint        stream_accepted = 0;
  longint        stream_last_cycle = 0;
  longint        occasion_target = 0;
  longint        occasion_end_cycle = 0;
  bit            stream_taken = 1'b0;
  bit            stream_forbid = 1'b0;
  int            stream_idle = 0;
  logic [1:0]    ready_history = 2'b11;
  int            first_gap = 0;

  // Inputs change on the falling edge, away from every register of the design
  always @(negedge clk) begin
    if (stream_taken) begin
      stream_taken = 1'b0;
      void'(stream_queue.pop_front());
      spec_tvalid = 1'b0;
    end
    if (spec_tvalid !== 1'b1 && stream_queue.size() > 0) begin
      if (stream_idle < int'(stream_queue[0][135:130])) begin
        stream_idle++;
      end
      else begin
        stream_idle = 0;
        spec_tdata  = stream_queue[0][127:0];
        spec_tlast  = stream_queue[0][128];
        spec_tuser  = stream_queue[0][129];
        spec_tvalid = 1'b1;
      end
    end

    // Idle cycles carry noise, so that a beat taken without tvalid shows
    if (spec_tvalid !== 1'b1) begin
      spec_tvalid = 1'b0;
      spec_tdata  = random_beat(junk_state);
      spec_tlast  = junk_state[3];
      spec_tuser  = junk_state[7];
    end
  end

  function automatic void queue_beat(input logic [127:0] data, input bit user, input bit last, input int gap);
    stream_queue.push_back({6'(gap), user, last, data});
  endfunction

  // Marks the first beat of the occasion and the last beat of each symbol
  function automatic void send_occasion(input int gap_percent, input int gap_longest);
    int gap;
    occasion_target = stream_accepted + stream_queue.size() + occasion.size();
    foreach (occasion[index]) begin
      gap = 0;
      if (gap_percent > 0 && random_range(test_state, 0, 99) < gap_percent) gap = random_range(test_state, 1, gap_longest);
      if (index == 0) gap += first_gap;
      queue_beat(occasion[index], index == 0, (index % SUBCARRIERS) == SUBCARRIERS - 1, gap);
    end
  endfunction

  // A presented beat is withdrawn only when its source is reset with the core
  function automatic void stream_flush();
    stream_queue.delete();
    stream_taken = 1'b0;
    spec_tvalid  = 1'b0;
    stream_idle  = 0;
  endfunction

  // ===========================================================================
  // Result stream sink and scoreboard
  // ===========================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  int            ready_mode = READY_HIGH;
  int            ready_percent = 50;
  int            hold_last = 0;
  int            end_hold_offset = -1;
  int            end_hold_cycles = 0;
  longint        results_received = 0;
  longint        result_last_cycle = 0;
  logic          res_valid_edge = 1'b0;
  logic          res_ready_edge = 1'b0;
  logic [63:0]   res_data_edge = '0;
  logic          rst_n_edge = 1'b0;
  int            held_rises = 0;
  realtime       result_last_time = 0.0;
  realtime       request_edge_time = 0.0;
  string         beat_expectation = "";
  realtime       reset_fall_time = 0.0;
  realtime       sample_edge_time = 0.0;
  bit            request_pending = 1'b0;

  // res_tready never waits for res_tvalid, except for the hold of a last beat.
  // The hold after the last beat of a sweep starts end_hold_offset cycles after
  // the edge that accepted it.
  always @(negedge clk) begin
    if (hold_last > 0 && expected.size() == 1 && res_tvalid === 1'b1) begin
      hold_last--;
      res_tready = 1'b0;
    end
    else if (end_hold_offset >= 0 && expected.size() == 0 && cycle - result_last_cycle > end_hold_offset &&
             cycle - result_last_cycle <= end_hold_offset + end_hold_cycles) begin
      res_tready = 1'b0;
    end
    else begin
      case (ready_mode)
        READY_RANDOM: res_tready = random_range(ready_state, 0, 99) < ready_percent;
        READY_LOW:    res_tready = 1'b0;
        default:      res_tready = 1'b1;
      endcase
    end

    // A fall of rst_n in this very time step reaches the ports a few delta
    // cycles later, through the reset synchronizer, so it is judged at the
    // next falling edge
    if (checks_on) begin
      if ($isunknown(spec_tready)) fail("spec_tready is unknown");
      if ($isunknown(res_tvalid)) fail("res_tvalid is unknown");
      if (res_tvalid === 1'b1 && $isunknown(res_tdata)) fail($sformatf("res_tdata is unknown while valid: %h", res_tdata));
      if (rst_n === 1'b0 && reset_fall_time < $realtime && spec_tready !== 1'b0) fail("spec_tready is high while rst_n is asserted");
      if (rst_n === 1'b0 && reset_fall_time < $realtime && res_tvalid !== 1'b0) fail("res_tvalid is high while rst_n is asserted");
      if (stream_forbid && spec_tready !== 1'b0) fail("spec_tready is high while the block is paused");
    end
  end

  function automatic string describe(input logic [63:0] result);
    return $sformatf("%h (root %0d shift %0d ta %0d power %0d tag %0d)", result, result[58:51], result[50:44],
                     result[43:32], result[31:0], result[62:59]);
  endfunction

  // ===========================================================================
  // Port monitor on clk
  // ===========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Spectrum beat at this edge
    if (spec_tvalid === 1'b1 && spec_tready === 1'b1) begin
      if (checks_on && rst_n !== 1'b1) fail("spectrum beat accepted while rst_n is asserted");
      if (checks_on && stream_forbid) fail("spectrum beat accepted while the block is paused");
      if (checks_on && ready_history[1] !== 1'b1) fail("spectrum beat accepted two edges after res_tready was low");
      stream_accepted++;
      stream_last_cycle = cycle;
      if (stream_accepted == occasion_target) occasion_end_cycle = cycle;
      stream_taken = 1'b1;
    end
    ready_history = {ready_history[0], res_tready};

    // The DONE request rises two edges after the last result beat of a sweep
    if (cycle == result_last_cycle + 2) begin
      request_edge_time = $realtime;
      request_pending   = 1'b1;
    end

    // Result beat at this edge
    if (checks_on && rst_n === 1'b1 && res_tvalid === 1'b1 && res_tready === 1'b1) begin
      results_received++;
      result_last_cycle = cycle;
      result_last_time  = $realtime;
      if (expected.size() == 0) begin
        fail({beat_expectation, $sformatf("unexpected result beat %s", describe(res_tdata))});
      end
      else begin
        if (res_tdata !== expected[0]) fail({beat_expectation, $sformatf("result beat %s, expected %s", describe(res_tdata), describe(expected[0]))});
        void'(expected.pop_front());
      end
    end

    // A beat that reaches the output while res_tready is low
    if (checks_on && rst_n === 1'b1 && res_tvalid === 1'b1 && res_valid_edge === 1'b0 && res_ready_edge === 1'b0) held_rises++;

    // An offered beat stays, unchanged, until it is taken
    if (checks_on && rst_n === 1'b1 && rst_n_edge === 1'b1 && res_valid_edge === 1'b1 && res_ready_edge === 1'b0) begin
      if (res_tvalid !== 1'b1) fail("res_tvalid fell before its beat was accepted");
      else if (res_tdata !== res_data_edge) fail($sformatf("res_tdata changed from %h to %h while held", res_data_edge, res_tdata));
    end
    res_valid_edge = res_tvalid;
    res_ready_edge = res_tready;
    res_data_edge  = res_tdata;
    rst_n_edge     = rst_n;
  end

  // ===========================================================================
  // Acceptance phase of the spectrum stream
  // ===========================================================================

  // The phase is 0 after the release edge of the core reset and toggles at
  // every edge at which the ingest runs. The held edges are rebuilt from
  // res_tready through the stall port and region registers. A write that can
  // set PAUSE ends the check until a core reset that begins with PAUSE clear,
  // because the bench cannot time the PAUSE crossing.
  bit            phase_known = 1'b0;
  bit            phase_model = 1'b0;
  bit            pause_possible = 1'b0;
  int            pause_quiet = 1000;
  bit            stall_port_model = 1'b0;
  bit            stall_region_model = 1'b0;
  int            release_edges = 0;
  longint        phase_checked = 0;

  always @(posedge clk) begin
    if (phase_known && spec_tready === 1'b1) begin
      phase_checked++;
      if (checks_on && phase_model) fail("spec_tready is high in the odd cycle of the acceptance phase");
    end

    if (rst_n !== 1'b1 || release_edges < 2) begin
      phase_model        = 1'b0;
      stall_port_model   = 1'b0;
      stall_region_model = 1'b0;
      phase_known        = (rst_n === 1'b1) && pause_quiet >= 8;
    end
    else begin
      if (!stall_region_model) phase_model = !phase_model;
      stall_region_model = stall_port_model;
      stall_port_model   = res_tready !== 1'b1;
    end
    release_edges = (rst_n !== 1'b1) ? 0 : (release_edges < 2) ? release_edges + 1 : 2;
    if (pause_possible) begin
      phase_known = 1'b0;
      pause_quiet = 0;
    end
    else if (pause_quiet < 1000) begin
      pause_quiet++;
    end
  end

  // ===========================================================================
  // AHB-Lite interconnect and memory slave
  // ===========================================================================

  localparam int OWNER_NONE   = 0;
  localparam int OWNER_BLOCK  = 1;
  localparam int OWNER_MEMORY = 2;

  logic [31:0]   bus_hrdata;
  logic          bus_hresp;
  logic          memory_select;
  logic          memory_hreadyout;
  logic [31:0]   memory_hrdata;
  int            data_owner = OWNER_NONE;
  logic          block_data_phase = 1'b0;
  logic          block_unmapped = 1'b0;
  logic          block_error_second = 1'b0;

  assign ahb_hsel      = bus_haddr[15:12] == 4'h0;
  assign ahb_haddr     = bus_haddr[11:0];
  assign memory_select = bus_haddr[15:12] == MEMORY_BASE[15:12];

  // HREADY comes from the slave that owns the data phase, and is 1 while the
  // interconnect is in reset
  assign bus_hready = (bus_resetn !== 1'b1)         ? 1'b1 :
                      (data_owner == OWNER_BLOCK)  ? ahb_hreadyout :
                      (data_owner == OWNER_MEMORY) ? memory_hreadyout : 1'b1;
  assign bus_hrdata = (data_owner == OWNER_BLOCK)  ? ahb_hrdata :
                      (data_owner == OWNER_MEMORY) ? memory_hrdata : 32'h0;
  assign bus_hresp  = (data_owner == OWNER_BLOCK)  ? ahb_hresp : 1'b0;

  // A transfer to the block outside its register map gets the two-cycle
  // ERROR response, and the second cycle is marked here
  always @(posedge hclk) begin
    block_error_second <= block_data_phase & block_unmapped & ~block_error_second & (bus_hready !== 1'b1);
    if (bus_resetn !== 1'b1) begin
      data_owner       <= OWNER_NONE;
      block_data_phase <= 1'b0;
      block_unmapped   <= 1'b0;
    end
    else if (bus_hready === 1'b1) begin
      data_owner       <= ahb_hsel ? OWNER_BLOCK : (memory_select ? OWNER_MEMORY : OWNER_NONE);
      block_data_phase <= ahb_hsel & ahb_htrans[1];
      block_unmapped   <= ahb_haddr[11:2] > LAST_WORD;
    end
  end

  // Memory slave of 1,024 words. Half of its transfers get one to three wait states.
  logic [31:0]   memory_words[1024];
  logic [31:0]   memory_shadow[1024];
  logic          memory_phase = 1'b0;
  logic          memory_write = 1'b0;
  logic [9:0]    memory_address = '0;
  int            memory_wait = 0;
  int            memory_draw = 0;
  int unsigned   memory_state = 1;

  initial begin
    for (int word = 0; word < 1024; word++) begin
      memory_words[word]  = 32'h0;
      memory_shadow[word] = 32'h0;
    end
  end

  assign memory_hreadyout = !memory_phase || memory_wait == 0;
  assign memory_hrdata    = (memory_phase && !memory_write) ? memory_words[memory_address] : 32'h0;

  always @(posedge hclk) begin
    if (bus_resetn !== 1'b1) begin
      memory_phase <= 1'b0;
      memory_wait  <= 0;
    end
    else if (bus_hready === 1'b1) begin
      if (memory_phase && memory_write) memory_words[memory_address] = ahb_hwdata;
      memory_draw     = random_range(memory_state, 0, 5);
      memory_phase   <= memory_select & ahb_htrans[1];
      memory_write   <= ahb_hwrite;
      memory_address <= bus_haddr[11:2];
      memory_wait    <= (memory_draw < 3) ? 0 : memory_draw - 2;
    end
    else if (memory_wait > 0) begin
      memory_wait <= memory_wait - 1;
    end
  end

  // ===========================================================================
  // DONE and ABORT after each accepted START
  // ===========================================================================

  // Followed from completed transfers alone. A START counts as accepted when
  // the next STATUS read shows neither CFG_ERR nor START_ERR and both were
  // known to be clear before it. Transfers addressed before the AHB reset
  // has ended are not followed, and a STATUS write that may clear an unseen
  // DONE or ABORT ends the follow until the next accepted START.
  localparam int OUTCOME_UNKNOWN = 0;
  localparam int OUTCOME_OPEN    = 1;
  localparam int OUTCOME_DONE    = 2;
  localparam int OUTCOME_ABORT   = 3;

  // An occasion and one root take over 2,000 clk cycles, some 400 hclk
  // cycles, so a DONE read sooner was left over from before the START
  localparam int DONE_EARLIEST   = 200;

  // A START accepted after rst_n has fallen, before CORE_RESET reads 1
  localparam int ABORT_LEAD      = 6;

  int            outcome = OUTCOME_UNKNOWN;
  bit            outcome_cleared = 1'b0;
  bit            outcome_busy = 1'b0;
  longint        outcome_start_edge = 0;
  longint        outcome_idle_edge = -1;
  int            starts_unread = 0;
  bit            starts_clear = 1'b0;
  longint        start_write_edge = 0;
  logic [31:0]   known_clear = 32'h0;
  longint        ahb_release_edge = 0;
  longint        core_low_edge = -100;
  int            outcome_starts = 0;
  int            outcome_done = 0;
  int            outcome_abort = 0;

  function automatic void follow_status(input bus_item_t item, input logic [31:0] data, input longint from_edge, input longint end_edge);
    logic [31:0] errors;
    errors = ST_CFG_ERR | ST_START_ERR;
    if (item.address[15:12] != 4'h0 || from_edge <= ahb_release_edge + 1) return;
    if (item.write && item.size != HSIZE_WORD) return;

    // START, and writes that clear status bits
    if (item.write && item.address == 16'(REG_CTRL) && item.data[0]) begin
      if (starts_unread == 0) starts_clear = known_clear == errors;
      starts_unread++;
      start_write_edge = end_edge;
      known_clear      = 32'h0;
      return;
    end
    if (item.write && item.address == 16'(REG_STATUS)) begin
      if (starts_unread > 0 && (item.data & errors) != 0) starts_clear = 1'b0;
      if (starts_unread == 0) known_clear |= item.data & errors;
      if (outcome == OUTCOME_DONE && item.data[1]) outcome_cleared = 1'b1;
      if (outcome == OUTCOME_ABORT && item.data[6]) outcome_cleared = 1'b1;
      if (outcome == OUTCOME_OPEN && (item.data[1] || item.data[6])) outcome = OUTCOME_UNKNOWN;
      return;
    end
    if (item.write || item.address != 16'(REG_STATUS)) return;

    // The first STATUS read after START tells whether it was refused
    if (starts_unread > 0) begin
      if ((data & errors) == 0 && starts_clear) begin
        outcome            = OUTCOME_OPEN;
        outcome_start_edge = start_write_edge;
        outcome_busy       = 1'b0;
        outcome_idle_edge  = -1;
        outcome_starts++;
      end
      else if (starts_unread > 1 || !starts_clear) begin
        outcome = OUTCOME_UNKNOWN;
      end
      starts_unread = 0;
    end
    known_clear = ~data & errors;

    case (outcome)
      OUTCOME_OPEN: begin
        if (data[1] && data[6]) begin
          fail($sformatf("status rule: DONE and ABORT both read 1 after the START at hclk edge %0d, STATUS 0x%03h", outcome_start_edge, data));
          outcome = OUTCOME_UNKNOWN;
        end
        else if (data[1]) begin
          if (end_edge - outcome_start_edge < DONE_EARLIEST) begin
            fail($sformatf("status rule: DONE reads 1 %0d hclk cycles after an accepted START", end_edge - outcome_start_edge));
          end
          outcome         = OUTCOME_DONE;
          outcome_cleared = 1'b0;
          outcome_done++;
        end
        else if (data[6]) begin
          if (core_low_edge < outcome_start_edge - ABORT_LEAD) begin
            fail($sformatf("status rule: ABORT reads 1 %0d hclk cycles after an accepted START without a core reset", end_edge - outcome_start_edge));
          end
          outcome         = OUTCOME_ABORT;
          outcome_cleared = 1'b0;
          outcome_abort++;
        end
        else if (data[0]) begin
          outcome_busy = 1'b1;
        end
        else if (outcome_busy && outcome_idle_edge < 0) begin
          outcome_idle_edge = end_edge;
        end
        else if (outcome_idle_edge >= 0 && end_edge - outcome_idle_edge >= 4) begin
          fail($sformatf("status rule: BUSY fell at hclk edge %0d with neither DONE nor ABORT, STATUS 0x%03h", outcome_idle_edge, data));
          outcome = OUTCOME_UNKNOWN;
        end
      end
      OUTCOME_DONE: begin
        if (data[6]) begin
          fail($sformatf("status rule: ABORT reads 1 after the DONE of the START at hclk edge %0d, STATUS 0x%03h", outcome_start_edge, data));
          outcome = OUTCOME_UNKNOWN;
        end
        else if (!data[1] && !outcome_cleared) begin
          fail($sformatf("status rule: DONE fell without a write, STATUS 0x%03h", data));
          outcome = OUTCOME_UNKNOWN;
        end
      end
      OUTCOME_ABORT: begin
        if (data[1]) begin
          fail($sformatf("status rule: DONE reads 1 after the ABORT of the START at hclk edge %0d, STATUS 0x%03h", outcome_start_edge, data));
          outcome = OUTCOME_UNKNOWN;
        end
        else if (!data[6] && !outcome_cleared) begin
          fail($sformatf("status rule: ABORT fell without a write, STATUS 0x%03h", data));
          outcome = OUTCOME_UNKNOWN;
        end
      end
      default: ;
    endcase
  endfunction

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  bus_item_t     ahb_queue[$];
  logic [31:0]   ahb_data[$];
  bus_item_t     ahb_address_item = '0;
  bus_item_t     ahb_data_item = '0;
  logic          ahb_resp_edge = 1'b0;
  int            error_responses = 0;
  bit            ahb_address_busy = 1'b0;
  bit            ahb_data_busy = 1'b0;
  logic          ahb_ready_edge = 1'b0;
  logic [31:0]   ahb_rdata_edge = '0;
  longint        hclk_edge_cycle = 0;
  longint        hclk_edges = 0;
  longint        ahb_done_cycle = 0;
  longint        data_phase_from = 0;
  int            ahb_up_edges = 0;
  int            ahb_down_edges = 0;
  bit            block_in_reset = 1'b0;
  logic          irq_last = 1'b0;
  longint        irq_rise_cycle = 0;

  // Edges that end the address and data phase of each transfer
  bit            transfer_logging = 1'b0;
  bus_item_t     logged_item[$];
  longint        logged_address_end[$];
  longint        logged_data_end[$];
  logic [31:0]   logged_data[$];

  always @(posedge hclk) begin
    ahb_ready_edge  = bus_hready;
    ahb_rdata_edge  = bus_hrdata;
    ahb_resp_edge   = bus_hresp;
    hclk_edge_cycle = cycle;
    hclk_edges++;

    // The reset synchronizer holds the domain until the second edge after the rise
    block_in_reset = hresetn !== 1'b1 || ahb_up_edges < 2;
    if (checks_on) begin
      if ($isunknown(ahb_irq)) fail("ahb_irq is unknown");
      if (block_data_phase && block_unmapped) begin
        if (bus_hresp !== 1'b1 || ahb_hreadyout !== block_error_second) begin
          fail($sformatf("%sahb_hreadyout %b and ahb_hresp %b in the %s ERROR cycle of a transfer outside the register map", CHANGED,
                         ahb_hreadyout, bus_hresp, block_error_second ? "second" : "first"));
        end
      end
      else begin
        if (bus_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b, expected OKAY", bus_hresp));
        if (block_data_phase && block_in_reset && ahb_hreadyout !== 1'b0) begin
          fail("ahb_hreadyout is high in the data phase of a transfer to the block during the AHB reset");
        end
        if (!(block_data_phase && block_in_reset) && ahb_hreadyout !== 1'b1) begin
          fail($sformatf("ahb_hreadyout is %b outside the data phase of a transfer to the block during the AHB reset", ahb_hreadyout));
        end
      end
      if (ahb_down_edges >= 1 && ahb_irq !== 1'b0) fail("ahb_irq is high during the AHB reset");
    end
    ahb_up_edges   = (hresetn === 1'b1) ? ahb_up_edges + 1 : 0;
    ahb_down_edges = (hresetn === 1'b0) ? ahb_down_edges + 1 : 0;

    // The status rule is not followed across an AHB reset
    if (block_in_reset) begin
      ahb_release_edge = hclk_edges;
      outcome          = OUTCOME_UNKNOWN;
      starts_unread    = 0;
      known_clear      = 32'h0;
    end
    if (rst_n !== 1'b1) core_low_edge = hclk_edges;

    if (ahb_irq === 1'b1 && irq_last !== 1'b1) irq_rise_cycle = cycle;
    irq_last = ahb_irq;

    // First hclk edge that can sample the DONE request
    if (request_pending && $realtime > request_edge_time) begin
      sample_edge_time = $realtime;
      request_pending  = 1'b0;
    end
  end

  always @(negedge hclk) begin
    if (ahb_ready_edge === 1'b1) begin
      if (ahb_data_busy) begin
        ahb_data_busy  = 1'b0;
        ahb_done_cycle = hclk_edge_cycle;
        if (ahb_data_item.address[15:12] == 4'h0 && ahb_data_item.address[11:2] > LAST_WORD) begin
          if (ahb_resp_edge === 1'b1) error_responses++;
          else if (checks_on) fail($sformatf("%stransfer to 0x%03h outside the register map ended without ERROR", CHANGED, ahb_data_item.address));
        end
        else if (checks_on && ahb_resp_edge !== 1'b0) begin
          fail($sformatf("transfer to 0x%04h ended with ahb_hresp %b", ahb_data_item.address, ahb_resp_edge));
        end
        if (ahb_data_item.write) begin
          ahb_data.push_back(32'h0);
          if (ahb_data_item.address == 16'(REG_CTRL) && !ahb_data_item.data[1] && hresetn === 1'b1) pause_possible = 1'b0;
          if (ahb_data_item.address[15:12] == MEMORY_BASE[15:12]) memory_shadow[ahb_data_item.address[11:2]] = ahb_data_item.data;
        end
        else begin
          if (checks_on && $isunknown(ahb_rdata_edge)) fail($sformatf("read of 0x%04h returned %h", ahb_data_item.address, ahb_rdata_edge));
          if (ahb_data_item.address[15:12] == MEMORY_BASE[15:12] && ahb_rdata_edge !== memory_shadow[ahb_data_item.address[11:2]]) begin
            fail($sformatf("memory read of 0x%04h returned 0x%08h, expected 0x%08h", ahb_data_item.address, ahb_rdata_edge,
                           memory_shadow[ahb_data_item.address[11:2]]));
          end
          ahb_data.push_back(ahb_rdata_edge);
        end
        follow_status(ahb_data_item, ahb_rdata_edge, data_phase_from, hclk_edges);
        if (transfer_logging) begin
          logged_item.push_back(ahb_data_item);
          logged_address_end.push_back(data_phase_from);
          logged_data_end.push_back(hclk_edges);
          logged_data.push_back(ahb_data_item.write ? ahb_data_item.data : ahb_rdata_edge);
        end
      end
      if (ahb_address_busy) begin
        ahb_address_busy = 1'b0;
        ahb_data_busy    = 1'b1;
        ahb_data_item    = ahb_address_item;
        data_phase_from  = hclk_edges;
        ahb_hwdata       = ahb_address_item.write ? ahb_address_item.data : 32'h0;
      end
    end

    // The address stays on the bus after the last transfer
    if (!ahb_address_busy && ahb_queue.size() > 0) begin
      ahb_address_item = ahb_queue.pop_front();
      ahb_address_busy = 1'b1;
      ahb_htrans       = 2'b10;
      ahb_hwrite       = ahb_address_item.write;
      ahb_hsize        = ahb_address_item.size;
      bus_haddr        = ahb_address_item.address;
      if (ahb_address_item.write && ahb_address_item.address == 16'(REG_CTRL) && ahb_address_item.data[1]) pause_possible = 1'b1;
    end
    else if (!ahb_address_busy) begin
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
  end

  // ===========================================================================
  // Waits and register access
  // ===========================================================================

  // Tests act just after the rising edge of clk
  task automatic tick(input int count);
    repeat (count) @(posedge clk);
    #(0.1 * clk_period);
  endtask

  function automatic void ahb_write(input logic [15:0] address, input logic [31:0] data, input logic [2:0] size = HSIZE_WORD);
    bus_item_t item;
    item.write   = 1'b1;
    item.size    = size;
    item.address = address;
    item.data    = data;
    ahb_queue.push_back(item);
  endfunction

  function automatic void ahb_read(input logic [15:0] address);
    bus_item_t item;
    item.write   = 1'b0;
    item.size    = HSIZE_WORD;
    item.address = address;
    item.data    = 32'h0;
    ahb_queue.push_back(item);
  endfunction

  task automatic ahb_run();
    int waited;
    waited = 0;
    while (ahb_queue.size() > 0 || ahb_address_busy || ahb_data_busy) begin
      tick(1);
      waited++;
      if (waited > 4000) begin
        fail("AHB transfers never completed");
        finish_bench();
      end
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    ahb_data.delete();
    ahb_write(address, data);
    ahb_run();
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    ahb_data.delete();
    ahb_read(address);
    ahb_run();
    data = ahb_data[0];
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: STATUS reads 0x%03h, expected 0x%03h under 0x%03h", what, data, value & mask, mask));
  endtask

  task automatic wait_status(input logic [31:0] bits, input int polls, input string what);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    while ((data & bits) !== bits) begin
      polls--;
      if (polls < 0) begin
        fail($sformatf("%s: STATUS reads 0x%03h, still waiting for 0x%03h", what, data, bits));
        finish_bench();
      end
      read_reg(REG_STATUS, data);
    end
  endtask

  function automatic logic [31:0] ctrl_value(input bit start);
    return (irq_enable ? CTRL_IRQ_EN : 32'h0) | (pause_set ? CTRL_PAUSE : 32'h0) | (start ? CTRL_START : 32'h0);
  endfunction

  task automatic write_ctrl(input bit start);
    write_reg(REG_CTRL, ctrl_value(start));
  endtask

  task automatic set_irq(input bit enable);
    irq_enable = enable;
    write_ctrl(1'b0);
  endtask

  // ahb_irq follows STATUS by one registered hclk edge
  task automatic check_irq(input logic value, input string what);
    repeat (3) @(posedge hclk);
    tick(1);
    if (ahb_irq !== value) fail($sformatf("%s: ahb_irq is %b, expected %b", what, ahb_irq, value));
  endtask

  function automatic void queue_config();
    ahb_write(REG_REPS,   32'(cfg.reps));
    ahb_write(REG_ROOTS,  32'(cfg.root_first) | (32'(cfg.root_count) << 8));
    ahb_write(REG_ZONE,   32'(cfg.ncs));
    ahb_write(REG_SCALE,  32'(cfg.shift));
    ahb_write(REG_THRESH, 32'(cfg.factor));
    ahb_write(REG_TAG,    32'(cfg.tag));
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset(input logic level);
    rst_n = level;
    if (!level) begin
      expected.delete();
      reset_fall_time = $realtime;
    end
  endtask

  // 20 ns and a margin, in cycles of the clock under test
  function automatic int reset_cycles();
    return int'(RESET_MIN_NS / clk_period) + 3;
  endfunction

  task automatic ahb_reset(input logic level);
    hresetn = level;
    if (!level) begin
      irq_enable     = 1'b0;
      pause_set      = 1'b0;
      pause_possible = 1'b0;
    end
  endtask

  // ===========================================================================
  // Model and stimulus service
  // ===========================================================================

  localparam int BUILD   = 0;
  localparam int PREDICT = 1;

  int            compute_request = 0;
  int            compute_served = 0;
  int            compute_code = 0;
  real           clean_i[4][139];
  real           clean_q[4][139];
  real           noisy_i[4][139];
  real           noisy_q[4][139];
  real           gains[4];
  logic [127:0]  symbol[139];
  logic [63:0]   signature;

  always begin
    wait (compute_request != compute_served);
    case (compute_code)

      // Preambles under fresh noise in every repetition, with unequal antenna gains
      BUILD: begin
        foreach (clean_i[a, k]) begin
          clean_i[a][k] = 0.0;
          clean_q[a][k] = 0.0;
        end
        foreach (pre_root[p]) begin
          gains[0] = pre_amplitude[p];
          gains[1] = pre_amplitude[p] * 0.81;
          gains[2] = pre_amplitude[p] * 0.64;
          gains[3] = pre_amplitude[p] * 0.92;
          model_add_preamble(clean_i, clean_q, pre_root[p], pre_zone[p] * cfg.ncs, pre_delay[p], gains);
        end
        occasion.delete();
        for (int r = 0; r < cfg.reps; r++) begin
          noisy_i = clean_i;
          noisy_q = clean_q;
          if (noise_sigma > 0.0) model_add_noise(noisy_i, noisy_q, noise_sigma, noise_seed);
          model_make_symbol(noisy_i, noisy_q, symbol);
          foreach (symbol[k]) occasion.push_back(symbol[k]);
        end
      end

      // Expected beats of a sweep, with a signature to compare simulators
      default: begin
        model_sweep(cfg, occasion, predicted);
        signature = 64'h0;
        foreach (occasion[index]) signature = {signature[62:0], signature[63]} ^ occasion[index][63:0] ^ occasion[index][127:64];
        foreach (predicted[index]) begin
          signature = {signature[62:0], signature[63]} ^ predicted[index];
          expected.push_back(predicted[index]);
        end
        note($sformatf("model: %0d beats, %0d results, signature %h", occasion.size(), predicted.size(), signature));
      end
    endcase
    compute_served = compute_request;
  end

  task automatic compute(input int code);
    compute_code = code;
    compute_request++;
    wait (compute_served == compute_request);
  endtask

  function automatic void clear_preambles();
    pre_root.delete();
    pre_zone.delete();
    pre_delay.delete();
    pre_amplitude.delete();
  endfunction

  function automatic void add_preamble(input int root, input int zone, input real delay, input real amplitude);
    pre_root.push_back(root);
    pre_zone.push_back(zone);
    pre_delay.push_back(delay);
    pre_amplitude.push_back(amplitude);
  endfunction

  function automatic bit predicted_has(input int root, input int zone);
    foreach (predicted[index]) begin
      if (int'(predicted[index][58:51]) == root && int'(predicted[index][50:44]) == zone) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Sweep length with res_tready high and PAUSE clear: one cycle, 1,816 a
  // root, 5 a detection and 3 more for one in the last zone of the bin order
  function automatic longint sweep_cycles_of(input model_config_t sweep_cfg);
    longint cycles;
    cycles = 1 + 1816 * sweep_cfg.root_count;
    foreach (predicted[index]) begin
      cycles += 5;
      if (int'(predicted[index][50:44]) == ((sweep_cfg.ncs == 0) ? 0 : 1)) cycles += 3;
    end
    return cycles;
  endfunction

  task automatic require_detection(input int root, input int zone, input string what);
    if (!predicted_has(root, zone)) fail($sformatf("%s: the model reports no detection of root %0d in zone %0d", what, root, zone));
  endtask

  // ===========================================================================
  // Sweep service
  // ===========================================================================

  localparam int START  = 0;
  localparam int FINISH = 1;

  int            sweep_request = 0;
  int            sweep_served = 0;
  int            sweep_code = 0;
  string         sweep_name = "";
  int            sweep_timeout = 10000;
  int            sweep_predicted = 0;
  logic [31:0]   perf_corr = '0;
  logic [31:0]   perf_sweep = '0;
  logic [31:0]   perf_detections = '0;
  logic [31:0]   first_corr = '0;
  longint        sweep_measured = 0;
  int            sweep_slack = 16;
  longint        done_read_cycle = 0;
  int            end_pause_offset = -1;
  longint        pause_clear_cycle = 0;
  bit            leave_done = 1'b0;

  logic [31:0]   sweep_status;
  longint        sweep_wait;

  always begin
    wait (sweep_request != sweep_served);
    case (sweep_code)

      // Configuration, START and the prediction; neither error may be set
      START: begin
        compute(PREDICT);
        sweep_predicted = predicted.size();
        ahb_data.delete();
        queue_config();
        ahb_write(REG_CTRL, ctrl_value(1'b1));
        ahb_read(REG_STATUS);
        ahb_run();
        if ((ahb_data[7] & (ST_CFG_ERR | ST_START_ERR)) != 0) fail($sformatf("%s: START refused, STATUS 0x%03h", sweep_name, ahb_data[7]));
      end

      // Accumulation, DONE, the performance registers and the clear of DONE
      default: begin
        sweep_wait = 0;
        while (stream_accepted < occasion_target) begin
          tick(1);
          sweep_wait++;
          if (sweep_wait > sweep_timeout) begin
            fail($sformatf("%s: %0d of %0d spectrum beats accepted", sweep_name, stream_accepted, occasion_target));
            finish_bench();
          end
        end
        irq_rise_cycle = 0;
        sweep_status   = '0;
        while (sweep_status[1] !== 1'b1) begin
          tick(8);
          sweep_wait += 8;
          if (sweep_wait > sweep_timeout) begin
            fail($sformatf("%s: no DONE, %0d result beats outstanding", sweep_name, expected.size()));
            finish_bench();
          end
          if (!irq_enable || ahb_irq === 1'b1) read_reg(REG_STATUS, sweep_status);
        end
        if (expected.size() != 0) fail($sformatf("%s: DONE with %0d result beats not yet accepted", sweep_name, expected.size()));

        ahb_data.delete();
        ahb_read(REG_PERF_CORR);
        ahb_read(REG_PERF_SWEEP);
        ahb_read(REG_DETECTIONS);
        ahb_read(REG_STATUS);
        ahb_run();
        perf_corr       = ahb_data[0];
        perf_sweep      = ahb_data[1];
        perf_detections = ahb_data[2];
        sweep_status    = ahb_data[3];

        if (int'(perf_detections) != sweep_predicted) fail($sformatf("%s: DETECTIONS reads %0d, expected %0d", sweep_name, perf_detections, sweep_predicted));
        if (perf_corr < CORRELATION_FLOOR || perf_corr > CORRELATION_LIMIT) fail($sformatf("%s: PERF_CORR reads %0d", sweep_name, perf_corr));
        if (first_corr == 0) first_corr = perf_corr;
        else if (perf_corr != first_corr) fail($sformatf("%s: PERF_CORR reads %0d, %0d in the first sweep", sweep_name, perf_corr, first_corr));
        // The last writes of the accumulation also wait out a stall
        sweep_slack = (ready_mode == READY_RANDOM) ? 1600 / ready_percent : 16;
        if (sweep_predicted > 0 && longint'(perf_sweep) + sweep_slack < result_last_cycle - occasion_end_cycle) begin
          fail($sformatf("%s: PERF_SWEEP reads %0d, the last result came %0d cycles after the last spectrum beat",
                         sweep_name, perf_sweep, result_last_cycle - occasion_end_cycle));
        end
        sweep_measured = 0;
        if (irq_enable && irq_rise_cycle > occasion_end_cycle) begin
          sweep_measured = irq_rise_cycle - occasion_end_cycle;
          if (longint'(perf_sweep) > sweep_measured || longint'(perf_sweep) + 32 + sweep_slack < sweep_measured) begin
            fail($sformatf("%s: PERF_SWEEP reads %0d, ahb_irq rose %0d cycles after the last spectrum beat", sweep_name, perf_sweep, sweep_measured));
          end
        end
        if ((sweep_status & (ST_BUSY | ST_ARMED | ST_DONE)) != ST_DONE) fail($sformatf("%s: STATUS 0x%03h after DONE", sweep_name, sweep_status));
        note($sformatf("%s: %0d result beats, correlation %0d, sweep %0d cycles (%0d to ahb_irq)", sweep_name,
                       sweep_predicted, perf_corr, perf_sweep, sweep_measured));

        if (!leave_done) begin
          write_reg(REG_STATUS, ST_DONE);
          if (irq_enable) check_irq(1'b0, {sweep_name, ", DONE cleared"});
        end
      end
    endcase
    sweep_served = sweep_request;
  end

  task automatic check_figures(input logic [31:0] corr, input logic [31:0] sweep, input logic [31:0] detections, input string what);
    ahb_data.delete();
    ahb_read(REG_PERF_CORR);
    ahb_read(REG_PERF_SWEEP);
    ahb_read(REG_DETECTIONS);
    ahb_run();
    if (ahb_data[0] !== corr || ahb_data[1] !== sweep || ahb_data[2] !== detections) begin
      fail($sformatf("%s: PERF_CORR, PERF_SWEEP and DETECTIONS read %0d, %0d and %0d, expected %0d, %0d and %0d", what,
                     ahb_data[0], ahb_data[1], ahb_data[2], corr, sweep, detections));
    end
  endtask

  task automatic sweep_step(input int code, input string name, input int timeout);
    sweep_code    = code;
    sweep_name    = name;
    sweep_timeout = timeout;
    sweep_request++;
    wait (sweep_served == sweep_request);
  endtask

  task automatic start_sweep(input string name);
    sweep_step(START, name, 0);
  endtask

  // Random res_tready holds the whole block for most cycles
  function automatic int timeout_of(input model_config_t sweep_cfg);
    int cycles;
    cycles = 3000 + sweep_cfg.reps * SUBCARRIERS * 4 + sweep_cfg.root_count * 3000;
    return (ready_mode == READY_RANDOM) ? cycles * 100 / ready_percent : cycles;
  endfunction

  task automatic finish_sweep(input string name);
    sweep_step(FINISH, name, timeout_of(cfg));
  endtask

  task automatic run_sweep(input string name, input int gap_percent);
    compute(BUILD);
    start_sweep(name);
    send_occasion(gap_percent, 4);
    finish_sweep(name);
  endtask

  // ===========================================================================
  // End of a sweep: STATUS on every hclk cycle and holds at DONE
  // ===========================================================================

  // STATUS read on every hclk cycle from the last spectrum beat of the
  // occasion until DONE is set and BUSY has fallen. BUSY falls only after
  // DONE, so no read may show neither, and it falls within four hclk cycles
  // of DONE.
  task automatic watch_busy_to_done(input string what);
    logic [31:0] status;
    logic [31:0] data;
    bit          status_read[$];
    bit          pause_wanted;
    longint      elapsed;
    int          reads;
    int          neither;
    int          both;

    while (stream_accepted < occasion_target) tick(1);
    ahb_data.delete();
    status          = ST_BUSY;
    done_read_cycle = -1;
    reads           = 0;
    neither         = 0;
    both            = 0;
    while (status[0] || !status[1] || pause_set) begin
      // PAUSE set or cleared in place of a read
      elapsed      = cycle - occasion_end_cycle;
      pause_wanted = end_pause_offset >= 0 && elapsed > end_pause_offset && elapsed <= end_pause_offset + end_hold_cycles;
      if (ahb_queue.size() == 0 && pause_wanted != pause_set) begin
        pause_set = pause_wanted;
        if (!pause_set) pause_clear_cycle = cycle;
        ahb_write(REG_CTRL, ctrl_value(1'b0));
        status_read.push_back(1'b0);
      end
      else if (ahb_queue.size() == 0) begin
        ahb_read(REG_STATUS);
        status_read.push_back(1'b1);
      end

      tick(1);
      if (ahb_data.size() > 0) begin
        data = ahb_data.pop_front();
        if (!status_read.pop_front()) continue;
        status = data;
        reads++;
        if (status[1] && done_read_cycle < 0) done_read_cycle = cycle;
        if (!status[0] && !status[1]) neither++;
        if (status[0] && status[1]) both++;
        if (reads > 4000) begin
          fail($sformatf("%s: STATUS reads 0x%03h after %0d reads", what, status, reads));
          finish_bench();
        end
      end
    end
    ahb_run();
    if (neither > 0) fail($sformatf("%s: %0d of %0d STATUS reads showed neither BUSY nor DONE", what, neither, reads));
    if (both > 4) fail($sformatf("%s: BUSY read 1 in %0d reads after DONE was set", what, both));
    note($sformatf("%s: %0d STATUS reads to DONE, %0d of them with DONE and BUSY", what, reads, both));
  endtask

  // res_tready low, or PAUSE set, for a while from each offset of a window at
  // the end of the sweep, so that one hold begins on the edge that issues
  // DONE. A hold begun before that edge adds its cycles to PERF_SWEEP. One
  // begun on it adds none, but keeps the DONE event back until the hold ends.
  // A detection in zone 2 of 34 places that edge a few cycles after the last
  // result beat. res_tready falls from 0 to 8 cycles after that beat.
  //
  // The write of PAUSE waits for hclk edges, so the edge at which PAUSE acts
  // moves against the sweep in steps of an hclk cycle, 4.4 or 5.4 clk cycles
  // by the period. Each scan therefore starts the occasion a further two clk
  // cycles after the block arms, which moves the sweep against hclk, and
  // delays the write one clk cycle a trial until the hold no longer begins
  // before that edge. The write is timed from the last spectrum beat, and
  // the first one comes two hclk cycles and 4 clk cycles before the beat.
  localparam int PAUSE_SCANS  = 9;
  localparam int PAUSE_TRIALS = 40;

  task automatic holds_at_done(input bit by_pause, input int last_offset, input string what);
    string  name;
    longint reference;
    longint result_lag;
    longint hold_end;
    longint excess;
    int     holds_before;
    int     holds_on_edge;
    int     holds_after;
    int     hclk_steps;
    int     pause_lead;
    int     pause_spread;
    int     scan;
    int     step;
    bit     scan_before;
    bit     held_before;

    cfg = make_config(1, 43, 1, 4, default_shift(1), 32'h0800, 0);
    clear_preambles();
    add_preamble(43, 2, 0.0, 0.06);
    compute(BUILD);
    end_hold_cycles = 300;
    holds_before  = 0;
    holds_on_edge = 0;
    holds_after   = 0;
    hclk_steps    = int'(HCLK_PERIOD / clk_period + 0.5);
    pause_lead    = 2 * hclk_steps + 4;

    // The writes that set and clear PAUSE wait for hclk edges and cross a
    // synchronizer, so a pause lasts its nominal cycles to within an hclk
    // cycle and 3 clk cycles
    pause_spread  = hclk_steps + 3;
    scan          = 0;
    step          = 0;
    scan_before   = 1'b0;
    for (int offset = -1; offset <= (by_pause ? PAUSE_TRIALS : last_offset); offset++) begin
      if (offset >= 0 && by_pause) begin
        end_pause_offset = result_lag - pause_lead + step;
        first_gap        = 2 * scan;
      end
      else if (offset >= 0) begin
        end_hold_offset = offset;
      end
      cfg.tag = (offset + 1) % 16;
      if (offset < 0) name = $sformatf("%s: end of sweep", what);
      else if (by_pause) name = $sformatf("%s: occasion %0d cycles after the arm, PAUSE %0d cycles after the last spectrum beat", what, first_gap, end_pause_offset);
      else name = $sformatf("%s: res_tready low %0d cycles after the last result", what, offset);
      start_sweep(name);
      if (by_pause) while (spec_tready !== 1'b1) tick(1);
      send_occasion(0, 0);
      first_gap = 0;
      watch_busy_to_done(name);
      finish_sweep(name);

      if (offset < 0) begin
        reference  = perf_sweep;
        result_lag = result_last_cycle - occasion_end_cycle;
        if (perf_sweep != sweep_cycles_of(cfg)) fail($sformatf("%s: PERF_SWEEP reads %0d, expected %0d", name, perf_sweep, sweep_cycles_of(cfg)));
        continue;
      end

      // Classes by PERF_SWEEP and by the time of DONE
      hold_end    = by_pause ? pause_clear_cycle : result_last_cycle + offset + end_hold_cycles;
      excess      = longint'(perf_sweep) - reference;
      held_before = 1'b0;
      if (excess == 0 && done_read_cycle < hold_end) holds_after++;
      else if (excess == 0) holds_on_edge++;
      else if (excess >= end_hold_cycles - (by_pause ? pause_spread : 0) && excess <= end_hold_cycles + (by_pause ? pause_spread : 0) &&
               done_read_cycle > hold_end) begin
        holds_before++;
        held_before = 1'b1;
      end
      else fail($sformatf("%s: PERF_SWEEP reads %0d cycles over the sweep without hold, DONE %0d cycles after the hold", name, excess, done_read_cycle - hold_end));

      // Next PAUSE write; a scan that began too late starts again earlier
      if (!by_pause) continue;
      if (held_before) begin
        step++;
        scan_before = 1'b1;
      end
      else if (!scan_before) begin
        step -= hclk_steps;
      end
      else begin
        scan++;
        step -= 3;
        scan_before = 1'b0;
      end
      if (scan == PAUSE_SCANS || (holds_before > 0 && holds_on_edge > 0 && holds_after > 0)) break;
    end
    end_hold_offset  = -1;
    end_pause_offset = -1;
    note($sformatf("%s: %0d holds began before the edge that issues DONE, %0d on it, %0d after it", what, holds_before, holds_on_edge, holds_after));

    // Two writes of PAUSE can act on the same edge
    if (by_pause ? holds_on_edge == 0 : holds_on_edge != 1) begin
      fail($sformatf("%s: %0d holds began on the edge that issues DONE, expected %s", what, holds_on_edge, by_pause ? "some" : "1"));
    end
  endtask

  // ===========================================================================
  // workload: the sustained 16-root sweep
  // ===========================================================================

  task automatic test_workload();
    watchdog = 60000;
    cfg = make_config(1, 129, 16, 13, default_shift(1), 32'h0A00, 3);
    add_preamble(130, 2, 3.0, 0.06);
    add_preamble(136, 0, 7.5, 0.05);
    add_preamble(1, 5, 11.25, 0.07);
    add_preamble(4, 9, 0.0, 0.05);
    add_preamble(129, 7, 12.0, 0.04);
    add_preamble(138, 4, 6.5, 0.06);
    set_irq(1'b1);
    run_sweep("workload", 0);

    $display("FIGURE sweep_cycles %0d", perf_sweep);
    $display("FIGURE correlation_cycles %0d", perf_corr);
    if (perf_sweep >= SWEEP_LIMIT) fail($sformatf("the sustained sweep takes %0d cycles, the limit is under %0d", perf_sweep, SWEEP_LIMIT));
    if (sweep_predicted < 4) fail($sformatf("the workload holds only %0d detections", sweep_predicted));
  endtask

  // ===========================================================================
  // backpressure: random res_tready
  // ===========================================================================

  task automatic test_backpressure();
    watchdog = 90000;
    set_irq(1'b1);
    cfg = make_config(2, 40, 3, 11, default_shift(2), 32'h0800, 7);
    add_preamble(40, 1, 2.0, 0.05);
    add_preamble(40, 8, 9.5, 0.04);
    add_preamble(41, 3, 0.0, 0.06);
    add_preamble(42, 11, 4.25, 0.05);
    add_preamble(42, 5, 10.0, 0.05);
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    run_sweep("backpressure", 20);

    // Long holds between short bursts
    cfg = make_config(1, 41, 1, 0, default_shift(1), 32'h0800, 8);
    clear_preambles();
    add_preamble(41, 0, 33.0, 0.06);
    ready_percent = 10;
    run_sweep("backpressure, mostly held", 0);

    // A detection in every zone, 69 results of one root. A tone on
    // subcarrier 0 gives a flat profile, and a factor of 0 detects each zone.
    cfg = make_config(1, 52, 1, 2, 11, 32'h0000, 9);
    occasion.delete();
    for (int k = 0; k < SUBCARRIERS; k++) occasion.push_back((k == 0) ? {4{16'h0000, 16'h4000}} : 128'h0);
    ready_percent = 60;
    start_sweep("backpressure, a detection in every zone");
    send_occasion(0, 0);
    finish_sweep("backpressure, a detection in every zone");
    ready_mode = READY_HIGH;

    // The result stream must not wait for res_tready before it offers a beat
    note($sformatf("backpressure: %0d result beats offered while res_tready was low", held_rises));
    if (held_rises == 0) fail("backpressure: res_tvalid never rose while res_tready was low");

    // Holds at the end of a sweep
    holds_at_done(1'b0, 8, "backpressure");
  endtask

  // ===========================================================================
  // pause: PAUSE during accumulation and during the passes
  // ===========================================================================

  // PAUSE reaches spec_tready through the synchronizer, the stall port and the ready register
  task automatic pause_for(input int cycles, input string what);
    longint results_before;
    pause_set = 1'b1;
    write_ctrl(1'b0);
    tick(8);
    stream_forbid  = 1'b1;
    results_before = results_received;
    tick(cycles);
    if (results_received - results_before > 5) fail($sformatf("%s: %0d result beats while paused", what, results_received - results_before));
    stream_forbid = 1'b0;
    pause_set     = 1'b0;
    write_ctrl(1'b0);
  endtask

  task automatic test_pause();
    watchdog = 200000;
    set_irq(1'b1);

    // Reference figures without a pause
    cfg = make_config(2, 17, 2, 13, default_shift(2), 32'h0A00, 4);
    add_preamble(17, 2, 5.0, 0.05);
    add_preamble(18, 6, 1.5, 0.06);
    add_preamble(18, 9, 12.0, 0.05);
    run_sweep("pause: reference", 0);

    cfg.tag = 5;
    compute(BUILD);
    start_sweep("pause");
    send_occasion(0, 0);
    while (stream_accepted < occasion_target - 178) tick(1);
    pause_for(200, "pause during accumulation");
    while (stream_accepted < occasion_target - 80) tick(1);
    pause_for(3, "short pause during accumulation");
    while (stream_accepted < occasion_target) tick(1);

    // Long enough that a count of held edges breaks the correlation limit
    tick(300);
    pause_for(600, "pause during the first pass");
    tick(700);
    pause_for(150, "pause during the second pass");

    // Back-to-back toggles
    ahb_data.delete();
    ahb_write(REG_CTRL, CTRL_IRQ_EN | CTRL_PAUSE);
    ahb_write(REG_CTRL, CTRL_IRQ_EN);
    ahb_write(REG_CTRL, CTRL_IRQ_EN | CTRL_PAUSE);
    ahb_write(REG_CTRL, CTRL_IRQ_EN);
    ahb_read(REG_CTRL);
    ahb_run();
    if (ahb_data[4] !== CTRL_IRQ_EN) fail($sformatf("pause toggles: CTRL reads 0x%08h", ahb_data[4]));

    // Pause with results queued, together with res_tready low
    while (results_received == 0 || expected.size() == sweep_predicted) tick(1);
    ready_mode = READY_LOW;
    pause_for(100, "pause with res_tready low");
    tick(60);
    ready_mode = READY_HIGH;
    finish_sweep("pause");

    // PAUSE at the end of a sweep
    holds_at_done(1'b1, 10, "pause");
  endtask

  // ===========================================================================
  // resets: each reset alone in mid-traffic
  // ===========================================================================

  // The access is presented while the AHB reset holds ahb_hreadyout low
  task automatic ahb_reset_pulse(input string what);
    longint accepted_before;
    accepted_before = stream_accepted;
    ahb_reset(1'b0);
    tick(3);
    ahb_data.delete();
    ahb_write(REG_TAG, 32'h7);
    ahb_read(REG_TAG);
    ahb_read(REG_ID);
    ahb_read(REG_CTRL);
    ahb_read(REG_REPS);
    ahb_read(REG_ROOTS);
    ahb_read(REG_ZONE);
    ahb_read(REG_SCALE);
    ahb_read(REG_THRESH);
    ahb_read(REG_STATUS);
    tick(24);
    if (ahb_data.size() != 0 || !ahb_address_busy) fail($sformatf("%s: a transfer went ahead during the AHB reset", what));
    ahb_reset(1'b1);
    ahb_run();
    if (ahb_data[1] !== 32'h7)                  fail($sformatf("%s: TAG written at release reads 0x%08h", what, ahb_data[1]));
    if (ahb_data[2] !== ID_VALUE)               fail($sformatf("%s: ID reads 0x%08h", what, ahb_data[2]));
    if (ahb_data[3] !== 32'h0)                  fail($sformatf("%s: CTRL reads 0x%08h", what, ahb_data[3]));
    if (ahb_data[4] !== 32'h1)                  fail($sformatf("%s: REPS reads 0x%08h", what, ahb_data[4]));
    if (ahb_data[5] !== 32'h0101)               fail($sformatf("%s: ROOTS reads 0x%08h", what, ahb_data[5]));
    if (ahb_data[6] !== 32'h0)                  fail($sformatf("%s: ZONE reads 0x%08h", what, ahb_data[6]));
    if (ahb_data[7] !== 32'h0)                  fail($sformatf("%s: SCALE reads 0x%08h", what, ahb_data[7]));
    if (ahb_data[8] !== 32'h0A00)               fail($sformatf("%s: THRESH reads 0x%08h", what, ahb_data[8]));
    if ((ahb_data[9] & ST_STICKY) != 0)         fail($sformatf("%s: STATUS reads 0x%03h", what, ahb_data[9]));
    note($sformatf("%s: %0d spectrum beats accepted during the AHB reset", what, stream_accepted - accepted_before));
  endtask

  task automatic test_resets();
    logic [31:0] perf_before[3];
    logic [31:0] status;
    longint      accepted_before;
    longint      checked_before;
    string       what;

    watchdog = 60000;
    set_irq(1'b1);

    // Core resets of the minimum length and one cycle more, 120 cycles
    // apart. The phase of the two-cycle acceptance starts again at each
    // release, so spec_tready rises an even number of edges after each.
    cfg = make_config(1, 20, 1, 13, default_shift(1), 32'h0A00, 1);
    ahb_data.delete();
    queue_config();
    ahb_run();
    for (int trial = 0; trial < 3; trial++) begin
      core_reset(1'b0);
      tick(reset_cycles() + trial % 2);
      core_reset(1'b1);
      tick(30);
      ahb_write(REG_CTRL, ctrl_value(1'b1));
      checked_before = phase_checked;
      tick(90);
      if (!phase_known || phase_checked == checked_before) fail($sformatf("resets: spec_tready never rose after core reset %0d", trial));
    end
    core_reset(1'b0);
    tick(reset_cycles());
    core_reset(1'b1);
    tick(40);
    check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, ST_ABORT, "resets: armed block reset three times");
    write_reg(REG_STATUS, ST_ABORT);

    // Core reset during accumulation, with spec_tvalid high
    cfg = make_config(2, 20, 1, 13, default_shift(2), 32'h0A00, 1);
    add_preamble(20, 4, 3.0, 0.06);
    run_sweep("resets: first sweep", 0);
    ahb_data.delete();
    ahb_read(REG_PERF_CORR);
    ahb_read(REG_PERF_SWEEP);
    ahb_read(REG_DETECTIONS);
    ahb_run();
    foreach (perf_before[index]) perf_before[index] = ahb_data[index];

    cfg.tag = 2;
    compute(BUILD);
    start_sweep("resets: core reset in accumulation");
    send_occasion(0, 0);
    while (stream_accepted < occasion_target - 130) tick(1);
    if (spec_tvalid !== 1'b1) fail("resets: spec_tvalid is low at the core reset");
    accepted_before = stream_accepted;
    core_reset(1'b0);
    tick(30);
    check_status(ST_CORE_RESET | ST_BUSY | ST_ARMED, ST_CORE_RESET, "resets: core reset held");
    if (stream_accepted != accepted_before) fail("resets: a spectrum beat was accepted in the core reset");

    // A marked beat and a STATUS read in the first cycle after release
    cfg.tag = 3;
    compute(BUILD);
    stream_flush();
    send_occasion(0, 0);
    core_reset(1'b1);
    ahb_read(REG_STATUS);
    tick(60);
    if (stream_accepted != accepted_before) fail("resets: a spectrum beat was accepted after the core reset without START");
    check_status(ST_ABORT | ST_BUSY | ST_ARMED | ST_CORE_RESET | ST_DONE, ST_ABORT, "resets: after the core reset in accumulation");
    check_irq(1'b1, "resets: ABORT");
    write_reg(REG_STATUS, ST_ABORT);
    check_irq(1'b0, "resets: ABORT cleared");
    check_reg(REG_PERF_SWEEP, perf_before[1], "resets: performance kept over a core reset");
    start_sweep("resets: sweep after the core reset in accumulation");
    finish_sweep("resets: sweep after the core reset in accumulation");

    // Core reset during a sweep, START in the first cycle after release
    cfg = make_config(1, 60, 2, 13, default_shift(1), 32'h0A00, 3);
    clear_preambles();
    add_preamble(60, 1, 4.0, 0.06);
    add_preamble(60, 7, 9.0, 0.06);
    add_preamble(61, 3, 2.0, 0.06);
    compute(BUILD);
    start_sweep("resets: core reset in a sweep");
    send_occasion(0, 0);
    while (results_received == 0 || expected.size() == sweep_predicted) tick(1);
    ahb_data.delete();
    ahb_read(REG_PERF_CORR);
    ahb_read(REG_PERF_SWEEP);
    ahb_read(REG_DETECTIONS);
    ahb_run();
    foreach (perf_before[index]) perf_before[index] = ahb_data[index];
    core_reset(1'b0);
    tick(reset_cycles());
    cfg.tag = 4;
    write_reg(REG_TAG, 32'(cfg.tag));
    compute(BUILD);
    compute(PREDICT);
    sweep_predicted = predicted.size();
    check_status(ST_ABORT | ST_DONE | ST_BUSY | ST_CORE_RESET, ST_ABORT | ST_CORE_RESET, "resets: core reset in a sweep, held");
    core_reset(1'b1);
    ahb_data.delete();
    ahb_write(REG_CTRL, ctrl_value(1'b1));
    ahb_run();
    tick(40);
    read_reg(REG_STATUS, status);
    if (status[1]) fail($sformatf("resets: DONE after a core reset in a sweep, STATUS 0x%03h", status));
    if (status[3]) begin
      note("resets: START at the release was refused");
      if (!status[6]) fail($sformatf("resets: no ABORT after a core reset in a sweep, STATUS 0x%03h", status));
      if (status[0] || status[8]) fail($sformatf("resets: a refused START left STATUS 0x%03h", status));
      write_reg(REG_STATUS, ST_ABORT | ST_START_ERR);
      write_ctrl(1'b1);
    end
    else begin
      // The accepted START clears the ABORT of the lost sweep
      note("resets: START at the release was taken");
      if (status[6]) fail($sformatf("resets: ABORT still set after the START at the release was taken, STATUS 0x%03h", status));
    end
    ahb_data.delete();
    ahb_read(REG_PERF_CORR);
    ahb_read(REG_PERF_SWEEP);
    ahb_read(REG_DETECTIONS);
    ahb_run();
    foreach (perf_before[index]) begin
      if (ahb_data[index] !== perf_before[index]) fail($sformatf("resets: performance register %0d changed from %0d to %0d by a core reset", index, perf_before[index], ahb_data[index]));
    end
    send_occasion(0, 0);
    finish_sweep("resets: sweep after the core reset in a sweep");

    // Core reset while res_tready holds the block
    cfg = make_config(1, 90, 2, 13, default_shift(1), 32'h0A00, 5);
    clear_preambles();
    add_preamble(90, 2, 1.0, 0.06);
    add_preamble(90, 5, 6.0, 0.06);
    add_preamble(91, 0, 3.0, 0.06);
    compute(BUILD);
    start_sweep("resets: core reset while stalled");
    send_occasion(0, 0);
    while (results_received == 0 || expected.size() == sweep_predicted) tick(1);
    ready_mode = READY_LOW;
    tick(40);
    core_reset(1'b0);
    tick(reset_cycles());
    core_reset(1'b1);
    tick(60);
    ready_mode = READY_HIGH;
    tick(40);
    check_status(ST_ABORT | ST_BUSY | ST_ARMED | ST_DONE | ST_CORE_RESET, ST_ABORT, "resets: after the core reset while stalled");
    write_reg(REG_STATUS, ST_ABORT);
    cfg.tag = 6;
    run_sweep("resets: sweep after the core reset while stalled", 0);

    // Core resets in sweeps started while the DONE or the ABORT of the sweep
    // before was still set. The START clears the bit, so ABORT stands alone.
    cfg = make_config(1, 95, 1, 13, default_shift(1), 32'h0A00, 7);
    clear_preambles();
    add_preamble(95, 3, 2.0, 0.06);
    add_preamble(95, 8, 5.0, 0.06);
    leave_done = 1'b1;
    run_sweep("resets: sweep that leaves DONE set", 0);
    leave_done = 1'b0;
    perf_before[0] = perf_corr;
    perf_before[1] = perf_sweep;
    perf_before[2] = perf_detections;
    for (int left = 0; left < 2; left++) begin
      what    = (left == 0) ? "resets: core reset in a sweep started with DONE set" : "resets: core reset in a sweep started with ABORT set";
      cfg.tag = 8 + left;
      start_sweep(what);
      check_status(ST_DONE | ST_ABORT, 32'h0, {what, ", after START"});
      send_occasion(0, 0);
      while (expected.size() == sweep_predicted) tick(1);
      core_reset(1'b0);
      tick(reset_cycles());
      core_reset(1'b1);
      tick(40);
      check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, ST_ABORT, what);
      check_figures(perf_before[0], perf_before[1], perf_before[2], what);
    end

    // Core reset while a START made just after a DONE is in flight
    what = "resets: core reset with a START in flight after DONE";
    cfg.tag = 10;
    leave_done = 1'b1;
    run_sweep("resets: sweep before a START in flight", 0);
    leave_done = 1'b0;
    ahb_data.delete();
    ahb_write(REG_CTRL, ctrl_value(1'b1));
    while (!ahb_data_busy || ahb_data_item.address != 16'(REG_CTRL)) tick(1);
    while (ahb_data_busy) tick(1);
    core_reset(1'b0);
    tick(reset_cycles());
    core_reset(1'b1);
    tick(40);
    check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, ST_ABORT, what);
    check_figures(perf_corr, perf_sweep, perf_detections, what);
    write_reg(REG_STATUS, ST_ABORT);

    // AHB reset during accumulation; the sweep keeps its configuration
    cfg = make_config(3, 100, 2, 13, default_shift(3), 32'h0A00, 5);
    clear_preambles();
    add_preamble(100, 3, 7.0, 0.05);
    add_preamble(101, 8, 2.0, 0.05);
    compute(BUILD);
    start_sweep("resets: AHB reset in accumulation");
    send_occasion(0, 0);
    while (stream_accepted < occasion_target - 400) tick(1);
    ahb_reset_pulse("resets: AHB reset in accumulation");
    check_status(ST_BUSY | ST_ARMED | ST_ABORT | ST_DONE, ST_BUSY | ST_ARMED, "resets: after the AHB reset in accumulation");
    set_irq(1'b1);
    finish_sweep("resets: sweep across the AHB reset in accumulation");

    // AHB reset during a paused sweep; the reset clears PAUSE and the sweep resumes
    cfg = make_config(1, 110, 2, 13, default_shift(1), 32'h0A00, 9);
    clear_preambles();
    add_preamble(110, 6, 5.0, 0.06);
    add_preamble(111, 1, 8.0, 0.06);
    compute(BUILD);
    start_sweep("resets: AHB reset in a paused sweep");
    send_occasion(0, 0);
    while (stream_accepted < occasion_target) tick(1);
    tick(400);
    pause_set = 1'b1;
    write_ctrl(1'b0);
    tick(50);
    ahb_reset_pulse("resets: AHB reset in a paused sweep");
    set_irq(1'b1);
    finish_sweep("resets: sweep across the AHB reset");

    // AHB reset while res_tready holds the block
    cfg = make_config(1, 120, 2, 13, default_shift(1), 32'h0A00, 10);
    clear_preambles();
    add_preamble(120, 0, 5.0, 0.06);
    add_preamble(120, 4, 2.0, 0.06);
    add_preamble(121, 9, 1.0, 0.06);
    compute(BUILD);
    start_sweep("resets: AHB reset while stalled");
    send_occasion(0, 0);
    while (results_received == 0 || expected.size() == sweep_predicted) tick(1);
    ready_mode = READY_LOW;
    tick(20);
    ahb_reset_pulse("resets: AHB reset while stalled");
    set_irq(1'b1);
    tick(50);
    ready_mode = READY_HIGH;
    finish_sweep("resets: sweep across the stalled AHB reset");
  endtask

  // ===========================================================================
  // reset_cdc: minimum-length resets at every offset of both crossings
  // ===========================================================================

  localparam int RESET_CORE = 0;
  localparam int RESET_AHB  = 1;
  localparam int RESET_BOTH = 2;

  bit            start_at_release = 1'b0;
  bit            start_caught = 1'b0;
  bit            g2_trial = 1'b0;

  // A START not yet complete when hresetn falls
  function automatic bit start_pending();
    if (ahb_data_busy && ahb_data_item.write && ahb_data_item.address == 16'(REG_CTRL) && ahb_data_item.data[0] &&
        !(ahb_ready_edge === 1'b1 && hclk_edges > data_phase_from)) return 1'b1;
    return ahb_address_busy && ahb_address_item.write && ahb_address_item.address == 16'(REG_CTRL) && ahb_address_item.data[0];
  endfunction

  // Asserted at a random point of the clk cycle, released after exactly the minimum
  task automatic minimum_reset(input int variant);
    #(random_real(test_state, 0.0, 0.85) * clk_period);
    start_caught = (variant != RESET_CORE) && start_pending();
    if (variant != RESET_AHB) core_reset(1'b0);
    if (g2_trial) $display("BENCH MARK g2_case %0t", $realtime);
    if (variant != RESET_CORE) ahb_reset(1'b0);
    #(RESET_MIN_NS);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    if (start_at_release) ahb_write(REG_CTRL, CTRL_START);
    tick(40);
  endtask

  // START without waiting for its data phase, so that offset 0 lies before it lands
  task automatic launch_start();
    ahb_data.delete();
    queue_config();
    ahb_run();
    compute(PREDICT);
    sweep_predicted = predicted.size();
    ahb_write(REG_CTRL, ctrl_value(1'b1));
    while (!ahb_data_busy || ahb_data_item.address != 16'(REG_CTRL)) tick(1);
  endtask

  // Core resets around the end of a sweep. Edge A is the clk edge at which
  // the last result beat is accepted, and the core raises its DONE request
  // at edge A + 2. The last beat comes from zone 1, whose fit ends after the
  // bin stream, so that no search is left after it. A reset whose rst_n falls before the first hclk edge after
  // that must end in ABORT alone, with the figures of the sweep before, and
  // one that falls after it in DONE alone, with the figures of this sweep.
  // Within the setup and hold window of that hclk edge either is allowed.
  localparam real SAMPLE_WINDOW = 0.05;

  localparam int  AT_CLK        = 0;
  localparam int  AT_HCLK       = 1;
  localparam int  AT_CLEARED    = 2;

  // Two sweeps of different figures alternate, so that a kept figure shows
  task automatic resets_at_done();
    model_config_t saved;
    model_config_t end_cfg[2];
    logic [127:0]  beats_one[$];
    logic [127:0]  beats_two[$];
    longint        lag[2];
    logic [31:0]   figures[3];
    logic [31:0]   status;
    logic [31:0]   sweep_figure;
    logic [31:0]   detections;
    longint        target;
    longint        anchor_edge;
    longint        reset_edge;
    longint        done_edge;
    longint        busy_edge;
    int            logged_seen;
    int            since_busy;
    int            mode;
    int            offset;
    int            pick;
    int            clk_first;
    int            clk_last;
    int            trials;
    int            polls;
    int            abort_last;
    int            done_first;
    int            lost_after_beat;
    bit            last_taken;
    bit            clear_queued;
    bit            clear_written;
    bit            clear_done;
    bit            want_abort;
    bit            want_done;
    bit            at_done_edge;
    bit            between;
    bit            after_busy[4];
    string         what;
    string         outcome_name;

    saved = cfg;
    end_cfg[0] = make_config(1, 44, 1, 13, default_shift(1), 32'h0A00, 0);
    end_cfg[1] = make_config(1, 45, 1, 13, default_shift(1), 32'h0A00, 0);
    clear_preambles();
    add_preamble(44, 1, 3.0, 0.06);
    add_preamble(45, 4, 1.0, 0.06);
    add_preamble(45, 1, 6.0, 0.06);
    cfg = end_cfg[0];
    compute(BUILD);
    beats_one = occasion;
    cfg = end_cfg[1];
    compute(BUILD);
    beats_two = occasion;

    // Reference sweeps place edge A after the last spectrum beat
    for (int index = 0; index < 2; index++) begin
      cfg = end_cfg[index];
      occasion = (index == 0) ? beats_one : beats_two;
      start_sweep("reset_cdc: reference for the end of a sweep");
      require_detection(cfg.root_first, 1, "reset_cdc: reference for the end of a sweep");
      sweep_figure = 32'(sweep_cycles_of(cfg));
      send_occasion(0, 0);
      finish_sweep("reset_cdc: reference for the end of a sweep");
      lag[index] = result_last_cycle - occasion_end_cycle;
      if (perf_sweep !== sweep_figure) fail($sformatf("reset_cdc: reference sweep %0d: PERF_SWEEP reads %0d, expected %0d", index, perf_sweep, sweep_figure));
    end
    figures[0] = perf_corr;
    figures[1] = perf_sweep;
    figures[2] = perf_detections;

    // rst_n falls just after clk edges A - 3 to A + 6 or past the window
    clk_first = -3;
    clk_last  = 2 + int'(HCLK_PERIOD / clk_period + 0.5) + 3;
    abort_last      = -100;
    done_first      = 100;
    lost_after_beat = 0;
    at_done_edge    = 1'b0;
    between         = 1'b0;
    foreach (after_busy[index]) after_busy[index] = 1'b0;
    trials = (clk_last - clk_first + 1) + 13 + 1;

    for (int trial = 0; trial < trials; trial++) begin
      if (trial <= clk_last - clk_first) begin
        mode   = AT_CLK;
        offset = clk_first + trial;
        what   = $sformatf("reset_cdc: core reset %0d clk edges after the last result beat", offset);
      end
      else if (trial < trials - 1) begin
        mode   = AT_HCLK;
        offset = trial - (clk_last - clk_first + 1);
        what   = $sformatf("reset_cdc: core reset %0d hclk edges after the last result beat", offset);
      end
      else begin
        mode   = AT_CLEARED;
        offset = 0;
        what   = "reset_cdc: core reset after DONE was cleared";
      end
      pick     = trial % 2;
      cfg      = end_cfg[pick];
      cfg.tag  = trial % 16;
      occasion = (pick == 0) ? beats_one : beats_two;

      start_sweep(what);
      sweep_figure = 32'(sweep_cycles_of(cfg));
      detections   = 32'(sweep_predicted);
      send_occasion(0, 0);
      while (stream_accepted < occasion_target) tick(1);

      // rst_n falls just after clk edge A + offset
      if (mode == AT_CLK) begin
        target = occasion_end_cycle + lag[pick] + 1 + offset;
        while (cycle < target) tick(1);
        last_taken = expected.size() == 0;
        if (last_taken != (offset >= 0)) fail($sformatf("%s: the last result beat came at another edge than in the reference sweep", what));
        core_reset(1'b0);
        #(RESET_MIN_NS);
        core_reset(1'b1);
      end

      // rst_n falls just after an hclk edge, with STATUS read on every hclk cycle
      else begin
        while (expected.size() > 0) tick(1);
        last_taken   = 1'b1;
        clear_done    = mode == AT_CLEARED;
        clear_queued  = 1'b0;
        clear_written = 1'b0;
        logged_item.delete();
        logged_address_end.delete();
        logged_data_end.delete();
        logged_data.delete();
        logged_seen = 0;
        transfer_logging = 1'b1;
        anchor_edge = hclk_edges;
        reset_edge  = -1;
        done_edge   = -1;
        while (reset_edge < 0 || hclk_edges < reset_edge + 14) begin
          if (ahb_queue.size() == 0) ahb_read(REG_STATUS);
          @(posedge hclk);
          #0.5;
          while (logged_seen < logged_item.size()) begin
            if (done_edge < 0 && !logged_item[logged_seen].write && logged_data[logged_seen][1]) done_edge = logged_data_end[logged_seen];
            logged_seen++;
          end

          // The clear of DONE goes ahead of the queued reads, and rst_n falls
          // just after the edge that ends its data phase
          if (clear_done && done_edge >= 0 && !clear_queued) begin
            ahb_queue.delete();
            ahb_write(REG_STATUS, ST_DONE);
            clear_queued = 1'b1;
          end
          clear_written = clear_queued && ahb_data_busy && ahb_data_item.write && ahb_ready_edge === 1'b1 && hclk_edges > data_phase_from;
          if (reset_edge < 0 && (clear_done ? clear_written : hclk_edges >= anchor_edge + offset)) begin
            core_reset(1'b0);
            reset_edge = hclk_edges;
          end
          if (reset_edge >= 0 && hclk_edges == reset_edge + 5) core_reset(1'b1);
        end
        ahb_run();
        transfer_logging = 1'b0;

        // First reads of DONE and of BUSY 0 up to the edge after which rst_n fell
        done_edge = -1;
        busy_edge = -1;
        foreach (logged_data[index]) begin
          if (logged_item[index].write || logged_data_end[index] > reset_edge) continue;
          if (done_edge < 0 && logged_data[index][1]) done_edge = logged_data_end[index];
          if (done_edge >= 0 && busy_edge < 0 && !logged_data[index][0]) busy_edge = logged_data_end[index];
        end
        since_busy = int'(reset_edge - busy_edge);
        if (mode == AT_HCLK && done_edge >= 0 && reset_edge == done_edge) at_done_edge = 1'b1;
        if (mode == AT_HCLK && done_edge >= 0 && busy_edge < 0) between = 1'b1;
        if (mode == AT_HCLK && busy_edge >= 0 && since_busy < 4) after_busy[since_busy] = 1'b1;
        note($sformatf("%s: DONE read at %0d, BUSY 0 at %0d, rst_n fell after %0d", what, (done_edge < 0) ? -1 : done_edge - anchor_edge,
                       (busy_edge < 0) ? -1 : busy_edge - anchor_edge, reset_edge - anchor_edge));
      end

      // Outcome by the time at which rst_n fell
      polls = 0;
      tick(40);
      read_reg(REG_STATUS, status);
      while (status[7] && polls < 20) begin
        read_reg(REG_STATUS, status);
        polls++;
      end
      want_abort = !last_taken || reset_fall_time < request_edge_time || reset_fall_time < sample_edge_time - SAMPLE_WINDOW;
      want_done  = last_taken && reset_fall_time > sample_edge_time + SAMPLE_WINDOW;
      outcome_name = want_abort ? "ABORT alone" : want_done ? "DONE alone" : "DONE or ABORT alone";
      if ((status & (ST_BUSY | ST_ARMED | ST_CORE_RESET)) != 0) fail($sformatf("%s: STATUS 0x%03h after the reset", what, status));
      if (mode == AT_CLEARED) begin
        if (status[1] || status[6]) fail($sformatf("%s: STATUS 0x%03h, expected neither DONE nor ABORT", what, status));
      end
      else if (status[1] == status[6] || (want_abort && !status[6]) || (want_done && !status[1])) begin
        fail($sformatf("%s: STATUS 0x%03h, expected %s (rst_n fell %.3f ns after edge A, the DONE request is sampled at %.3f ns)",
                       what, status, outcome_name, reset_fall_time - result_last_time, sample_edge_time - result_last_time));
      end

      // ABORT keeps the figures of the sweep before
      if (status[6]) begin
        check_figures(figures[0], figures[1], figures[2], what);
      end
      else begin
        check_figures(figures[0], sweep_figure, detections, what);
        figures[1] = sweep_figure;
        figures[2] = detections;
      end
      if (mode == AT_CLK) begin
        if (status[6] && offset > abort_last) abort_last = offset;
        if (status[1] && offset < done_first) done_first = offset;
        if (status[6] && last_taken) lost_after_beat++;
      end
      write_reg(REG_STATUS, ST_STICKY);
    end

    note($sformatf("reset_cdc: core resets from clk edge A %0d to A + %0d: ABORT up to A + %0d, DONE from A + %0d, %0d DONE lost after the last beat",
                   clk_first, clk_last, abort_last, done_first, lost_after_beat));
    if (done_first <= abort_last || lost_after_beat == 0 || done_first > clk_last) fail("reset_cdc: the core resets did not cross the window in which DONE is lost");
    if (!at_done_edge || !between) fail("reset_cdc: no core reset on the first read of DONE or before BUSY fell");
    foreach (after_busy[index]) if (!after_busy[index]) fail($sformatf("reset_cdc: no core reset %0d hclk cycles after BUSY read 0", index));
    cfg = saved;
    clear_preambles();
    add_preamble(33, 0, 4.0, 0.07);
    compute(BUILD);
  endtask

  task automatic test_reset_cdc();
    logic [31:0] status;
    longint      start_cycle;
    int          start_window;
    int          arm_cycles;
    int          done_window;
    int          trials;
    int          offset;
    bit          armed_before;
    bit          ready_seen;
    model_config_t saved;
    string       what;
    string       variant_name[3];

    variant_name[RESET_CORE] = "core reset";
    variant_name[RESET_AHB]  = "AHB reset";
    variant_name[RESET_BOTH] = "both resets";
    watchdog = 500000;
    cfg = make_config(1, 33, 1, 0, default_shift(1), 32'h0A00, 0);
    add_preamble(33, 0, 4.0, 0.07);
    compute(BUILD);

    // Lengths of both crossings, from a clean sweep
    set_irq(1'b1);
    launch_start();
    start_cycle = cycle;
    while (spec_tready !== 1'b1) begin
      tick(1);
      if (cycle - start_cycle > 300) begin
        fail("reset_cdc: the block never armed");
        finish_bench();
      end
    end
    arm_cycles   = int'(cycle - start_cycle);
    start_window = arm_cycles + int'(4.0 * HCLK_PERIOD / clk_period) + 4;
    ahb_run();
    send_occasion(0, 0);
    finish_sweep("reset_cdc: first sweep");
    done_window = int'(irq_rise_cycle - result_last_cycle) + int'(4.0 * HCLK_PERIOD / clk_period) + 4;
    trials = (start_window > done_window) ? start_window : done_window;
    note($sformatf("reset_cdc: START crossing %0d cycles, DONE crossing %0d cycles", start_window, done_window));
    set_irq(1'b0);

    for (int variant = RESET_CORE; variant <= RESET_BOTH; variant++) begin
      for (int trial = 0; trial < trials; trial++) begin

        // START crossing
        offset  = trial % start_window;
        cfg.tag = (trial + variant) % 16;
        what    = $sformatf("%s %0d cycles into START", variant_name[variant], offset);
        launch_start();
        armed_before = 1'b0;
        repeat (offset) begin
          tick(1);
          if (spec_tready === 1'b1) armed_before = 1'b1;
        end
        // Marks an AHB reset that can fall after the capture window and up to
        // the arm, where release 1.4 changed the outcome. The arm is taken two
        // or three cycles before spec_tready is seen, and the AHB reset flag
        // two edges after hresetn falls, so such a fall lies 4 or 5 cycles
        // before the clean sweep's spec_tready. A cycle either side is marked
        // as well for the jitter of the START crossing.
        g2_trial = (variant == RESET_AHB) && offset >= arm_cycles - 6 && offset <= arm_cycles - 3;

        // After an AHB reset alone, START again with the reset values at once
        start_at_release = (variant == RESET_AHB);
        minimum_reset(variant);
        start_at_release = 1'b0;
        ahb_run();
        read_reg(REG_STATUS, status);
        case (variant)
          RESET_CORE: begin
            if ((status & (ST_BUSY | ST_ARMED | ST_CORE_RESET | ST_DONE)) != 0 || status[6] == status[3]) begin
              fail($sformatf("%s: STATUS 0x%03h, expected ABORT or START_ERR alone", what, status));
            end
          end
          RESET_AHB: begin
            if ((status & ST_STICKY & ~ST_START_ERR) != 0) fail($sformatf("%s: STATUS 0x%03h after an AHB reset", what, status));
            if (start_caught) begin
              // Written after the release on the reset values, so the START at the release finds it in flight
              note($sformatf("%s: START under way at the fall taken after the release", what));
              if (!status[0] || !status[3]) fail($sformatf("%s: START under way at the fall, but STATUS 0x%03h", what, status));
            end
            else if (!status[3]) begin
              note($sformatf("%s: START at the release taken", what));
              if (!status[0]) fail($sformatf("%s: START at the release taken, but STATUS 0x%03h", what, status));
            end
            if (start_caught || !status[3]) begin
              saved = cfg;
              cfg = make_config(1, 1, 1, 0, 0, 32'h0A00, 0);
              expected.delete();
              compute(PREDICT);
              sweep_predicted = predicted.size();
              cfg = saved;
            end
            if (armed_before && !status[0]) fail($sformatf("%s: the armed occasion was lost, STATUS 0x%03h", what, status));
            ready_seen = 1'b0;
            repeat (8) begin
              tick(1);
              if (spec_tready === 1'b1) ready_seen = 1'b1;
            end
            if (status[0] !== status[8] || status[0] !== ready_seen) begin
              fail($sformatf("%s: BUSY, ARMED and spec_tready disagree (STATUS 0x%03h, spec_tready %b)", what, status, ready_seen));
            end
          end
          default: begin
            // A START under way at the fall is written after the AHB release,
            // and taken or refused as CORE_RESET still reads 1 or not
            if (start_caught && status[0]) begin
              note($sformatf("%s: START under way at the fall taken after the release", what));
              if ((status & (ST_STICKY | ST_CORE_RESET)) != 0) fail($sformatf("%s: START taken, but STATUS 0x%03h", what, status));
              saved = cfg;
              cfg = make_config(1, 1, 1, 0, 0, 32'h0A00, 0);
              expected.delete();
              compute(PREDICT);
              sweep_predicted = predicted.size();
              cfg = saved;
            end
            else if ((status & (ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET) & ~(start_caught ? ST_START_ERR : 32'h0)) != 0) begin
              fail($sformatf("%s: STATUS 0x%03h, expected all clear", what, status));
            end
          end
        endcase
        if (g2_trial) $display("BENCH MARK g2_end %0t", $realtime);
        g2_trial = 1'b0;
        write_reg(REG_STATUS, ST_STICKY);

        // Recovery, then the DONE crossing
        if (!status[0]) begin
          expected.delete();
          start_sweep({what, ", recovery"});
        end
        send_occasion(0, 0);
        while (stream_accepted < occasion_target || expected.size() > 0) begin
          tick(1);
          if (cycle - stream_last_cycle > timeout_of(cfg)) begin
            fail($sformatf("%s: %0d result beats never came", what, expected.size()));
            finish_bench();
          end
        end
        if (sweep_predicted == 0) wait_status(ST_DONE, 1000, {what, ", sweep without results"});
        offset = trial % done_window;
        what   = $sformatf("%s %0d cycles after the last result", variant_name[variant], offset);
        tick(offset + 1);
        minimum_reset(variant);
        read_reg(REG_STATUS, status);
        if (status[0] || status[8]) fail($sformatf("%s: STATUS 0x%03h, still busy", what, status));
        case (variant)
          RESET_CORE: if (status[1] == status[6]) fail($sformatf("%s: STATUS 0x%03h, expected DONE or ABORT alone", what, status));
          RESET_AHB:  if (status[6]) fail($sformatf("%s: ABORT after an AHB reset, STATUS 0x%03h", what, status));
          default:    if ((status & ST_STICKY) != 0) fail($sformatf("%s: STATUS 0x%03h, expected all clear", what, status));
        endcase
        write_reg(REG_STATUS, ST_STICKY);
        check_status(ST_STICKY | ST_BUSY | ST_ARMED, 32'h0, {what, ", cleared"});
      end
    end

    // Core reset of an armed block at each phase of hclk; BUSY and the reset
    // flag cross separately, and either order must give ABORT
    for (int trial = 0; trial < 24; trial++) begin
      what = $sformatf("core reset of an armed block, phase %0d", trial);
      ahb_data.delete();
      queue_config();
      ahb_write(REG_CTRL, ctrl_value(1'b1));
      ahb_run();
      wait_status(ST_ARMED | ST_BUSY, 64, what);
      tick(1 + trial % 5);
      minimum_reset(RESET_CORE);
      check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, ST_ABORT, what);
      write_reg(REG_STATUS, ST_ABORT);
    end

    resets_at_done();

    set_irq(1'b1);
    cfg.tag = 15;
    run_sweep("reset_cdc: last sweep", 0);
  endtask

  // ===========================================================================
  // config: registers, configuration errors, sticky bits and the interrupt
  // ===========================================================================

  task automatic start_refused(input logic [31:0] error_bit, input string what);
    write_ctrl(1'b1);
    check_status(ST_CFG_ERR | ST_START_ERR, error_bit, what);
    if (irq_enable) check_irq(1'b1, what);
    write_reg(REG_STATUS, error_bit);
    check_status(error_bit, 32'h0, {what, ", cleared"});
    if (irq_enable) check_irq(1'b0, {what, ", cleared"});
  endtask

  task automatic test_config();
    model_config_t good;
    watchdog = 60000;

    // Reset values
    ahb_data.delete();
    ahb_read(REG_ID);
    ahb_read(REG_VERSION);
    ahb_read(REG_CTRL);
    ahb_read(REG_STATUS);
    ahb_read(REG_REPS);
    ahb_read(REG_ROOTS);
    ahb_read(REG_ZONE);
    ahb_read(REG_SCALE);
    ahb_read(REG_THRESH);
    ahb_read(REG_TAG);
    ahb_read(REG_PERF_CORR);
    ahb_read(REG_PERF_SWEEP);
    ahb_read(REG_DETECTIONS);
    ahb_run();
    if (ahb_data[0] !== ID_VALUE)      fail($sformatf("ID reads 0x%08h", ahb_data[0]));
    if (ahb_data[1] !== VERSION_VALUE) fail($sformatf("%sVERSION reads 0x%08h, expected 0x%08h", CHANGED, ahb_data[1], VERSION_VALUE));
    if (ahb_data[2] !== 32'h0)         fail($sformatf("CTRL reads 0x%08h after reset", ahb_data[2]));
    if (ahb_data[3] !== 32'h0)         fail($sformatf("STATUS reads 0x%08h after reset", ahb_data[3]));
    if (ahb_data[4] !== 32'h1)         fail($sformatf("REPS reads 0x%08h after reset", ahb_data[4]));
    if (ahb_data[5] !== 32'h0101)      fail($sformatf("ROOTS reads 0x%08h after reset", ahb_data[5]));
    if (ahb_data[6] !== 32'h0)         fail($sformatf("ZONE reads 0x%08h after reset", ahb_data[6]));
    if (ahb_data[7] !== 32'h0)         fail($sformatf("SCALE reads 0x%08h after reset", ahb_data[7]));
    if (ahb_data[8] !== 32'h0A00)      fail($sformatf("THRESH reads 0x%08h after reset", ahb_data[8]));
    if (ahb_data[9] !== 32'h0)         fail($sformatf("TAG reads 0x%08h after reset", ahb_data[9]));
    if (ahb_data[10] !== 32'h0 || ahb_data[11] !== 32'h0 || ahb_data[12] !== 32'h0) fail("performance registers are not 0 after reset");
    if (ahb_irq !== 1'b0) fail("ahb_irq is high after reset");

    // Field widths and read-only words
    ahb_data.delete();
    ahb_write(REG_REPS,      32'hFFFF_FFFF);
    ahb_write(REG_ROOTS,     32'hFFFF_FFFF);
    ahb_write(REG_ZONE,      32'hFFFF_FFFF);
    ahb_write(REG_SCALE,     32'hFFFF_FFFF);
    ahb_write(REG_THRESH,    32'hFFFF_FFFF);
    ahb_write(REG_TAG,       32'hFFFF_FFFF);
    ahb_write(REG_CTRL,      32'hFFFF_FFFE);
    ahb_write(REG_ID,        32'h0);
    ahb_write(REG_VERSION,   32'h0);
    ahb_write(REG_PERF_CORR, 32'hFFFF_FFFF);
    ahb_read(REG_REPS);
    ahb_read(REG_ROOTS);
    ahb_read(REG_ZONE);
    ahb_read(REG_SCALE);
    ahb_read(REG_THRESH);
    ahb_read(REG_TAG);
    ahb_read(REG_CTRL);
    ahb_read(REG_ID);
    ahb_read(REG_VERSION);
    ahb_read(REG_PERF_CORR);
    ahb_read(REG_STATUS);
    ahb_run();
    if (ahb_data[10] !== 32'hF)         fail($sformatf("REPS reads 0x%08h after writing ones", ahb_data[10]));
    if (ahb_data[11] !== 32'hFFFF)      fail($sformatf("ROOTS reads 0x%08h after writing ones", ahb_data[11]));
    if (ahb_data[12] !== 32'hFF)        fail($sformatf("ZONE reads 0x%08h after writing ones", ahb_data[12]));
    if (ahb_data[13] !== 32'h1F)        fail($sformatf("SCALE reads 0x%08h after writing ones", ahb_data[13]));
    if (ahb_data[14] !== 32'hFFFF)      fail($sformatf("THRESH reads 0x%08h after writing ones", ahb_data[14]));
    if (ahb_data[15] !== 32'hF)         fail($sformatf("TAG reads 0x%08h after writing ones", ahb_data[15]));
    if (ahb_data[16] !== 32'h6)         fail($sformatf("CTRL reads 0x%08h after writing ones without START", ahb_data[16]));
    if (ahb_data[17] !== ID_VALUE)      fail($sformatf("ID reads 0x%08h after a write", ahb_data[17]));
    if (ahb_data[18] !== VERSION_VALUE) fail($sformatf("%sVERSION reads 0x%08h after a write, expected 0x%08h", CHANGED, ahb_data[18], VERSION_VALUE));
    if (ahb_data[19] !== 32'h0)         fail($sformatf("PERF_CORR reads 0x%08h after a write", ahb_data[19]));
    if (ahb_data[20] !== 32'h0)         fail($sformatf("STATUS reads 0x%08h after writing ones elsewhere", ahb_data[20]));
    if (ahb_irq !== 1'b0) fail("ahb_irq is high with IRQ_EN and no status bit");
    write_reg(REG_CTRL, 32'h0);

    // Unmapped addresses and narrow writes
    ahb_data.delete();
    ahb_write(REG_REPS, 32'h3);
    ahb_write(12'h034,  32'hFFFF_FFFF);
    ahb_write(12'hFFC,  32'hFFFF_FFFF);
    ahb_write(REG_REPS, 32'h5, HSIZE_BYTE);
    ahb_write(REG_REPS, 32'h6, HSIZE_HALF);
    ahb_write(REG_CTRL, 32'h1, HSIZE_BYTE);
    ahb_write(REG_CTRL, 32'h1, 3'b011);
    ahb_read(12'h034);
    ahb_read(12'h100);
    ahb_read(12'hFFC);
    ahb_read(REG_REPS);
    ahb_read(REG_STATUS);
    ahb_read(12'h40C);
    ahb_run();
    if (ahb_data[7] !== 32'h0)  fail($sformatf("address 0x034 reads 0x%08h", ahb_data[7]));
    if (ahb_data[8] !== 32'h0)  fail($sformatf("address 0x100 reads 0x%08h", ahb_data[8]));
    if (ahb_data[9] !== 32'h0)  fail($sformatf("address 0xFFC reads 0x%08h", ahb_data[9]));
    if (ahb_data[10] !== 32'h3) fail($sformatf("REPS reads 0x%08h after narrow writes", ahb_data[10]));
    if (ahb_data[11] !== 32'h0) fail($sformatf("a narrow START acted, STATUS 0x%03h", ahb_data[11]));
    if (ahb_data[12] !== 32'h0) fail($sformatf("address 0x40C reads 0x%08h", ahb_data[12]));
    if (error_responses != 6) fail($sformatf("%s%0d ERROR responses to the six transfers outside the register map", CHANGED, error_responses));

    // Each illegal field, with the interrupt
    good = make_config(1, 138, 2, 2, default_shift(1), 32'h0600, 15);
    set_irq(1'b1);
    for (int field = 0; field < 8; field++) begin
      cfg = good;
      case (field)
        0: cfg.reps       = 0;
        1: cfg.reps       = 13;
        2: cfg.root_first = 0;
        3: cfg.root_first = 139;
        4: cfg.root_count = 0;
        5: cfg.root_count = 139;
        6: cfg.ncs        = 1;
        default: cfg.ncs  = 70;
      endcase
      ahb_data.delete();
      queue_config();
      ahb_run();
      start_refused(ST_CFG_ERR, $sformatf("illegal configuration %0d", field));
      if (spec_tready !== 1'b0) fail($sformatf("illegal configuration %0d armed the block", field));
    end

    // Boundary sweep: the last root wraps to the first, 69 zones, interrupt off
    cfg = good;
    add_preamble(138, 0, 0.0, 0.06);
    add_preamble(138, 68, 1.0, 0.06);
    add_preamble(1, 30, 0.5, 0.06);
    compute(BUILD);
    set_irq(1'b0);
    start_sweep("config: boundary sweep");
    wait_status(ST_ARMED | ST_BUSY, 64, "config: arm");
    start_refused(ST_START_ERR, "START while busy");

    // An illegal START while busy is a configuration error only
    write_reg(REG_ZONE, 32'd1);
    start_refused(ST_CFG_ERR, "illegal START while busy");
    ahb_data.delete();
    ahb_write(REG_REPS, 32'd12);
    ahb_write(REG_ZONE, 32'd13);
    ahb_write(REG_ROOTS, 32'h0705);
    ahb_write(REG_SCALE, 32'd3);
    ahb_write(REG_TAG, 32'd2);
    ahb_run();

    // Write 0 keeps sticky bits, write 1 clears its own bit only
    write_ctrl(1'b1);
    write_reg(REG_ZONE, 32'd1);
    write_ctrl(1'b1);
    check_status(ST_CFG_ERR | ST_START_ERR, ST_CFG_ERR | ST_START_ERR, "both errors");
    write_reg(REG_STATUS, 32'h0);
    check_status(ST_CFG_ERR | ST_START_ERR, ST_CFG_ERR | ST_START_ERR, "both errors after writing 0");
    write_reg(REG_STATUS, ST_START_ERR | ST_BUSY | ST_ARMED | ST_CORE_RESET);
    check_status(ST_CFG_ERR | ST_START_ERR | ST_BUSY | ST_ARMED, ST_CFG_ERR | ST_BUSY | ST_ARMED, "START_ERR cleared");
    write_reg(REG_STATUS, ST_CFG_ERR);
    check_status(ST_STICKY, 32'h0, "CFG_ERR cleared");

    send_occasion(0, 0);
    while (stream_accepted < occasion_target || expected.size() > 0) tick(1);
    tick(200);
    if (ahb_irq !== 1'b0) fail("ahb_irq is high with IRQ_EN clear");
    check_status(ST_DONE | ST_BUSY, ST_DONE, "config: DONE with IRQ_EN clear");
    set_irq(1'b1);
    check_irq(1'b1, "IRQ_EN set with DONE pending");
    finish_sweep("config: boundary sweep");

    // Writes just before and just after START, and a second START in flight
    cfg = make_config(2, 64, 1, 17, default_shift(2), 32'h0900, 3);
    clear_preambles();
    add_preamble(64, 4, 3.0, 0.06);
    add_preamble(64, 6, 14.0, 0.05);
    compute(BUILD);
    compute(PREDICT);
    sweep_predicted = predicted.size();
    cfg.tag = 9;
    ahb_data.delete();
    queue_config();
    ahb_write(REG_TAG,    32'h3);
    ahb_write(REG_CTRL,   ctrl_value(1'b1));
    ahb_write(REG_CTRL,   ctrl_value(1'b1));
    ahb_write(REG_TAG,    32'hC);
    ahb_write(REG_SCALE,  32'h2);
    ahb_write(REG_ZONE,   32'h5);
    ahb_write(REG_REPS,   32'h1);
    ahb_write(REG_THRESH, 32'h0001);
    ahb_write(REG_ROOTS,  32'h0305);
    ahb_run();
    check_status(ST_CFG_ERR | ST_START_ERR, ST_START_ERR, "second START in flight");
    write_reg(REG_STATUS, ST_START_ERR);
    check_irq(1'b0, "START_ERR cleared");
    check_reg(REG_TAG, 32'hC, "TAG written after START");
    cfg.tag = 3;
    send_occasion(0, 0);
    watch_busy_to_done("config: end of the held-configuration sweep");
    finish_sweep("config: configuration held at START");

    // The largest root count is legal, and a core reset ends it
    cfg = make_config(1, 1, 138, 0, default_shift(1), 32'h0A00, 0);
    ahb_data.delete();
    queue_config();
    ahb_run();
    write_ctrl(1'b1);
    wait_status(ST_ARMED | ST_BUSY, 64, "config: 138 roots");
    check_status(ST_CFG_ERR | ST_START_ERR, 32'h0, "138 roots");
    core_reset(1'b0);
    tick(reset_cycles());
    core_reset(1'b1);
    tick(40);
    check_status(ST_ABORT | ST_BUSY | ST_ARMED | ST_CORE_RESET, ST_ABORT, "138 roots aborted");
    check_irq(1'b1, "ABORT");
    write_reg(REG_STATUS, ST_ABORT);
    check_irq(1'b0, "ABORT cleared");
  endtask

  // ===========================================================================
  // saturation: full-scale inputs over twelve repetitions
  // ===========================================================================

  task automatic test_saturation();
    int shifts[3];
    shifts[0] = 0;
    shifts[1] = 15;
    shifts[2] = 16;
    watchdog = 40000;
    set_irq(1'b1);
    cfg = make_config(12, 7, 1, 13, 0, 32'h0A00, 11);
    add_preamble(7, 2, 4.0, 2.5);
    noise_sigma = 0.02;
    compute(BUILD);

    // Extreme codes on every antenna in every repetition
    foreach (occasion[index]) begin
      if (index % SUBCARRIERS < 10) occasion[index] = {8{16'h8000}};
      else if (index % SUBCARRIERS < 20) occasion[index] = {8{16'h7FFF}};
      else if (index % SUBCARRIERS < 25) occasion[index] = {4{16'h7FFF, 16'h8000}};
    end

    foreach (shifts[index]) begin
      cfg.shift = shifts[index];
      start_sweep($sformatf("saturation, product shift %0d", cfg.shift));
      send_occasion(0, 0);
      finish_sweep($sformatf("saturation, product shift %0d", cfg.shift));
    end
  endtask

  // ===========================================================================
  // zones: one zone, 69 zones, zone edges and a flat peak
  // ===========================================================================

  task automatic test_zones();
    watchdog = 250000;
    set_irq(1'b1);
    noise_sigma = 0.005;

    // One zone of all bins
    cfg = make_config(1, 25, 1, 0, default_shift(1), 32'h0800, 1);
    add_preamble(25, 0, 20.0, 0.07);
    compute(BUILD);
    start_sweep("zones: N_CS 0");
    require_detection(25, 0, "zones: N_CS 0");
    send_occasion(0, 0);
    finish_sweep("zones: N_CS 0");

    // 69 zones of two lags
    cfg = make_config(1, 31, 1, 2, default_shift(1), 32'h0600, 2);
    clear_preambles();
    add_preamble(31, 0, 0.0, 0.06);
    add_preamble(31, 5, 1.0, 0.06);
    add_preamble(31, 40, 0.0, 0.06);
    add_preamble(31, 68, 1.0, 0.06);
    compute(BUILD);
    start_sweep("zones: N_CS 2");
    require_detection(31, 0, "zones: N_CS 2");
    require_detection(31, 5, "zones: N_CS 2");
    require_detection(31, 40, "zones: N_CS 2");
    require_detection(31, 68, "zones: N_CS 2");
    send_occasion(0, 0);
    finish_sweep("zones: N_CS 2");

    // Zero delay and the last delay of a zone on several shifts, then a strong
    // preamble at shift 1 delay 0 beside a weak one at shift 2 delay 6
    noise_sigma = 0.01;
    cfg = make_config(1, 50, 2, 13, default_shift(1), 32'h0800, 3);
    clear_preambles();
    add_preamble(50, 0, 0.0, 0.05);
    add_preamble(50, 3, 12.0, 0.05);
    add_preamble(50, 6, 0.0, 0.05);
    add_preamble(50, 9, 12.0, 0.05);
    add_preamble(51, 1, 0.0, 0.10);
    add_preamble(51, 2, 6.0, 0.05);
    compute(BUILD);
    start_sweep("zones: edges");
    require_detection(50, 0, "zones: zero delay");
    require_detection(50, 3, "zones: last delay of zone 3");
    require_detection(50, 6, "zones: zero delay of zone 6");
    require_detection(50, 9, "zones: last delay of zone 9");
    require_detection(51, 1, "zones: strong preamble");
    require_detection(51, 2, "zones: weak preamble beside it");
    send_occasion(0, 0);
    finish_sweep("zones: edges");

    // Every legal zone length, with preambles in the second zone and the last
    noise_sigma = 0.005;
    for (int ncs = 2; ncs <= 69; ncs++) begin
      cfg = make_config(1, 2 * ncs - 3, 1, ncs, default_shift(1), 32'h0A00, ncs % 16);
      clear_preambles();
      add_preamble(cfg.root_first, 1, 0.0, 0.05);
      add_preamble(cfg.root_first, zone_count(ncs) - 1, real'(ncs - 1) * 0.5, 0.05);
      compute(BUILD);
      start_sweep($sformatf("zones: N_CS %0d", ncs));
      require_detection(cfg.root_first, 1, $sformatf("zones: N_CS %0d, second zone", ncs));
      require_detection(cfg.root_first, zone_count(ncs) - 1, $sformatf("zones: N_CS %0d, last zone", ncs));
      send_occasion(0, 0);
      finish_sweep($sformatf("zones: N_CS %0d", ncs));
    end

    // A tone on subcarrier 0 alone gives a flat profile of equal bins
    cfg = make_config(1, 77, 1, 13, 11, 32'h0080, 4);
    occasion.delete();
    for (int k = 0; k < SUBCARRIERS; k++) occasion.push_back((k == 0) ? {4{16'h0000, 16'h4000}} : 128'h0);
    start_sweep("zones: flat peak");
    send_occasion(0, 0);
    finish_sweep("zones: flat peak");
  endtask

  // ===========================================================================
  // framing: symbol length errors, misplaced marks, resynchronization
  // ===========================================================================

  task automatic send_and_wait(input int count, input string what);
    longint target;
    int     waited;
    target = stream_accepted + stream_queue.size();
    waited = 0;
    while (stream_accepted < target) begin
      tick(1);
      waited++;
      if (waited > 4 * count + 200) begin
        fail($sformatf("%s: %0d beats still waiting", what, target - stream_accepted));
        finish_bench();
      end
    end
    tick(8);
  endtask

  task automatic framing_error(input logic [31:0] error_bit, input bit armed, input string what);
    wait_status(error_bit, 40, what);
    check_status(ST_LEN_ERR | ST_MARK_ERR | ST_ARMED | ST_BUSY, error_bit | (armed ? ST_ARMED : 32'h0) | ST_BUSY, what);
    check_irq(1'b1, what);
    write_reg(REG_STATUS, error_bit);
    check_irq(1'b0, {what, ", cleared"});
  endtask

  task automatic test_framing();
    string what;
    int    partial;

    watchdog = 40000;
    set_irq(1'b1);
    cfg = make_config(2, 70, 1, 13, default_shift(2), 32'h0800, 6);
    add_preamble(70, 5, 6.0, 0.06);
    compute(BUILD);
    start_sweep("framing");
    wait_status(ST_ARMED | ST_BUSY, 64, "framing: arm");

    // Unmarked beats before the first mark, one of them with tlast
    for (int index = 0; index < 30; index++) queue_beat(random_beat(test_state), 1'b0, index == 20, 0);
    send_and_wait(30, "framing: beats before the first mark");
    check_status(ST_STICKY, 32'h0, "framing: unmarked beats");

    // Short symbol
    for (int index = 0; index < 60; index++) queue_beat(random_beat(test_state), index == 0, index == 59, 0);
    send_and_wait(60, "framing: short symbol");
    framing_error(ST_LEN_ERR, 1'b1, "framing: short symbol");

    // Long symbol; its tail is discarded in the hunt
    for (int index = 0; index < 145; index++) queue_beat(random_beat(test_state), index == 0, index == 144, 0);
    send_and_wait(145, "framing: long symbol");
    framing_error(ST_LEN_ERR, 1'b1, "framing: long symbol");

    // No tlast at the end of the second repetition
    for (int index = 0; index < 2 * SUBCARRIERS; index++) begin
      queue_beat(random_beat(test_state), index == 0, index == SUBCARRIERS - 1, 0);
    end
    send_and_wait(2 * SUBCARRIERS, "framing: missing tlast");
    framing_error(ST_LEN_ERR, 1'b1, "framing: missing tlast");

    // A mark in mid symbol starts a new occasion
    for (int index = 0; index < 80; index++) queue_beat(random_beat(test_state), index == 0, 1'b0, 0);
    for (int index = 0; index < SUBCARRIERS; index++) begin
      queue_beat(random_beat(test_state), index == 0, index == SUBCARRIERS - 1, 0);
    end
    send_and_wait(80 + SUBCARRIERS, "framing: mark in mid symbol");
    framing_error(ST_MARK_ERR, 1'b1, "framing: mark in mid symbol");

    // The real occasion marks the first beat of the second repetition
    send_occasion(0, 0);
    send_and_wait(occasion.size(), "framing: occasion");
    framing_error(ST_MARK_ERR, 1'b0, "framing: mark at a symbol boundary");
    check_status(ST_STICKY, 32'h0, "framing: before DONE");
    finish_sweep("framing");

    // A beat with both tuser and tlast while hunting, in mid symbol, as the
    // 139th beat of a symbol, as the first beat of the second repetition and
    // as the last beat of the occasion. The hunt then discards unmarked beats,
    // and the next marked occasion is swept.
    for (int place = 0; place < 5; place++) begin
      case (place)
        0:       partial = 0;
        1:       partial = 70;
        2:       partial = SUBCARRIERS - 1;
        3:       partial = SUBCARRIERS;
        default: partial = 2 * SUBCARRIERS - 1;
      endcase
      what    = $sformatf("framing: tuser with tlast after %0d beats of an occasion", partial);
      cfg.tag = 8 + place;
      start_sweep(what);
      for (int index = 0; index < partial; index++) begin
        queue_beat(random_beat(test_state), index == 0, (index % SUBCARRIERS) == SUBCARRIERS - 1, 0);
      end
      queue_beat(random_beat(test_state), 1'b1, 1'b1, 0);
      for (int index = 0; index < 20; index++) queue_beat(random_beat(test_state), 1'b0, 1'b0, 0);
      send_and_wait(partial + 21, what);
      framing_error((partial == 0) ? ST_LEN_ERR : ST_LEN_ERR | ST_MARK_ERR, 1'b1, what);
      send_occasion(0, 0);
      finish_sweep(what);
    end
  endtask

  // ===========================================================================
  // occasions: back-to-back occasions and DONE after the last beat
  // ===========================================================================

  task automatic test_occasions();
    model_config_t first;
    model_config_t second;
    logic [127:0]  first_beats[$];
    logic [127:0]  second_beats[$];
    logic [31:0]   status;
    longint        base;
    longint        first_end;
    longint        held_from;

    watchdog = 40000;
    set_irq(1'b1);
    first  = make_config(1, 80, 1, 13, default_shift(1), 32'h0800, 1);
    second = make_config(3, 81, 1, 23, default_shift(3), 32'h0800, 2);
    add_preamble(80, 3, 2.0, 0.06);
    add_preamble(81, 1, 15.0, 0.06);
    add_preamble(81, 4, 3.0, 0.05);
    cfg = first;
    compute(BUILD);
    first_beats = occasion;
    cfg = second;
    compute(BUILD);
    second_beats = occasion;

    // The source offers the second occasion right behind the first
    base = stream_accepted;
    occasion = first_beats;
    send_occasion(0, 0);
    occasion = second_beats;
    send_occasion(0, 0);
    cfg = first;
    occasion = first_beats;
    occasion_target = base + SUBCARRIERS;
    start_sweep("occasions: first");
    finish_sweep("occasions: first");
    first_end = occasion_end_cycle;
    tick(100);
    if (stream_accepted != base + SUBCARRIERS) fail($sformatf("occasions: %0d beats accepted before the second START", stream_accepted - base));

    // The second START's repetition count applies to the waiting occasion
    cfg = second;
    occasion = second_beats;
    occasion_target = base + SUBCARRIERS * (1 + second.reps);
    hold_last = 300;
    start_sweep("occasions: second");
    if (sweep_predicted == 0) fail("occasions: the second occasion holds no detection");
    while (stream_accepted <= base + SUBCARRIERS) tick(1);
    note($sformatf("occasions: spec_tready low for %0d cycles between the occasions", stream_last_cycle - first_end - 1));

    // DONE waits for the last result beat, held here by res_tready
    while (hold_last == 300) begin
      tick(1);
      if (stream_accepted >= occasion_target && cycle - occasion_end_cycle > timeout_of(cfg)) begin
        fail("occasions: the last result beat was never offered");
        finish_bench();
      end
    end
    held_from = cycle;
    while (cycle - held_from < 250) begin
      read_reg(REG_STATUS, status);
      if (status[1] || ahb_irq !== 1'b0) fail($sformatf("occasions: DONE before the last result beat, STATUS 0x%03h", status));
    end
    finish_sweep("occasions: second");
    if (stream_accepted != occasion_target) fail($sformatf("occasions: %0d beats accepted in all", stream_accepted - base));
  endtask

  // ===========================================================================
  // ahb_reset: transfers addressed in each cycle of the AHB reset window
  // ===========================================================================

  // Offsets count hclk edges from the last edge before hresetn falls. A
  // block transfer whose address phase ends at offset 0 has its data phase
  // under way at the fall. hresetn is low for five edges (1 to 5), the
  // synchronizer releases at offset 7 and offset 8 is the first cycle after
  // the release.
  localparam int WINDOW_FIRST = -1;
  localparam int WINDOW_LAST  = 8;
  localparam int RESET_EDGES  = 5;
  localparam int RELEASE_END  = RESET_EDGES + 3;

  // A memory write, two transfers to THRESH and three more memory transfers
  task automatic ahb_reset_trial(input int target, input bit read_first, output int placed);
    longint      fall_edge;
    longint      issue_edge;
    longint      offset;
    longint      expected_end;
    logic [31:0] before_value;
    logic [31:0] write_value;
    logic [31:0] register_value;
    logic [15:0] memory_address;
    bit          reset_seen;
    string       what;

    before_value   = 32'(random_range(test_state, 32'h0001, 32'h7FFF));
    write_value    = 32'(random_range(test_state, 32'h8000, 32'hFFFF));
    memory_address = MEMORY_BASE + 16'(random_range(test_state, 0, 1022) * 4);
    what = $sformatf("ahb_reset: %s first, placed for offset %0d", read_first ? "read" : "write", target);
    write_reg(REG_THRESH, before_value);

    logged_item.delete();
    logged_address_end.delete();
    logged_data_end.delete();
    logged_data.delete();
    transfer_logging = 1'b1;

    // Actions half a cycle after a falling hclk edge
    @(negedge hclk);
    #0.5;
    fall_edge  = hclk_edges + 6;
    issue_edge = fall_edge + target - 3;
    while (hclk_edges <= fall_edge + RESET_EDGES) begin
      if (hclk_edges == issue_edge) begin
        ahb_write(memory_address, random_next(test_state));
        if (read_first) begin
          ahb_read(REG_THRESH);
          ahb_write(REG_THRESH, write_value);
        end
        else begin
          ahb_write(REG_THRESH, write_value);
          ahb_read(REG_THRESH);
        end
        ahb_read(memory_address);
        ahb_write(memory_address + 16'd4, random_next(test_state));
        ahb_read(memory_address + 16'd4);
      end
      if (hclk_edges == fall_edge) ahb_reset(1'b0);
      if (hclk_edges == fall_edge + RESET_EDGES) ahb_reset(1'b1);
      @(negedge hclk);
      #0.5;
    end
    ahb_run();
    transfer_logging = 1'b0;
    if (logged_item.size() != 6) begin
      fail($sformatf("%s: %0d transfers completed, expected 6", what, logged_item.size()));
      placed = WINDOW_FIRST - 1;
      return;
    end

    // The memory is not held by this block, in reset or not
    if (logged_address_end[0] != issue_edge + 2) begin
      fail($sformatf("%s: memory address phase ended at offset %0d, expected %0d", what, logged_address_end[0] - fall_edge, issue_edge + 2 - fall_edge));
    end

    // Wait states up to the first edge after the release, and the register
    // as it is after reset
    placed         = int'(logged_address_end[1] - fall_edge);
    register_value = before_value;
    reset_seen     = 1'b0;
    for (int index = 1; index <= 2; index++) begin
      offset       = logged_address_end[index] - fall_edge;
      expected_end = (offset >= 0 && offset < RELEASE_END) ? fall_edge + RELEASE_END : logged_address_end[index] + 1;
      if (logged_data_end[index] != expected_end) begin
        fail($sformatf("%s: %s addressed at offset %0d ended at offset %0d, expected %0d", what, logged_item[index].write ? "write" : "read",
                       offset, logged_data_end[index] - fall_edge, expected_end - fall_edge));
      end
      if (logged_data_end[index] > fall_edge && !reset_seen) begin
        register_value = 32'h0A00;
        reset_seen     = 1'b1;
      end
      if (logged_item[index].write) register_value = write_value;
      else if (logged_data[index] !== register_value) begin
        fail($sformatf("%s: read addressed at offset %0d returned 0x%08h, expected 0x%08h", what, offset, logged_data[index], register_value));
      end
    end
    if (!reset_seen) register_value = 32'h0A00;
    check_reg(REG_THRESH, register_value, what);
  endtask

  task automatic test_ahb_reset();
    bit            covered[2][WINDOW_LAST - WINDOW_FIRST + 1];
    int            placed;
    int            attempts;
    int            trials;
    model_config_t first;
    model_config_t second;
    logic [31:0]   status;
    int            waited;

    watchdog = 60000;

    // Writes to the memory at the offsets of this block's registers, ones in
    // every bit, must leave the block at its reset values
    ahb_data.delete();
    for (int word = 0; word <= 12; word++) ahb_write(MEMORY_BASE + 16'(4 * word), 32'hFFFF_FFFF);
    for (int word = 0; word <= 12; word++) ahb_read(MEMORY_BASE + 16'(4 * word));
    ahb_run();
    check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, 32'h0, "ahb_reset: memory writes at the register offsets");
    check_reg(REG_CTRL,   32'h0,    "ahb_reset: memory write at the CTRL offset");
    check_reg(REG_REPS,   32'h1,    "ahb_reset: memory write at the REPS offset");
    check_reg(REG_ROOTS,  32'h0101, "ahb_reset: memory write at the ROOTS offset");
    check_reg(REG_ZONE,   32'h0,    "ahb_reset: memory write at the ZONE offset");
    check_reg(REG_SCALE,  32'h0,    "ahb_reset: memory write at the SCALE offset");
    check_reg(REG_THRESH, 32'h0A00, "ahb_reset: memory write at the THRESH offset");
    check_reg(REG_TAG,    32'h0,    "ahb_reset: memory write at the TAG offset");

    trials = 0;
    foreach (covered[order, index]) covered[order][index] = 1'b0;
    for (int order = 0; order < 2; order++) begin
      for (int target = WINDOW_FIRST; target <= WINDOW_LAST; target++) begin
        attempts = 0;
        while (!covered[order][target - WINDOW_FIRST] && attempts < 12) begin
          ahb_reset_trial(target, order == 1, placed);
          attempts++;
          trials++;
          if (placed >= WINDOW_FIRST && placed <= WINDOW_LAST) covered[order][placed - WINDOW_FIRST] = 1'b1;
        end
        if (!covered[order][target - WINDOW_FIRST]) fail($sformatf("ahb_reset: no %s addressed at offset %0d", (order == 1) ? "read" : "write", target));
      end
    end
    note($sformatf("ahb_reset: %0d trials cover offsets %0d to %0d for a write and a read first", trials, WINDOW_FIRST, WINDOW_LAST));
    check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, 32'h0, "ahb_reset: after the trials");

    // The block still sweeps
    set_irq(1'b1);
    cfg = make_config(1, 9, 1, 13, default_shift(1), 32'h0A00, 6);
    add_preamble(9, 3, 2.0, 0.06);
    run_sweep("ahb_reset: sweep after the resets", 0);

    // START A captured while res_tready holds the arm
    first  = make_config(2, 40, 1, 13, default_shift(2), 32'h0A00, 1);
    second = make_config(1, 90, 2, 23, default_shift(1), 32'h0800, 2);
    ready_mode = READY_LOW;
    tick(8);
    cfg = first;
    ahb_data.delete();
    queue_config();
    ahb_write(REG_CTRL, ctrl_value(1'b1));
    ahb_read(REG_STATUS);
    ahb_run();
    if ((ahb_data[7] & (ST_CFG_ERR | ST_START_ERR)) != 0) fail($sformatf("ahb_reset: START A refused, STATUS 0x%03h", ahb_data[7]));

    // AHB reset well after the core's capture window
    repeat (10) @(posedge hclk);
    tick(1);
    check_status(ST_STICKY | ST_BUSY | ST_ARMED, 32'h0, "ahb_reset: START A waiting for the stall");
    // %t prints in the precision of the timescale, picoseconds
    $display("BENCH MARK g2_case %0t", $realtime);
    ahb_reset(1'b0);
    repeat (RESET_EDGES + 1) @(posedge hclk);
    tick(1);
    ahb_reset(1'b1);
    repeat (6) @(posedge hclk);
    tick(1);
    check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, 32'h0, "ahb_reset: after the release");

    // START B under the same stall
    cfg = second;
    clear_preambles();
    add_preamble(91, 3, 4.0, 0.06);
    compute(BUILD);
    start_sweep("ahb_reset: START B after the release");
    if (sweep_predicted == 0) fail("ahb_reset: the occasion of START B holds no detection");
    tick(40);
    check_status(ST_STICKY | ST_BUSY | ST_ARMED, 32'h0, "ahb_reset: START B while the stall holds");

    // The capture of START A is gone, so B's one repetition completes the
    // occasion and the sweep runs on B's roots and TAG
    beat_expectation = EARLIER_CHANGE;
    send_occasion(0, 0);
    ready_mode = READY_HIGH;
    waited = 0;
    while (stream_accepted < occasion_target) begin
      tick(1);
      waited++;
      if (waited > timeout_of(second)) begin
        fail($sformatf("%sahb_reset: %0d spectrum beats of START B not accepted", EARLIER_CHANGE, occasion_target - stream_accepted));
        finish_bench();
      end
    end
    tick(200);
    read_reg(REG_STATUS, status);
    if ((status & (ST_BUSY | ST_ARMED)) != ST_BUSY) begin
      fail($sformatf("%sahb_reset: STATUS 0x%03h after the occasion of START B, expected BUSY without ARMED", EARLIER_CHANGE, status));
      finish_bench();
    end
    waited = 0;
    while (!status[1]) begin
      tick(8);
      waited += 8;
      if (waited > timeout_of(second)) begin
        fail($sformatf("%sahb_reset: no DONE after the sweep of START B, STATUS 0x%03h, %0d result beats outstanding", EARLIER_CHANGE, status, expected.size()));
        finish_bench();
      end
      read_reg(REG_STATUS, status);
    end
    if (expected.size() != 0) fail($sformatf("%sahb_reset: DONE with %0d of the %0d result beats of START B not accepted", EARLIER_CHANGE, expected.size(), sweep_predicted));
    beat_expectation = "";
    finish_sweep("ahb_reset: sweep of START B");
    check_status(ST_STICKY | ST_BUSY | ST_ARMED, 32'h0, "ahb_reset: after START B");
    $display("BENCH MARK g2_end %0t", $realtime);
  endtask

  // ===========================================================================
  // random: random legal configurations and preamble sets
  // ===========================================================================

  task automatic test_random();
    real total;
    real amplitude;
    real delay;
    int  root;
    int  zone;
    int  count;
    int  gaps;

    watchdog = 80000;
    set_irq(1'b1);
    for (int sweep = 0; sweep < 5; sweep++) begin
      cfg.reps       = (sweep == 4) ? random_range(test_state, 7, 12) : random_range(test_state, 1, 4);
      cfg.root_first = random_range(test_state, 1, 138);
      cfg.root_count = random_range(test_state, 1, 3);
      cfg.ncs        = (random_range(test_state, 0, 7) == 0) ? 0 : random_range(test_state, 2, 69);
      cfg.factor     = random_range(test_state, 32'h0300, 32'h0C00);
      cfg.tag        = random_range(test_state, 0, 15);

      clear_preambles();
      total = 0.0;
      count = random_range(test_state, 0, 3);
      for (int index = 0; index < count; index++) begin
        amplitude = random_real(test_state, 0.02, 0.08);
        root      = (cfg.root_first - 1 + random_range(test_state, 0, cfg.root_count - 1)) % 138 + 1;
        zone      = random_range(test_state, 0, zone_count(cfg.ncs) - 1);
        delay     = random_real(test_state, 0.0, (cfg.ncs == 0) ? 138.0 : real'(cfg.ncs - 1));
        total    += amplitude;
        add_preamble(root, zone, delay, amplitude);
      end
      cfg.shift   = default_shift(cfg.reps) + random_range(test_state, -1, 1) + ((total > 0.12) ? 1 : 0);
      noise_sigma = random_real(test_state, 0.002, 0.02);
      gaps        = random_range(test_state, 0, 30);
      ready_mode    = random_range(test_state, 0, 1);
      ready_percent = random_range(test_state, 30, 90);

      note($sformatf("random sweep %0d: reps %0d, roots %0d+%0d, N_CS %0d, shift %0d, factor 0x%04h, tag %0d, %0d preambles",
                     sweep, cfg.reps, cfg.root_first, cfg.root_count, cfg.ncs, cfg.shift, cfg.factor, cfg.tag, count));
      run_sweep($sformatf("random sweep %0d", sweep), gaps);
    end
    ready_mode = READY_HIGH;
  endtask

  // ===========================================================================
  // full_sweep: 138 roots of 69 zones, reached only by its plusarg
  // ===========================================================================

  // A tone on subcarrier 0 alone gives every root a flat profile, in which
  // each bin is a local maximum, so a factor of 0 detects in every zone
  task automatic test_full_sweep();
    watchdog = 400000;
    set_irq(1'b1);
    cfg = make_config(1, 1, 138, 2, 11, 32'h0000, 0);
    occasion.delete();
    for (int k = 0; k < SUBCARRIERS; k++) occasion.push_back((k == 0) ? {4{16'h0000, 16'h4000}} : 128'h0);
    start_sweep("full_sweep");
    if (sweep_predicted != 138 * 69) fail($sformatf("full_sweep: the model predicts %0d detections, expected %0d", sweep_predicted, 138 * 69));
    send_occasion(0, 0);
    finish_sweep("full_sweep");
    $display("PERF_SWEEP %0d, computed %0d", perf_sweep, sweep_cycles_of(cfg));
    $display("PERF_CORR %0d", perf_corr);
    $display("DETECTIONS %0d", perf_detections);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_state   = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    ready_state  = test_state ^ 32'h5A5A_5A5A;
    junk_state   = test_state ^ 32'h3C3C_C3C3;
    memory_state = test_state ^ 32'h0F0F_F0F0;
    noise_seed   = int'(seed) + 17;
    note($sformatf("test %s, seed %0d", test_name, seed));

    // Both resets from the start; outputs are judged only once they have acted
    #40.0;
    rst_n      = 1'b1;
    hresetn    = 1'b1;
    bus_resetn = 1'b1;
    repeat (4) @(posedge hclk);
    tick(2);
    checks_on = 1'b1;
    check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, 32'h0, "after reset");

    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "pause":        test_pause();
      "resets":       test_resets();
      "reset_cdc":    test_reset_cdc();
      "config":       test_config();
      "saturation":   test_saturation();
      "zones":        test_zones();
      "framing":      test_framing();
      "occasions":    test_occasions();
      "ahb_reset":    test_ahb_reset();
      "random":       test_random();
      "full_sweep":   test_full_sweep();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    tick(20);
    if (expected.size() != 0) fail($sformatf("%0d expected result beats never came", expected.size()));
    note($sformatf("acceptance phase checked in %0d cycles with spec_tready high", phase_checked));
    note($sformatf("status rule followed over %0d accepted STARTs, %0d ended in DONE and %0d in ABORT", outcome_starts, outcome_done, outcome_abort));
    if (outcome_starts == 0) fail("status rule: no accepted START could be followed");
    finish_bench();
  end

endmodule
