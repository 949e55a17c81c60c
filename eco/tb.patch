--- a/tb/prach_tb_pkg.sv
+++ b/tb/prach_tb_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] REG_DETECTIONS = 12'h030;
 
   localparam logic [31:0] ID_VALUE       = 32'h5052_4143;
-  localparam logic [31:0] VERSION_VALUE  = 32'h0001_0002;
+  localparam logic [31:0] VERSION_VALUE  = 32'h0001_0102;
 
   localparam logic [31:0] CTRL_START     = 32'h1;
   localparam logic [31:0] CTRL_PAUSE     = 32'h2;
--- a/tb/prach_tb.sv
+++ b/tb/prach_tb.sv
@@ -166,6 +166,7 @@
   bit            stream_forbid = 1'b0;
   int            stream_idle = 0;
   logic [1:0]    ready_history = 2'b11;
+  int            first_gap = 0;
 
   // Inputs change on the falling edge, away from every register of the design
   always @(negedge clk) begin
@@ -207,6 +208,7 @@
     foreach (occasion[index]) begin
       gap = 0;
       if (gap_percent > 0 && random_range(test_state, 0, 99) < gap_percent) gap = random_range(test_state, 1, gap_longest);
+      if (index == 0) gap += first_gap;
       queue_beat(occasion[index], index == 0, (index % SUBCARRIERS) == SUBCARRIERS - 1, gap);
     end
   endfunction
@@ -239,6 +241,10 @@
   logic [63:0]   res_data_edge = '0;
   logic          rst_n_edge = 1'b0;
   int            held_rises = 0;
+  realtime       result_last_time = 0.0;
+  realtime       request_edge_time = 0.0;
+  realtime       sample_edge_time = 0.0;
+  bit            request_pending = 1'b0;
 
   // res_tready never waits for res_tvalid, except for the hold of a last beat.
   // The hold after the last beat of a sweep starts end_hold_offset cycles after
@@ -294,10 +300,17 @@
     end
     ready_history = {ready_history[0], res_tready};
 
+    // The DONE request rises two edges after the last result beat of a sweep
+    if (cycle == result_last_cycle + 2) begin
+      request_edge_time = $realtime;
+      request_pending   = 1'b1;
+    end
+
     // Result beat at this edge
     if (checks_on && rst_n === 1'b1 && res_tvalid === 1'b1 && res_tready === 1'b1) begin
       results_received++;
       result_last_cycle = cycle;
+      result_last_time  = $realtime;
       if (expected.size() == 0) begin
         fail($sformatf("unexpected result beat %s", describe(res_tdata)));
       end
@@ -445,6 +458,139 @@
   end
 
   // ===========================================================================
+  // DONE and ABORT after each accepted START
+  // ===========================================================================
+
+  // Followed from completed transfers alone. A START counts as accepted when
+  // the next STATUS read shows neither CFG_ERR nor START_ERR and both were
+  // known to be clear before it. Transfers addressed before the AHB reset
+  // has ended are not followed, and a STATUS write that may clear an unseen
+  // DONE or ABORT ends the follow until the next accepted START.
+  localparam int OUTCOME_UNKNOWN = 0;
+  localparam int OUTCOME_OPEN    = 1;
+  localparam int OUTCOME_DONE    = 2;
+  localparam int OUTCOME_ABORT   = 3;
+
+  // An occasion and one root take over 2,000 clk cycles, some 400 hclk
+  // cycles, so a DONE read sooner was left over from before the START
+  localparam int DONE_EARLIEST   = 200;
+
+  // A START accepted after rst_n has fallen, before CORE_RESET reads 1
+  localparam int ABORT_LEAD      = 6;
+
+  int            outcome = OUTCOME_UNKNOWN;
+  bit            outcome_cleared = 1'b0;
+  bit            outcome_busy = 1'b0;
+  longint        outcome_start_edge = 0;
+  longint        outcome_idle_edge = -1;
+  int            starts_unread = 0;
+  bit            starts_clear = 1'b0;
+  longint        start_write_edge = 0;
+  logic [31:0]   known_clear = 32'h0;
+  longint        ahb_release_edge = 0;
+  longint        core_low_edge = -100;
+  int            outcome_starts = 0;
+  int            outcome_done = 0;
+  int            outcome_abort = 0;
+
+  function automatic void follow_status(input bus_item_t item, input logic [31:0] data, input longint from_edge, input longint end_edge);
+    logic [31:0] errors;
+    errors = ST_CFG_ERR | ST_START_ERR;
+    if (item.address[15:12] != 4'h0 || from_edge <= ahb_release_edge + 1) return;
+    if (item.write && item.size != HSIZE_WORD) return;
+
+    // START, and writes that clear status bits
+    if (item.write && item.address == 16'(REG_CTRL) && item.data[0]) begin
+      if (starts_unread == 0) starts_clear = known_clear == errors;
+      starts_unread++;
+      start_write_edge = end_edge;
+      known_clear      = 32'h0;
+      return;
+    end
+    if (item.write && item.address == 16'(REG_STATUS)) begin
+      if (starts_unread > 0 && (item.data & errors) != 0) starts_clear = 1'b0;
+      if (starts_unread == 0) known_clear |= item.data & errors;
+      if (outcome == OUTCOME_DONE && item.data[1]) outcome_cleared = 1'b1;
+      if (outcome == OUTCOME_ABORT && item.data[6]) outcome_cleared = 1'b1;
+      if (outcome == OUTCOME_OPEN && (item.data[1] || item.data[6])) outcome = OUTCOME_UNKNOWN;
+      return;
+    end
+    if (item.write || item.address != 16'(REG_STATUS)) return;
+
+    // The first STATUS read after START tells whether it was refused
+    if (starts_unread > 0) begin
+      if ((data & errors) == 0 && starts_clear) begin
+        outcome            = OUTCOME_OPEN;
+        outcome_start_edge = start_write_edge;
+        outcome_busy       = 1'b0;
+        outcome_idle_edge  = -1;
+        outcome_starts++;
+      end
+      else if (starts_unread > 1 || !starts_clear) begin
+        outcome = OUTCOME_UNKNOWN;
+      end
+      starts_unread = 0;
+    end
+    known_clear = ~data & errors;
+
+    case (outcome)
+      OUTCOME_OPEN: begin
+        if (data[1] && data[6]) begin
+          fail($sformatf("status rule: DONE and ABORT both read 1 after the START at hclk edge %0d, STATUS 0x%03h", outcome_start_edge, data));
+          outcome = OUTCOME_UNKNOWN;
+        end
+        else if (data[1]) begin
+          if (end_edge - outcome_start_edge < DONE_EARLIEST) begin
+            fail($sformatf("status rule: DONE reads 1 %0d hclk cycles after an accepted START", end_edge - outcome_start_edge));
+          end
+          outcome         = OUTCOME_DONE;
+          outcome_cleared = 1'b0;
+          outcome_done++;
+        end
+        else if (data[6]) begin
+          if (core_low_edge < outcome_start_edge - ABORT_LEAD) begin
+            fail($sformatf("status rule: ABORT reads 1 %0d hclk cycles after an accepted START without a core reset", end_edge - outcome_start_edge));
+          end
+          outcome         = OUTCOME_ABORT;
+          outcome_cleared = 1'b0;
+          outcome_abort++;
+        end
+        else if (data[0]) begin
+          outcome_busy = 1'b1;
+        end
+        else if (outcome_busy && outcome_idle_edge < 0) begin
+          outcome_idle_edge = end_edge;
+        end
+        else if (outcome_idle_edge >= 0 && end_edge - outcome_idle_edge >= 4) begin
+          fail($sformatf("status rule: BUSY fell at hclk edge %0d with neither DONE nor ABORT, STATUS 0x%03h", outcome_idle_edge, data));
+          outcome = OUTCOME_UNKNOWN;
+        end
+      end
+      OUTCOME_DONE: begin
+        if (data[6]) begin
+          fail($sformatf("status rule: ABORT reads 1 after the DONE of the START at hclk edge %0d, STATUS 0x%03h", outcome_start_edge, data));
+          outcome = OUTCOME_UNKNOWN;
+        end
+        else if (!data[1] && !outcome_cleared) begin
+          fail($sformatf("status rule: DONE fell without a write, STATUS 0x%03h", data));
+          outcome = OUTCOME_UNKNOWN;
+        end
+      end
+      OUTCOME_ABORT: begin
+        if (data[1]) begin
+          fail($sformatf("status rule: DONE reads 1 after the ABORT of the START at hclk edge %0d, STATUS 0x%03h", outcome_start_edge, data));
+          outcome = OUTCOME_UNKNOWN;
+        end
+        else if (!data[6] && !outcome_cleared) begin
+          fail($sformatf("status rule: ABORT fell without a write, STATUS 0x%03h", data));
+          outcome = OUTCOME_UNKNOWN;
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // ===========================================================================
   // AHB-Lite master
   // ===========================================================================
 
@@ -495,8 +641,23 @@
     ahb_up_edges   = (hresetn === 1'b1) ? ahb_up_edges + 1 : 0;
     ahb_down_edges = (hresetn === 1'b0) ? ahb_down_edges + 1 : 0;
 
+    // The status rule is not followed across an AHB reset
+    if (block_in_reset) begin
+      ahb_release_edge = hclk_edges;
+      outcome          = OUTCOME_UNKNOWN;
+      starts_unread    = 0;
+      known_clear      = 32'h0;
+    end
+    if (rst_n !== 1'b1) core_low_edge = hclk_edges;
+
     if (ahb_irq === 1'b1 && irq_last !== 1'b1) irq_rise_cycle = cycle;
     irq_last = ahb_irq;
+
+    // First hclk edge that can sample the DONE request
+    if (request_pending && $realtime > request_edge_time) begin
+      sample_edge_time = $realtime;
+      request_pending  = 1'b0;
+    end
   end
 
   always @(negedge hclk) begin
@@ -517,6 +678,7 @@
           end
           ahb_data.push_back(ahb_rdata_edge);
         end
+        follow_status(ahb_data_item, ahb_rdata_edge, data_phase_from, hclk_edges);
         if (transfer_logging) begin
           logged_item.push_back(ahb_data_item);
           logged_address_end.push_back(data_phase_from);
@@ -661,11 +823,21 @@
   // Resets
   // ===========================================================================
 
+  realtime       reset_fall_time = 0.0;
+
   task automatic core_reset(input logic level);
     rst_n = level;
-    if (!level) expected.delete();
+    if (!level) begin
+      expected.delete();
+      reset_fall_time = $realtime;
+    end
   endtask
 
+  // 20 ns and a margin, in cycles of the clock under test
+  function automatic int reset_cycles();
+    return int'(RESET_MIN_NS / clk_period) + 3;
+  endfunction
+
   task automatic ahb_reset(input logic level);
     hresetn = level;
     if (!level) begin
@@ -800,10 +972,7 @@
   longint        done_read_cycle = 0;
   int            end_pause_offset = -1;
   longint        pause_clear_cycle = 0;
-
-  // The writes that set and clear PAUSE wait for hclk edges and cross a
-  // synchronizer, so a pause lasts its nominal cycles to within this many
-  localparam int PAUSE_SPREAD = 8;
+  bit            leave_done = 1'b0;
 
   logic [31:0]   sweep_status;
   longint        sweep_wait;
@@ -880,13 +1049,27 @@
         note($sformatf("%s: %0d result beats, correlation %0d, sweep %0d cycles (%0d to ahb_irq)", sweep_name,
                        sweep_predicted, perf_corr, perf_sweep, sweep_measured));
 
-        write_reg(REG_STATUS, ST_DONE);
-        if (irq_enable) check_irq(1'b0, {sweep_name, ", DONE cleared"});
+        if (!leave_done) begin
+          write_reg(REG_STATUS, ST_DONE);
+          if (irq_enable) check_irq(1'b0, {sweep_name, ", DONE cleared"});
+        end
       end
     endcase
     sweep_served = sweep_request;
   end
 
+  task automatic check_figures(input logic [31:0] corr, input logic [31:0] sweep, input logic [31:0] detections, input string what);
+    ahb_data.delete();
+    ahb_read(REG_PERF_CORR);
+    ahb_read(REG_PERF_SWEEP);
+    ahb_read(REG_DETECTIONS);
+    ahb_run();
+    if (ahb_data[0] !== corr || ahb_data[1] !== sweep || ahb_data[2] !== detections) begin
+      fail($sformatf("%s: PERF_CORR, PERF_SWEEP and DETECTIONS read %0d, %0d and %0d, expected %0d, %0d and %0d", what,
+                     ahb_data[0], ahb_data[1], ahb_data[2], corr, sweep, detections));
+    end
+  endtask
+
   task automatic sweep_step(input int code, input string name, input int timeout);
     sweep_code    = code;
     sweep_name    = name;
@@ -983,9 +1166,18 @@
   // DONE. A hold begun before that edge adds its cycles to PERF_SWEEP. One
   // begun on it adds none, but keeps the DONE event back until the hold ends.
   // A detection in zone 2 of 34 places that edge a few cycles after the last
-  // result beat. res_tready falls from 0 to 8 cycles after that beat. PAUSE
-  // takes 8 to 16 cycles to act, so its write comes from 16 cycles before the
-  // beat, timed from the last spectrum beat as in the sweep without a hold.
+  // result beat. res_tready falls from 0 to 8 cycles after that beat.
+  //
+  // The write of PAUSE waits for hclk edges, so the edge at which PAUSE acts
+  // moves against the sweep in steps of an hclk cycle, 4.4 or 5.4 clk cycles
+  // by the period. Each scan therefore starts the occasion a further two clk
+  // cycles after the block arms, which moves the sweep against hclk, and
+  // delays the write one clk cycle a trial until the hold no longer begins
+  // before that edge. The write is timed from the last spectrum beat, and
+  // the first one comes two hclk cycles and 4 clk cycles before the beat.
+  localparam int PAUSE_SCANS  = 9;
+  localparam int PAUSE_TRIALS = 40;
+
   task automatic holds_at_done(input bit by_pause, input int last_offset, input string what);
     string  name;
     longint reference;
@@ -995,6 +1187,13 @@
     int     holds_before;
     int     holds_on_edge;
     int     holds_after;
+    int     hclk_steps;
+    int     pause_lead;
+    int     pause_spread;
+    int     scan;
+    int     step;
+    bit     scan_before;
+    bit     held_before;
 
     cfg = make_config(1, 43, 1, 4, default_shift(1), 32'h0800, 0);
     clear_preambles();
@@ -1004,15 +1203,32 @@
     holds_before  = 0;
     holds_on_edge = 0;
     holds_after   = 0;
-    for (int offset = -1; offset <= last_offset; offset++) begin
-      if (offset >= 0 && by_pause) end_pause_offset = result_lag - 16 + offset;
-      else if (offset >= 0) end_hold_offset = offset;
-      cfg.tag = offset + 1;
+    hclk_steps    = int'(HCLK_PERIOD / clk_period + 0.5);
+    pause_lead    = 2 * hclk_steps + 4;
+
+    // The writes that set and clear PAUSE wait for hclk edges and cross a
+    // synchronizer, so a pause lasts its nominal cycles to within an hclk
+    // cycle and 3 clk cycles
+    pause_spread  = hclk_steps + 3;
+    scan          = 0;
+    step          = 0;
+    scan_before   = 1'b0;
+    for (int offset = -1; offset <= (by_pause ? PAUSE_TRIALS : last_offset); offset++) begin
+      if (offset >= 0 && by_pause) begin
+        end_pause_offset = result_lag - pause_lead + step;
+        first_gap        = 2 * scan;
+      end
+      else if (offset >= 0) begin
+        end_hold_offset = offset;
+      end
+      cfg.tag = (offset + 1) % 16;
       if (offset < 0) name = $sformatf("%s: end of sweep", what);
-      else if (by_pause) name = $sformatf("%s: PAUSE %0d cycles after the last spectrum beat", what, end_pause_offset);
+      else if (by_pause) name = $sformatf("%s: occasion %0d cycles after the arm, PAUSE %0d cycles after the last spectrum beat", what, first_gap, end_pause_offset);
       else name = $sformatf("%s: res_tready low %0d cycles after the last result", what, offset);
       start_sweep(name);
+      if (by_pause) while (spec_tready !== 1'b1) tick(1);
       send_occasion(0, 0);
+      first_gap = 0;
       watch_busy_to_done(name);
       finish_sweep(name);
 
@@ -1024,13 +1240,33 @@
       end
 
       // Classes by PERF_SWEEP and by the time of DONE
-      hold_end = by_pause ? pause_clear_cycle : result_last_cycle + offset + end_hold_cycles;
-      excess   = longint'(perf_sweep) - reference;
+      hold_end    = by_pause ? pause_clear_cycle : result_last_cycle + offset + end_hold_cycles;
+      excess      = longint'(perf_sweep) - reference;
+      held_before = 1'b0;
       if (excess == 0 && done_read_cycle < hold_end) holds_after++;
       else if (excess == 0) holds_on_edge++;
-      else if (excess >= end_hold_cycles - (by_pause ? PAUSE_SPREAD : 0) && excess <= end_hold_cycles + (by_pause ? PAUSE_SPREAD : 0) &&
-               done_read_cycle > hold_end) holds_before++;
+      else if (excess >= end_hold_cycles - (by_pause ? pause_spread : 0) && excess <= end_hold_cycles + (by_pause ? pause_spread : 0) &&
+               done_read_cycle > hold_end) begin
+        holds_before++;
+        held_before = 1'b1;
+      end
       else fail($sformatf("%s: PERF_SWEEP reads %0d cycles over the sweep without hold, DONE %0d cycles after the hold", name, excess, done_read_cycle - hold_end));
+
+      // Next PAUSE write; a scan that began too late starts again earlier
+      if (!by_pause) continue;
+      if (held_before) begin
+        step++;
+        scan_before = 1'b1;
+      end
+      else if (!scan_before) begin
+        step -= hclk_steps;
+      end
+      else begin
+        scan++;
+        step -= 3;
+        scan_before = 1'b0;
+      end
+      if (scan == PAUSE_SCANS || (holds_before > 0 && holds_on_edge > 0 && holds_after > 0)) break;
     end
     end_hold_offset  = -1;
     end_pause_offset = -1;
@@ -1087,6 +1323,16 @@
     add_preamble(41, 0, 33.0, 0.06);
     ready_percent = 10;
     run_sweep("backpressure, mostly held", 0);
+
+    // A detection in every zone, 69 results of one root. A tone on
+    // subcarrier 0 gives a flat profile, and a factor of 0 detects each zone.
+    cfg = make_config(1, 52, 1, 2, 11, 32'h0000, 9);
+    occasion.delete();
+    for (int k = 0; k < SUBCARRIERS; k++) occasion.push_back((k == 0) ? {4{16'h0000, 16'h4000}} : 128'h0);
+    ready_percent = 60;
+    start_sweep("backpressure, a detection in every zone");
+    send_occasion(0, 0);
+    finish_sweep("backpressure, a detection in every zone");
     ready_mode = READY_HIGH;
 
     // The result stream must not wait for res_tready before it offers a beat
@@ -1117,7 +1363,7 @@
   endtask
 
   task automatic test_pause();
-    watchdog = 60000;
+    watchdog = 200000;
     set_irq(1'b1);
 
     // Reference figures without a pause
@@ -1207,20 +1453,21 @@
     logic [31:0] status;
     longint      accepted_before;
     longint      checked_before;
+    string       what;
 
     watchdog = 60000;
     set_irq(1'b1);
 
-    // Core resets of 25 and 26 cycles, 120 cycles apart. The phase of the
-    // two-cycle acceptance starts again at each release, so spec_tready
-    // rises an even number of edges after each of them.
+    // Core resets of the minimum length and one cycle more, 120 cycles
+    // apart. The phase of the two-cycle acceptance starts again at each
+    // release, so spec_tready rises an even number of edges after each.
     cfg = make_config(1, 20, 1, 13, default_shift(1), 32'h0A00, 1);
     ahb_data.delete();
     queue_config();
     ahb_run();
     for (int trial = 0; trial < 3; trial++) begin
       core_reset(1'b0);
-      tick(25 + trial % 2);
+      tick(reset_cycles() + trial % 2);
       core_reset(1'b1);
       tick(30);
       ahb_write(REG_CTRL, ctrl_value(1'b1));
@@ -1229,7 +1476,7 @@
       if (!phase_known || phase_checked == checked_before) fail($sformatf("resets: spec_tready never rose after core reset %0d", trial));
     end
     core_reset(1'b0);
-    tick(25);
+    tick(reset_cycles());
     core_reset(1'b1);
     tick(40);
     check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, ST_ABORT, "resets: armed block reset three times");
@@ -1292,29 +1539,31 @@
     ahb_run();
     foreach (perf_before[index]) perf_before[index] = ahb_data[index];
     core_reset(1'b0);
-    tick(25);
+    tick(reset_cycles());
     cfg.tag = 4;
     write_reg(REG_TAG, 32'(cfg.tag));
     compute(BUILD);
     compute(PREDICT);
     sweep_predicted = predicted.size();
+    check_status(ST_ABORT | ST_DONE | ST_BUSY | ST_CORE_RESET, ST_ABORT | ST_CORE_RESET, "resets: core reset in a sweep, held");
     core_reset(1'b1);
     ahb_data.delete();
     ahb_write(REG_CTRL, ctrl_value(1'b1));
     ahb_run();
     tick(40);
     read_reg(REG_STATUS, status);
-    if (!status[6]) fail($sformatf("resets: no ABORT after a core reset in a sweep, STATUS 0x%03h", status));
     if (status[1]) fail($sformatf("resets: DONE after a core reset in a sweep, STATUS 0x%03h", status));
     if (status[3]) begin
       note("resets: START at the release was refused");
+      if (!status[6]) fail($sformatf("resets: no ABORT after a core reset in a sweep, STATUS 0x%03h", status));
       if (status[0] || status[8]) fail($sformatf("resets: a refused START left STATUS 0x%03h", status));
       write_reg(REG_STATUS, ST_ABORT | ST_START_ERR);
       write_ctrl(1'b1);
     end
     else begin
+      // The accepted START clears the ABORT of the lost sweep
       note("resets: START at the release was taken");
-      write_reg(REG_STATUS, ST_ABORT);
+      if (status[6]) fail($sformatf("resets: ABORT still set after the START at the release was taken, STATUS 0x%03h", status));
     end
     ahb_data.delete();
     ahb_read(REG_PERF_CORR);
@@ -1340,7 +1589,7 @@
     ready_mode = READY_LOW;
     tick(40);
     core_reset(1'b0);
-    tick(25);
+    tick(reset_cycles());
     core_reset(1'b1);
     tick(60);
     ready_mode = READY_HIGH;
@@ -1350,6 +1599,51 @@
     cfg.tag = 6;
     run_sweep("resets: sweep after the core reset while stalled", 0);
 
+    // Core resets in sweeps started while the DONE or the ABORT of the sweep
+    // before was still set. The START clears the bit, so ABORT stands alone.
+    cfg = make_config(1, 95, 1, 13, default_shift(1), 32'h0A00, 7);
+    clear_preambles();
+    add_preamble(95, 3, 2.0, 0.06);
+    add_preamble(95, 8, 5.0, 0.06);
+    leave_done = 1'b1;
+    run_sweep("resets: sweep that leaves DONE set", 0);
+    leave_done = 1'b0;
+    perf_before[0] = perf_corr;
+    perf_before[1] = perf_sweep;
+    perf_before[2] = perf_detections;
+    for (int left = 0; left < 2; left++) begin
+      what    = (left == 0) ? "resets: core reset in a sweep started with DONE set" : "resets: core reset in a sweep started with ABORT set";
+      cfg.tag = 8 + left;
+      start_sweep(what);
+      check_status(ST_DONE | ST_ABORT, 32'h0, {what, ", after START"});
+      send_occasion(0, 0);
+      while (expected.size() == sweep_predicted) tick(1);
+      core_reset(1'b0);
+      tick(reset_cycles());
+      core_reset(1'b1);
+      tick(40);
+      check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, ST_ABORT, what);
+      check_figures(perf_before[0], perf_before[1], perf_before[2], what);
+    end
+
+    // Core reset while a START made just after a DONE is in flight
+    what = "resets: core reset with a START in flight after DONE";
+    cfg.tag = 10;
+    leave_done = 1'b1;
+    run_sweep("resets: sweep before a START in flight", 0);
+    leave_done = 1'b0;
+    ahb_data.delete();
+    ahb_write(REG_CTRL, ctrl_value(1'b1));
+    while (!ahb_data_busy || ahb_data_item.address != 16'(REG_CTRL)) tick(1);
+    while (ahb_data_busy) tick(1);
+    core_reset(1'b0);
+    tick(reset_cycles());
+    core_reset(1'b1);
+    tick(40);
+    check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, ST_ABORT, what);
+    check_figures(perf_corr, perf_sweep, perf_detections, what);
+    write_reg(REG_STATUS, ST_ABORT);
+
     // AHB reset during accumulation; the sweep keeps its configuration
     cfg = make_config(3, 100, 2, 13, default_shift(3), 32'h0A00, 5);
     clear_preambles();
@@ -1442,79 +1736,242 @@
     while (!ahb_data_busy || ahb_data_item.address != 16'(REG_CTRL)) tick(1);
   endtask
 
-  // Core reset 0 to 9 hclk cycles after the last result beat, so that the
-  // reset flag reaches the AHB side before, with and after the fall of BUSY.
-  // STATUS is read on every hclk cycle. BUSY first reads 0 at read b,
-  // CORE_RESET first reads 1 at read c, and ABORT must be set for c - b up to
-  // 1 and clear from 3 on.
-  task automatic abort_window();
-    logic [31:0] status;
-    longint      anchor_edge;
-    longint      done_edge;
-    longint      reset_edge;
-    longint      busy_edge;
-    longint      flag_edge;
-    longint      gap;
-    int          gap_one;
-    int          gap_late;
-    string       what;
+  // Core resets around the end of a sweep. Edge A is the clk edge at which
+  // the last result beat is accepted, and the core raises its DONE request
+  // at edge A + 2. The last beat comes from zone 1, whose fit ends after the
+  // bin stream, so that no search is left after it. A reset whose rst_n falls before the first hclk edge after
+  // that must end in ABORT alone, with the figures of the sweep before, and
+  // one that falls after it in DONE alone, with the figures of this sweep.
+  // Within the setup and hold window of that hclk edge either is allowed.
+  localparam real SAMPLE_WINDOW = 0.05;
+
+  localparam int  AT_CLK        = 0;
+  localparam int  AT_HCLK       = 1;
+  localparam int  AT_CLEARED    = 2;
+
+  // Two sweeps of different figures alternate, so that a kept figure shows
+  task automatic resets_at_done();
+    model_config_t saved;
+    model_config_t end_cfg[2];
+    logic [127:0]  beats_one[$];
+    logic [127:0]  beats_two[$];
+    longint        lag[2];
+    logic [31:0]   figures[3];
+    logic [31:0]   status;
+    logic [31:0]   sweep_figure;
+    logic [31:0]   detections;
+    longint        target;
+    longint        anchor_edge;
+    longint        reset_edge;
+    longint        done_edge;
+    longint        busy_edge;
+    int            logged_seen;
+    int            since_busy;
+    int            mode;
+    int            offset;
+    int            pick;
+    int            clk_first;
+    int            clk_last;
+    int            trials;
+    int            polls;
+    int            abort_last;
+    int            done_first;
+    int            lost_after_beat;
+    bit            last_taken;
+    bit            clear_queued;
+    bit            clear_written;
+    bit            clear_done;
+    bit            want_abort;
+    bit            want_done;
+    bit            at_done_edge;
+    bit            between;
+    bit            after_busy[4];
+    string         what;
+    string         outcome_name;
+
+    saved = cfg;
+    end_cfg[0] = make_config(1, 44, 1, 13, default_shift(1), 32'h0A00, 0);
+    end_cfg[1] = make_config(1, 45, 1, 13, default_shift(1), 32'h0A00, 0);
+    clear_preambles();
+    add_preamble(44, 1, 3.0, 0.06);
+    add_preamble(45, 4, 1.0, 0.06);
+    add_preamble(45, 1, 6.0, 0.06);
+    cfg = end_cfg[0];
+    compute(BUILD);
+    beats_one = occasion;
+    cfg = end_cfg[1];
+    compute(BUILD);
+    beats_two = occasion;
+
+    // Reference sweeps place edge A after the last spectrum beat
+    for (int index = 0; index < 2; index++) begin
+      cfg = end_cfg[index];
+      occasion = (index == 0) ? beats_one : beats_two;
+      start_sweep("reset_cdc: reference for the end of a sweep");
+      require_detection(cfg.root_first, 1, "reset_cdc: reference for the end of a sweep");
+      sweep_figure = 32'(sweep_cycles_of(cfg));
+      send_occasion(0, 0);
+      finish_sweep("reset_cdc: reference for the end of a sweep");
+      lag[index] = result_last_cycle - occasion_end_cycle;
+      if (perf_sweep !== sweep_figure) fail($sformatf("reset_cdc: reference sweep %0d: PERF_SWEEP reads %0d, expected %0d", index, perf_sweep, sweep_figure));
+    end
+    figures[0] = perf_corr;
+    figures[1] = perf_sweep;
+    figures[2] = perf_detections;
+
+    // rst_n falls just after clk edges A - 3 to A + 6 or past the window
+    clk_first = -3;
+    clk_last  = 2 + int'(HCLK_PERIOD / clk_period + 0.5) + 3;
+    abort_last      = -100;
+    done_first      = 100;
+    lost_after_beat = 0;
+    at_done_edge    = 1'b0;
+    between         = 1'b0;
+    foreach (after_busy[index]) after_busy[index] = 1'b0;
+    trials = (clk_last - clk_first + 1) + 13 + 1;
+
+    for (int trial = 0; trial < trials; trial++) begin
+      if (trial <= clk_last - clk_first) begin
+        mode   = AT_CLK;
+        offset = clk_first + trial;
+        what   = $sformatf("reset_cdc: core reset %0d clk edges after the last result beat", offset);
+      end
+      else if (trial < trials - 1) begin
+        mode   = AT_HCLK;
+        offset = trial - (clk_last - clk_first + 1);
+        what   = $sformatf("reset_cdc: core reset %0d hclk edges after the last result beat", offset);
+      end
+      else begin
+        mode   = AT_CLEARED;
+        offset = 0;
+        what   = "reset_cdc: core reset after DONE was cleared";
+      end
+      pick     = trial % 2;
+      cfg      = end_cfg[pick];
+      cfg.tag  = trial % 16;
+      occasion = (pick == 0) ? beats_one : beats_two;
 
-    gap_one  = 0;
-    gap_late = 0;
-    for (int offset = 0; offset < 10; offset++) begin
-      what    = $sformatf("reset_cdc: core reset %0d hclk cycles after the last result", offset);
-      cfg.tag = offset;
       start_sweep(what);
+      sweep_figure = 32'(sweep_cycles_of(cfg));
+      detections   = 32'(sweep_predicted);
       send_occasion(0, 0);
-      while (stream_accepted < occasion_target || expected.size() > 0) begin
-        tick(1);
-        if (cycle - stream_last_cycle > timeout_of(cfg)) begin
-          fail($sformatf("%s: %0d result beats never came", what, expected.size()));
-          finish_bench();
-        end
+      while (stream_accepted < occasion_target) tick(1);
+
+      // rst_n falls just after clk edge A + offset
+      if (mode == AT_CLK) begin
+        target = occasion_end_cycle + lag[pick] + 1 + offset;
+        while (cycle < target) tick(1);
+        last_taken = expected.size() == 0;
+        if (last_taken != (offset >= 0)) fail($sformatf("%s: the last result beat came at another edge than in the reference sweep", what));
+        core_reset(1'b0);
+        #(RESET_MIN_NS);
+        core_reset(1'b1);
       end
 
-      logged_item.delete();
-      logged_address_end.delete();
-      logged_data_end.delete();
-      logged_data.delete();
-      transfer_logging = 1'b1;
-      anchor_edge = hclk_edges;
-      reset_edge  = -1;
-      while (reset_edge < 0 || hclk_edges < reset_edge + 14) begin
-        if (ahb_queue.size() == 0) ahb_read(REG_STATUS);
-        @(posedge hclk);
-        #0.5;
-        if (reset_edge < 0 && hclk_edges >= anchor_edge + offset) begin
-          core_reset(1'b0);
-          reset_edge = hclk_edges;
+      // rst_n falls just after an hclk edge, with STATUS read on every hclk cycle
+      else begin
+        while (expected.size() > 0) tick(1);
+        last_taken   = 1'b1;
+        clear_done    = mode == AT_CLEARED;
+        clear_queued  = 1'b0;
+        clear_written = 1'b0;
+        logged_item.delete();
+        logged_address_end.delete();
+        logged_data_end.delete();
+        logged_data.delete();
+        logged_seen = 0;
+        transfer_logging = 1'b1;
+        anchor_edge = hclk_edges;
+        reset_edge  = -1;
+        done_edge   = -1;
+        while (reset_edge < 0 || hclk_edges < reset_edge + 14) begin
+          if (ahb_queue.size() == 0) ahb_read(REG_STATUS);
+          @(posedge hclk);
+          #0.5;
+          while (logged_seen < logged_item.size()) begin
+            if (done_edge < 0 && !logged_item[logged_seen].write && logged_data[logged_seen][1]) done_edge = logged_data_end[logged_seen];
+            logged_seen++;
+          end
+
+          // The clear of DONE goes ahead of the queued reads, and rst_n falls
+          // just after the edge that ends its data phase
+          if (clear_done && done_edge >= 0 && !clear_queued) begin
+            ahb_queue.delete();
+            ahb_write(REG_STATUS, ST_DONE);
+            clear_queued = 1'b1;
+          end
+          clear_written = clear_queued && ahb_data_busy && ahb_data_item.write && ahb_ready_edge === 1'b1 && hclk_edges > data_phase_from;
+          if (reset_edge < 0 && (clear_done ? clear_written : hclk_edges >= anchor_edge + offset)) begin
+            core_reset(1'b0);
+            reset_edge = hclk_edges;
+          end
+          if (reset_edge >= 0 && hclk_edges == reset_edge + 5) core_reset(1'b1);
         end
-        if (reset_edge >= 0 && hclk_edges == reset_edge + 5) core_reset(1'b1);
-      end
-      ahb_run();
-      transfer_logging = 1'b0;
+        ahb_run();
+        transfer_logging = 1'b0;
 
-      busy_edge = -1;
-      flag_edge = -1;
-      done_edge = -1;
-      foreach (logged_data[index]) begin
-        if (done_edge < 0 && logged_data[index][1]) done_edge = logged_data_end[index];
-        if (busy_edge < 0 && !logged_data[index][0]) busy_edge = logged_data_end[index];
-        if (flag_edge < 0 && logged_data[index][7]) flag_edge = logged_data_end[index];
+        // First reads of DONE and of BUSY 0 up to the edge after which rst_n fell
+        done_edge = -1;
+        busy_edge = -1;
+        foreach (logged_data[index]) begin
+          if (logged_item[index].write || logged_data_end[index] > reset_edge) continue;
+          if (done_edge < 0 && logged_data[index][1]) done_edge = logged_data_end[index];
+          if (done_edge >= 0 && busy_edge < 0 && !logged_data[index][0]) busy_edge = logged_data_end[index];
+        end
+        since_busy = int'(reset_edge - busy_edge);
+        if (mode == AT_HCLK && done_edge >= 0 && reset_edge == done_edge) at_done_edge = 1'b1;
+        if (mode == AT_HCLK && done_edge >= 0 && busy_edge < 0) between = 1'b1;
+        if (mode == AT_HCLK && busy_edge >= 0 && since_busy < 4) after_busy[since_busy] = 1'b1;
+        note($sformatf("%s: DONE read at %0d, BUSY 0 at %0d, rst_n fell after %0d", what, (done_edge < 0) ? -1 : done_edge - anchor_edge,
+                       (busy_edge < 0) ? -1 : busy_edge - anchor_edge, reset_edge - anchor_edge));
       end
-      gap = flag_edge - busy_edge;
+
+      // Outcome by the time at which rst_n fell
+      polls = 0;
+      tick(40);
       read_reg(REG_STATUS, status);
-      if (busy_edge < 0 || flag_edge < 0) fail($sformatf("%s: BUSY never read 0 or CORE_RESET never read 1", what));
-      else if (!status[1] && !status[6]) fail($sformatf("%s: neither DONE nor ABORT, STATUS 0x%03h", what, status));
-      else if (gap <= 1 && !status[6]) fail($sformatf("%s: CORE_RESET read 1 %0d reads after BUSY read 0, but no ABORT", what, gap));
-      else if (gap >= 3 && status[6]) fail($sformatf("%s: CORE_RESET read 1 %0d reads after BUSY read 0, but ABORT", what, gap));
-      if (gap == 1) gap_one++;
-      if (gap >= 3) gap_late++;
-      note($sformatf("%s: DONE read at %0d, BUSY 0 at %0d, CORE_RESET 1 at %0d, ABORT %b", what, done_edge - anchor_edge,
-                     busy_edge - anchor_edge, flag_edge - anchor_edge, status[6]));
+      while (status[7] && polls < 20) begin
+        read_reg(REG_STATUS, status);
+        polls++;
+      end
+      want_abort = !last_taken || reset_fall_time < request_edge_time || reset_fall_time < sample_edge_time - SAMPLE_WINDOW;
+      want_done  = last_taken && reset_fall_time > sample_edge_time + SAMPLE_WINDOW;
+      outcome_name = want_abort ? "ABORT alone" : want_done ? "DONE alone" : "DONE or ABORT alone";
+      if ((status & (ST_BUSY | ST_ARMED | ST_CORE_RESET)) != 0) fail($sformatf("%s: STATUS 0x%03h after the reset", what, status));
+      if (mode == AT_CLEARED) begin
+        if (status[1] || status[6]) fail($sformatf("%s: STATUS 0x%03h, expected neither DONE nor ABORT", what, status));
+      end
+      else if (status[1] == status[6] || (want_abort && !status[6]) || (want_done && !status[1])) begin
+        fail($sformatf("%s: STATUS 0x%03h, expected %s (rst_n fell %.3f ns after edge A, the DONE request is sampled at %.3f ns)",
+                       what, status, outcome_name, reset_fall_time - result_last_time, sample_edge_time - result_last_time));
+      end
+
+      // ABORT keeps the figures of the sweep before
+      if (status[6]) begin
+        check_figures(figures[0], figures[1], figures[2], what);
+      end
+      else begin
+        check_figures(figures[0], sweep_figure, detections, what);
+        figures[1] = sweep_figure;
+        figures[2] = detections;
+      end
+      if (mode == AT_CLK) begin
+        if (status[6] && offset > abort_last) abort_last = offset;
+        if (status[1] && offset < done_first) done_first = offset;
+        if (status[6] && last_taken) lost_after_beat++;
+      end
       write_reg(REG_STATUS, ST_STICKY);
     end
-    if (gap_one == 0 || gap_late == 0) fail($sformatf("reset_cdc: core resets %0d at one read and %0d later than two reads after BUSY fell", gap_one, gap_late));
+
+    note($sformatf("reset_cdc: core resets from clk edge A %0d to A + %0d: ABORT up to A + %0d, DONE from A + %0d, %0d DONE lost after the last beat",
+                   clk_first, clk_last, abort_last, done_first, lost_after_beat));
+    if (done_first <= abort_last || lost_after_beat == 0 || done_first > clk_last) fail("reset_cdc: the core resets did not cross the window in which DONE is lost");
+    if (!at_done_edge || !between) fail("reset_cdc: no core reset on the first read of DONE or before BUSY fell");
+    foreach (after_busy[index]) if (!after_busy[index]) fail($sformatf("reset_cdc: no core reset %0d hclk cycles after BUSY read 0", index));
+    cfg = saved;
+    clear_preambles();
+    add_preamble(33, 0, 4.0, 0.07);
+    compute(BUILD);
   endtask
 
   task automatic test_reset_cdc();
@@ -1653,7 +2110,7 @@
         read_reg(REG_STATUS, status);
         if (status[0] || status[8]) fail($sformatf("%s: STATUS 0x%03h, still busy", what, status));
         case (variant)
-          RESET_CORE: if (!status[1] && !status[6]) fail($sformatf("%s: neither DONE nor ABORT, STATUS 0x%03h", what, status));
+          RESET_CORE: if (status[1] == status[6]) fail($sformatf("%s: STATUS 0x%03h, expected DONE or ABORT alone", what, status));
           RESET_AHB:  if (status[6]) fail($sformatf("%s: ABORT after an AHB reset, STATUS 0x%03h", what, status));
           default:    if ((status & ST_STICKY) != 0) fail($sformatf("%s: STATUS 0x%03h, expected all clear", what, status));
         endcase
@@ -1677,7 +2134,7 @@
       write_reg(REG_STATUS, ST_ABORT);
     end
 
-    abort_window();
+    resets_at_done();
 
     set_irq(1'b1);
     cfg.tag = 15;
@@ -1895,7 +2352,7 @@
     wait_status(ST_ARMED | ST_BUSY, 64, "config: 138 roots");
     check_status(ST_CFG_ERR | ST_START_ERR, 32'h0, "138 roots");
     core_reset(1'b0);
-    tick(25);
+    tick(reset_cycles());
     core_reset(1'b1);
     tick(40);
     check_status(ST_ABORT | ST_BUSY | ST_ARMED | ST_CORE_RESET, ST_ABORT, "138 roots aborted");
@@ -2292,10 +2749,12 @@
   endtask
 
   task automatic test_ahb_reset();
-    bit covered[2][WINDOW_LAST - WINDOW_FIRST + 1];
-    int placed;
-    int attempts;
-    int trials;
+    bit            covered[2][WINDOW_LAST - WINDOW_FIRST + 1];
+    int            placed;
+    int            attempts;
+    int            trials;
+    model_config_t first;
+    model_config_t second;
 
     watchdog = 60000;
 
@@ -2336,6 +2795,48 @@
     cfg = make_config(1, 9, 1, 13, default_shift(1), 32'h0A00, 6);
     add_preamble(9, 3, 2.0, 0.06);
     run_sweep("ahb_reset: sweep after the resets", 0);
+
+    // START A captured while res_tready holds the arm
+    first  = make_config(2, 40, 1, 13, default_shift(2), 32'h0A00, 1);
+    second = make_config(1, 90, 2, 23, default_shift(1), 32'h0800, 2);
+    clear_preambles();
+    add_preamble(40, 2, 3.0, 0.06);
+    ready_mode = READY_LOW;
+    tick(8);
+    cfg = first;
+    compute(BUILD);
+    start_sweep("ahb_reset: START A held by the stall");
+    if (sweep_predicted == 0) fail("ahb_reset: the occasion of START A holds no detection");
+
+    // AHB reset well after the core's capture window
+    repeat (10) @(posedge hclk);
+    tick(1);
+    check_status(ST_STICKY | ST_BUSY | ST_ARMED, 32'h0, "ahb_reset: START A waiting for the stall");
+    ahb_reset(1'b0);
+    repeat (RESET_EDGES + 1) @(posedge hclk);
+    tick(1);
+    ahb_reset(1'b1);
+    repeat (6) @(posedge hclk);
+    tick(1);
+    check_status(ST_STICKY | ST_BUSY | ST_ARMED | ST_CORE_RESET, 32'h0, "ahb_reset: after the release, START A still held");
+
+    // START B is taken up by the arm of START A
+    cfg = second;
+    ahb_data.delete();
+    queue_config();
+    ahb_write(REG_CTRL, ctrl_value(1'b1));
+    ahb_read(REG_STATUS);
+    ahb_run();
+    if ((ahb_data[7] & (ST_CFG_ERR | ST_START_ERR)) != 0) fail($sformatf("ahb_reset: START B refused, STATUS 0x%03h", ahb_data[7]));
+    tick(40);
+    check_status(ST_STICKY | ST_BUSY | ST_ARMED, 32'h0, "ahb_reset: START B while the stall holds");
+
+    // A's repetitions, roots and TAG when the stall ends
+    cfg = first;
+    send_occasion(0, 0);
+    ready_mode = READY_HIGH;
+    finish_sweep("ahb_reset: START B taken up by the arm of START A");
+    check_status(ST_STICKY | ST_BUSY | ST_ARMED, 32'h0, "ahb_reset: after START B");
   endtask
 
   // ===========================================================================
@@ -2386,6 +2887,27 @@
   endtask
 
   // ===========================================================================
+  // full_sweep: 138 roots of 69 zones, reached only by its plusarg
+  // ===========================================================================
+
+  // A tone on subcarrier 0 alone gives every root a flat profile, in which
+  // each bin is a local maximum, so a factor of 0 detects in every zone
+  task automatic test_full_sweep();
+    watchdog = 400000;
+    set_irq(1'b1);
+    cfg = make_config(1, 1, 138, 2, 11, 32'h0000, 0);
+    occasion.delete();
+    for (int k = 0; k < SUBCARRIERS; k++) occasion.push_back((k == 0) ? {4{16'h0000, 16'h4000}} : 128'h0);
+    start_sweep("full_sweep");
+    if (sweep_predicted != 138 * 69) fail($sformatf("full_sweep: the model predicts %0d detections, expected %0d", sweep_predicted, 138 * 69));
+    send_occasion(0, 0);
+    finish_sweep("full_sweep");
+    $display("PERF_SWEEP %0d, computed %0d", perf_sweep, sweep_cycles_of(cfg));
+    $display("PERF_CORR %0d", perf_corr);
+    $display("DETECTIONS %0d", perf_detections);
+  endtask
+
+  // ===========================================================================
   // Main sequence
   // ===========================================================================
 
@@ -2422,12 +2944,15 @@
       "occasions":    test_occasions();
       "ahb_reset":    test_ahb_reset();
       "random":       test_random();
+      "full_sweep":   test_full_sweep();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
     tick(20);
     if (expected.size() != 0) fail($sformatf("%0d expected result beats never came", expected.size()));
     note($sformatf("acceptance phase checked in %0d cycles with spec_tready high", phase_checked));
+    note($sformatf("status rule followed over %0d accepted STARTs, %0d ended in DONE and %0d in ABORT", outcome_starts, outcome_done, outcome_abort));
+    if (outcome_starts == 0) fail("status rule: no accepted START could be followed");
     finish_bench();
   end
 
