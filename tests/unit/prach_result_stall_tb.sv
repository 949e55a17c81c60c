// =============================================================================
// prach_result_stall_tb.sv : result stream through a stall and a pause
// =============================================================================

`timescale 1ns / 1ps

module prach_result_stall_tb;

  import prach_pkg::*;

  localparam logic [11:0] ADDR_CTRL  = 12'h008;
  localparam logic [31:0] CTRL_PAUSE = 32'h2;
  localparam real         HCLK_PERIOD = 4.0;
  localparam real         RESET_NS    = 20.0;

  // A case gives up on a drain after this many clk cycles
  localparam int DRAIN_LIMIT = 400;

  int    errors = 0;
  int    cases = 0;
  int    cases_failed = 0;
  string case_name = "reset";

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR: %s: %s", $realtime, case_name, message);
  endfunction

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
    #0.317;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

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
  // Control unit
  // ===========================================================================

  logic        ahb_hsel = 1'b1;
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
  logic        res_tready = 1'b0;

  logic        ctrl_run;
  logic        stall;
  config_t     cfg;
  logic        arm;
  logic        load_start;
  logic [7:0]  seq_root;
  logic [1:0]  seq_pass;
  logic        result_valid;
  logic [63:0] result_data;
  logic        peak_run;

  // The block is the only slave, so ahb_hready is forced high while the
  // master is idle in reset, as the power-up rule asks
  bit ready_forced = 1'b1;

  assign ahb_hready = ready_forced ? 1'b1 : ahb_hreadyout;

  prach_ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .hclk          (hclk),
    .hrst          (hrst),
    .scan_en       (1'b0),
    .run           (ctrl_run),
    .ahb_hsel      (ahb_hsel),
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
    .armed         (1'b0),
    .occasion_done (1'b0),
    .len_error     (1'b0),
    .mark_error    (1'b0),
    .load_start    (load_start),
    .seq_root      (seq_root),
    .seq_pass      (seq_pass),
    .lane_done     (1'b0),
    .pdp_ready     (1'b0),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .peak_run      (peak_run),
    .peak_done     (1'b0)
  );

  // ===========================================================================
  // Peak search stand-in
  // ===========================================================================

  // A stalled unit of its own: a stall register loaded from the port
  // register, a gate on its run, and the result register behind the gate. It
  // pushes one result on each running edge while results are asked for, which
  // is faster than the peak search, so that the queue can fill.
  logic peak_stall_q;
  logic peak_clk;

  always @(posedge clk) begin
    peak_stall_q <= rst ? 1'b0 : stall;
  end

  assign peak_run = ~peak_stall_q | rst;

  prach_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_run),
    .test_enable (1'b0),
    .gated_clk   (peak_clk)
  );

  int          results_asked = 0;
  logic [63:0] results_made [$];

  always @(posedge peak_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end
    else if (results_asked > 0) begin
      result_valid <= 1'b1;
      result_data  <= {$urandom, $urandom};
      results_asked--;
    end
    else begin
      result_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Result port model and sink
  // ===========================================================================

  // The port as the interface specification states it: a result enters the
  // 4-entry FIFO at the edge that takes it from the peak search, and moves to
  // the output register at the next edge at which that register is empty or
  // its beat is accepted. The ports are compared with the model before every
  // edge, and every accepted beat with the pushed words in order.
  logic [63:0] model_queue [$];
  logic        model_valid = 1'b0;
  logic [63:0] model_data = '0;
  logic [63:0] pushed [$];
  int          pushed_count = 0;
  int          accepted_count = 0;
  int          port_errors = 0;
  int          held_takes = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (res_tvalid !== model_valid || (model_valid && res_tdata !== model_data)) begin
        port_errors++;
        if (port_errors <= 8) begin
          fail($sformatf("res_tvalid %b res_tdata %h, expected %b %h", res_tvalid, res_tdata, model_valid, model_data));
        end
      end
      if (res_tvalid === 1'b1 && res_tready) begin
        if (accepted_count >= pushed_count) begin
          fail($sformatf("beat %h accepted beyond the %0d results pushed", res_tdata, pushed_count));
        end
        else if (res_tdata !== pushed[accepted_count]) begin
          fail($sformatf("beat %0d is %h, expected %h", accepted_count, res_tdata, pushed[accepted_count]));
        end
        accepted_count++;
        if (!peak_run && model_queue.size() > 0) held_takes++;
      end
    end

    if (rst) begin
      model_queue.delete();
      model_valid = 1'b0;
    end
    else begin
      if (!model_valid || res_tready) begin
        model_valid = model_queue.size() > 0;
        if (model_valid) model_data = model_queue.pop_front();
      end
      if (result_valid === 1'b1 && peak_run) begin
        model_queue.push_back(result_data);
        pushed.push_back(result_data);
        pushed_count++;
      end
      if (model_queue.size() > 4) fail("more than 4 results queued behind the output register");
    end
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = address;
    while (ahb_hready !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hready !== 1'b1) @(negedge hclk);
    if (ahb_hresp !== 1'b0) fail($sformatf("write to 0x%03h ended with ahb_hresp %b", address, ahb_hresp));
  endtask

  // ===========================================================================
  // Case steps
  // ===========================================================================

  int case_errors_before;
  int accepted_before;
  int held_takes_before;

  task automatic set_ready(input logic value);
    @(negedge clk);
    res_tready = value;
  endtask

  // Asks for count results on consecutive running edges and returns at the
  // negedge before the edge that takes the first of them
  task automatic push_results(input int count);
    @(negedge clk);
    results_asked = count;
    @(posedge peak_clk);
    @(negedge clk);
  endtask

  // Waits until the sink has taken every result pushed
  task automatic drain();
    int cycles;
    cycles = 0;
    while ((accepted_count < pushed_count || results_asked > 0 || result_valid) && cycles < DRAIN_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (accepted_count != pushed_count) begin
      fail($sformatf("%0d of %0d results accepted after %0d cycles", accepted_count, pushed_count, cycles));
    end
  endtask

  // The state that a case sets up must be reached, or it proves nothing
  task automatic expect_queued(input int behind);
    if (res_tvalid !== 1'b1 || model_queue.size() != behind) begin
      fail($sformatf("res_tvalid %b with %0d results queued, expected 1 with %0d", res_tvalid, model_queue.size(), behind));
    end
  endtask

  task automatic open_case(input string name);
    case_name          = name;
    case_errors_before = errors;
    accepted_before    = accepted_count;
    held_takes_before  = held_takes;
  endtask

  task automatic close_case(input string kind);
    drain();
    repeat (4) @(negedge clk);

    // A beat taken at a held edge with more behind it is the hazard itself
    if (held_takes == held_takes_before) fail("no beat was taken at a held edge with results queued behind it");
    cases++;
    if (errors != case_errors_before) cases_failed++;
    $display("%s: %0d results accepted, %0d of them at held edges with results queued behind", case_name,
             accepted_count - accepted_before, held_takes - held_takes_before);
    $display("CASE %s %s %s", case_name, kind, (errors == case_errors_before) ? "PASS" : "FAIL");
    case_name = "between cases";
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // res_tready falls at the third of count pushes on consecutive running
  // edges, so the first result is on offer and the rest queue behind it.
  // It rises after a hold and stays high.
  task automatic ready_release(input string name, input int count, input int hold);
    open_case(name);
    set_ready(1'b1);
    push_results(count);
    repeat (2) @(negedge clk);
    res_tready = 1'b0;
    repeat (hold) @(negedge clk);
    expect_queued(count - 1);
    res_tready = 1'b1;
    close_case("ready");
  endtask

  // The same queue taken by single-cycle pulses of res_tready, with gap
  // cycles low between them
  task automatic ready_pulses(input string name, input int gap);
    open_case(name);
    set_ready(1'b1);
    push_results(4);
    repeat (2) @(negedge clk);
    res_tready = 1'b0;
    repeat (8) @(negedge clk);
    expect_queued(3);
    for (int pulse = 0; pulse < 4; pulse++) begin
      res_tready = 1'b1;
      @(negedge clk);
      res_tready = 1'b0;
      repeat (gap) @(negedge clk);
    end
    res_tready = 1'b1;
    close_case("ready");
  endtask

  // Results queued behind a low res_tready, then PAUSE set, res_tready
  // raised while the pause holds, and PAUSE cleared once the queue has
  // drained. More results follow the resume.
  task automatic pause_queued(input string name);
    int waited;
    open_case(name);
    set_ready(1'b1);
    push_results(4);
    repeat (2) @(negedge clk);
    res_tready = 1'b0;
    ahb_write(ADDR_CTRL, CTRL_PAUSE);
    repeat (12) @(negedge clk);
    expect_queued(3);
    set_ready(1'b1);
    waited = 0;
    while (accepted_count < pushed_count && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (stall !== 1'b1) fail("the pause ended before the queue drained");
    if (accepted_count != pushed_count) fail("the queue did not drain while paused");
    ahb_write(ADDR_CTRL, 32'h0);
    repeat (8) @(negedge clk);
    push_results(4);
    close_case("pause");
  endtask

  // PAUSE set while results are pushed on every running edge with res_tready
  // high, so the pause takes hold with results still queued. The queue drains
  // in the pause, and the remaining pushes follow the resume.
  task automatic pause_while_pushing(input string name);
    open_case(name);
    set_ready(1'b1);
    fork
      push_results(60);
      ahb_write(ADDR_CTRL, CTRL_PAUSE);
    join
    wait (stall === 1'b1);
    repeat (40) @(negedge clk);
    if (results_asked == 0) fail("the pushes ended before the pause took hold");
    if (accepted_count != pushed_count) fail("the queue did not drain while paused");
    ahb_write(ADDR_CTRL, 32'h0);
    close_case("pause");
  endtask

  // res_tready low while PAUSE is set with results queued, released before
  // the pause is cleared, and the pause cleared first in a second round
  task automatic pause_and_ready(input string name);
    open_case(name);
    set_ready(1'b1);
    push_results(4);
    repeat (2) @(negedge clk);
    res_tready = 1'b0;
    repeat (8) @(negedge clk);
    expect_queued(3);
    ahb_write(ADDR_CTRL, CTRL_PAUSE);
    repeat (12) @(negedge clk);
    ahb_write(ADDR_CTRL, 32'h0);
    repeat (12) @(negedge clk);
    expect_queued(3);
    set_ready(1'b1);
    close_case("pause");
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    $display("clk period %0.4f ns", clk_period);
    #(RESET_NS + 1.0);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (3) @(negedge hclk);
    ready_forced = 1'b0;
    repeat (10) @(negedge clk);

    ready_release("ready_release_two_queued", 3, 10);
    ready_release("ready_release_three_queued", 4, 10);
    ready_release("ready_release_three_queued_long_hold", 4, 40);
    ready_pulses("ready_pulses_three_queued", 3);
    ready_pulses("ready_pulses_back_to_back", 1);
    pause_queued("pause_with_three_queued");
    pause_while_pushing("pause_while_pushing");
    pause_and_ready("pause_behind_ready_low");

    $display("SUMMARY %0d cases, %0d failed, %0d errors, %0d results", cases, cases_failed, errors, accepted_count);
    if (errors == 0) begin
      $display("PASS prach_result_stall_tb");
      $finish;
    end
    else begin
      $fatal(1, "FAIL prach_result_stall_tb: %0d errors", errors);
    end
  end

  initial begin
    #200000;
    $fatal(1, "FAIL prach_result_stall_tb: watchdog");
  end

endmodule
