// =============================================================================
// prach_ingest_tb.sv : unit testbench of the spectrum ingest
// =============================================================================

module prach_ingest_tb;

  import prach_pkg::*;

  localparam int REF_IDLE  = 0;
  localparam int REF_HUNT  = 1;
  localparam int REF_ACCUM = 2;
  localparam int REF_FULL  = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic res_tready = 1'b1;
  logic stall = 1'b0;
  logic run;
  logic unit_clk;
  int   stall_percent = 0;
  int   max_gap = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  // Stall port register as the control unit builds it
  always @(posedge clk) begin
    stall <= rst ? 1'b0 : ~res_tready;
  end

  always @(negedge clk) begin
    res_tready <= $urandom_range(0, 99) >= stall_percent;
  end

  // ===========================================================================
  // Device
  // ===========================================================================

  logic [127:0]                  spec_tdata = '0;
  logic                          spec_tvalid = 1'b0;
  logic                          spec_tlast = 1'b0;
  logic                          spec_tuser = 1'b0;
  logic                          spec_tready;
  logic                          arm = 1'b0;
  logic [3:0]                    cfg_reps = 4'd1;
  logic                          armed;
  logic                          occasion_done;
  logic                          len_error;
  logic                          mark_error;
  logic                          load_start = 1'b0;
  logic [1:0]                    load_pass = 2'd0;
  logic                          acc_valid;
  logic [ANTENNAS*ACC_FIELD-1:0] acc_data;

  prach_ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (1'b0),
    .run           (run),
    .spec_tdata    (spec_tdata),
    .spec_tvalid   (spec_tvalid),
    .spec_tlast    (spec_tlast),
    .spec_tuser    (spec_tuser),
    .spec_tready   (spec_tready),
    .arm           (arm),
    .cfg_reps      (cfg_reps),
    .armed         (armed),
    .occasion_done (occasion_done),
    .len_error     (len_error),
    .mark_error    (mark_error),
    .load_start    (load_start),
    .load_pass     (load_pass),
    .acc_valid     (acc_valid),
    .acc_data      (acc_data)
  );

  // Edges at which the unit runs
  prach_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (1'b0),
    .gated_clk   (unit_clk)
  );

  // ===========================================================================
  // Reference accumulator
  // ===========================================================================

  int ref_state = REF_IDLE;
  int ref_subcarrier;
  int ref_repetition;
  int ref_i [ANTENNAS][SUBCARRIERS];
  int ref_q [ANTENNAS][SUBCARRIERS];
  int expected_length_errors = 0;
  int expected_mark_errors = 0;
  int expected_done = 0;
  int beats_accepted = 0;

  function automatic void reference_beat(input logic [127:0] data, input logic last, input logic user);
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;

    beats_accepted++;
    if (ref_state != REF_HUNT && ref_state != REF_ACCUM) begin
      $display("ERROR beat accepted in reference state %0d", ref_state);
      errors++;
      return;
    end

    if (user) begin
      if (ref_state == REF_ACCUM) begin
        expected_mark_errors++;
      end
      ref_state      = REF_ACCUM;
      ref_subcarrier = 0;
      ref_repetition = 1;
    end
    else if (ref_state == REF_HUNT) begin
      return;
    end

    if (last != (ref_subcarrier == SUBCARRIERS - 1)) begin
      expected_length_errors++;
      ref_state = REF_HUNT;
      return;
    end

    for (int a = 0; a < ANTENNAS; a++) begin
      sample_i = data[32*a +: 16];
      sample_q = data[32*a + 16 +: 16];
      if (ref_repetition == 1) begin
        ref_i[a][ref_subcarrier] = int'(sample_i);
        ref_q[a][ref_subcarrier] = int'(sample_q);
      end
      else begin
        ref_i[a][ref_subcarrier] += int'(sample_i);
        ref_q[a][ref_subcarrier] += int'(sample_q);
      end
    end

    if (ref_subcarrier == SUBCARRIERS - 1) begin
      if (ref_repetition == int'(cfg_reps)) begin
        ref_state = REF_FULL;
        expected_done++;
      end
      else begin
        ref_subcarrier = 0;
        ref_repetition++;
      end
    end
    else begin
      ref_subcarrier++;
    end
  endfunction

  // ===========================================================================
  // Port monitors
  // ===========================================================================

  logic ready_seen_1 = 1'b1;
  logic ready_seen_2 = 1'b1;
  logic reset_seen_1 = 1'b1;
  logic reset_seen_2 = 1'b1;

  always @(posedge clk) begin
    if (!rst && spec_tvalid && spec_tready) begin
      if (!run) begin
        $display("ERROR beat accepted at a held edge");
        errors++;
      end
      reference_beat(spec_tdata, spec_tlast, spec_tuser);
    end
    if (!rst && !reset_seen_1 && !reset_seen_2 && !ready_seen_2 && spec_tready) begin
      $display("ERROR spec_tready high two edges after res_tready low");
      errors++;
    end
    ready_seen_1 <= res_tready;
    ready_seen_2 <= ready_seen_1;
    reset_seen_1 <= rst;
    reset_seen_2 <= reset_seen_1;
  end

  // Unit outputs, counted at running edges only
  int gated_cycle = 0;
  int load_cycle = -1000;
  int next_subcarrier = 0;
  int length_errors = 0;
  int mark_errors = 0;
  int done_count = 0;
  int words_checked = 0;
  int check_pass = 0;
  int expected_i;
  int expected_q;

  always @(posedge unit_clk) begin
    gated_cycle++;
    if (!rst) begin
      if (len_error) begin
        length_errors++;
      end
      if (mark_error) begin
        mark_errors++;
      end
      if (occasion_done) begin
        done_count++;
      end
      if (load_start) begin
        load_cycle      = gated_cycle;
        next_subcarrier = 0;
        check_pass      = int'(load_pass);
      end
      if (acc_valid) begin
        if (gated_cycle - load_cycle != LOAD_LATENCY + next_subcarrier) begin
          $display("ERROR subcarrier %0d at cycle %0d after load_start", next_subcarrier, gated_cycle - load_cycle);
          errors++;
        end
        // A pass reads antennas a with a mod PASSES equal to the pass, and
        // the others read as zero
        for (int a = 0; a < ANTENNAS; a++) begin
          expected_i = (a % PASSES == check_pass) ? ref_i[a][next_subcarrier] : 0;
          expected_q = (a % PASSES == check_pass) ? ref_q[a][next_subcarrier] : 0;
          if ($signed(acc_data[ACC_FIELD*a +: ACC_WIDTH]) != expected_i ||
              $signed(acc_data[ACC_FIELD*a + ACC_WIDTH +: ACC_WIDTH]) != expected_q ||
              $isunknown(acc_data[ACC_FIELD*a +: ACC_FIELD])) begin
            $display("ERROR pass %0d antenna %0d subcarrier %0d: %0d %0d, expected %0d %0d", check_pass, a, next_subcarrier,
                     $signed(acc_data[ACC_FIELD*a +: ACC_WIDTH]), $signed(acc_data[ACC_FIELD*a + ACC_WIDTH +: ACC_WIDTH]),
                     expected_i, expected_q);
            errors++;
          end
        end
        next_subcarrier++;
        words_checked++;
      end
      else if (acc_data != '0) begin
        $display("ERROR acc_data not zero without acc_valid");
        errors++;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic logic [127:0] random_beat(input bit extremes);
    logic [127:0] beat;
    for (int lane = 0; lane < 8; lane++) begin
      if (extremes) begin
        beat[16*lane +: 16] = ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7FFF;
      end
      else begin
        beat[16*lane +: 16] = 16'($urandom);
      end
    end
    return beat;
  endfunction

  // Junk on the bus outside a beat, which the unit must ignore
  task automatic drive_junk();
    spec_tdata = random_beat(0);
    spec_tlast = 1'($urandom);
    spec_tuser = 1'($urandom);
  endtask

  // One beat with a random gap ahead; returns after the accepting edge
  task automatic send(input logic [127:0] data, input logic last, input logic user);
    spec_tvalid = 1'b0;
    repeat ($urandom_range(0, max_gap)) begin
      drive_junk();
      @(negedge clk);
    end
    spec_tvalid = 1'b1;
    spec_tdata  = data;
    spec_tlast  = last;
    spec_tuser  = user;
    while (!spec_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    spec_tvalid = 1'b0;
    drive_junk();
  endtask

  // A symbol of the given length, first beat marked or not
  task automatic send_symbol(input int length, input bit marked, input bit last_marked, input bit extremes);
    for (int k = 0; k < length; k++) begin
      send(random_beat(extremes), last_marked && (k == length - 1), marked && (k == 0));
    end
  endtask

  // Offers a beat that must not be taken, as the buffer is full
  task automatic offer_while_full(input int cycles);
    @(negedge clk);
    spec_tvalid = 1'b1;
    spec_tdata  = random_beat(0);
    spec_tlast  = 1'b0;
    spec_tuser  = 1'b1;
    repeat (cycles) @(negedge clk);
    spec_tvalid = 1'b0;
  endtask

  // Holds a pulse into the unit until a running edge takes it
  task automatic pulse_arm();
    @(negedge clk);
    arm = 1'b1;
    while (!run) begin
      @(negedge clk);
    end
    ref_state = REF_HUNT;
    @(negedge clk);
    arm = 1'b0;
  endtask

  task automatic pulse_load();
    @(negedge clk);
    load_start = 1'b1;
    while (!run) begin
      @(negedge clk);
    end
    @(negedge clk);
    load_start = 1'b0;
  endtask

  task automatic wait_done(input int count);
    int timeout = 0;
    while (done_count < count && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    if (done_count < count) begin
      $display("ERROR occasion_done missing");
      errors++;
    end
  endtask

  task automatic read_and_check(input string name);
    int words_before;
    words_before = words_checked;
    if (spec_tready) begin
      $display("ERROR %s: spec_tready high with the buffer full", name);
      errors++;
    end
    if (armed) begin
      $display("ERROR %s: armed with the buffer full", name);
      errors++;
    end
    for (int pass = 0; pass < PASSES; pass++) begin
      load_pass = 2'(pass);
      pulse_load();
      repeat (400) @(negedge clk);
    end
    if (words_checked - words_before != PASSES * SUBCARRIERS) begin
      $display("ERROR %s: %0d subcarriers read", name, words_checked - words_before);
      errors++;
    end
    $display("%s: %0d beats accepted, %0d subcarriers checked", name, beats_accepted, words_checked - words_before);
  endtask

  task automatic check_counts(input string name);
    if (length_errors != expected_length_errors || mark_errors != expected_mark_errors || done_count != expected_done) begin
      $display("ERROR %s: len_error %0d/%0d mark_error %0d/%0d occasion_done %0d/%0d", name,
               length_errors, expected_length_errors, mark_errors, expected_mark_errors, done_count, expected_done);
      errors++;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Single repetition, unmarked beats first, read twice
    cfg_reps = 4'd1;
    max_gap  = 3;
    pulse_arm();
    repeat (3) @(negedge clk);
    if (!armed) begin
      $display("ERROR armed low after arm");
      errors++;
    end
    send_symbol(7, 0, 0, 0);
    send_symbol(SUBCARRIERS, 1, 1, 0);
    offer_while_full(30);
    wait_done(1);
    read_and_check("one repetition");
    read_and_check("one repetition again");
    check_counts("one repetition");

    // Twelve full-scale repetitions under random stall
    cfg_reps      = 4'd12;
    stall_percent = 30;
    max_gap       = 2;
    pulse_arm();
    send_symbol(SUBCARRIERS, 1, 1, 1);
    for (int r = 1; r < 12; r++) begin
      send_symbol(SUBCARRIERS, 0, 1, 1);
    end
    offer_while_full(30);
    wait_done(2);
    read_and_check("twelve repetitions");
    check_counts("twelve repetitions");

    // Framing errors
    cfg_reps      = 4'd3;
    stall_percent = 20;
    max_gap       = 1;
    pulse_arm();
    send_symbol(50, 1, 1, 0);
    send_symbol(10, 0, 0, 0);
    send_symbol(SUBCARRIERS, 1, 1, 0);
    send_symbol(SUBCARRIERS, 0, 0, 0);
    send_symbol(5, 0, 0, 0);
    send_symbol(SUBCARRIERS, 1, 1, 0);
    send_symbol(40, 0, 0, 0);
    send(random_beat(0), 1'b1, 1'b1);
    send_symbol(12, 0, 0, 0);
    send_symbol(SUBCARRIERS, 1, 1, 0);
    send_symbol(40, 0, 0, 0);
    send_symbol(SUBCARRIERS, 1, 1, 0);
    send_symbol(SUBCARRIERS, 0, 1, 0);
    send_symbol(SUBCARRIERS, 0, 1, 0);
    offer_while_full(30);
    wait_done(3);
    read_and_check("framing");
    check_counts("framing");
    if (expected_length_errors != 3 || expected_mark_errors != 2) begin
      $display("ERROR framing: reference saw %0d length and %0d mark errors", expected_length_errors, expected_mark_errors);
      errors++;
    end

    // Back-to-back occasion with its own repetition count
    cfg_reps      = 4'd2;
    stall_percent = 50;
    max_gap       = 0;
    pulse_arm();
    send_symbol(SUBCARRIERS, 1, 1, 0);
    send_symbol(SUBCARRIERS, 0, 1, 0);
    offer_while_full(30);
    wait_done(4);
    read_and_check("back to back");
    check_counts("back to back");

    // Reset in mid-occasion with a beat offered
    stall_percent = 0;
    pulse_arm();
    send_symbol(30, 1, 0, 0);
    @(negedge clk);
    spec_tvalid = 1'b1;
    while (!spec_tready) begin
      @(negedge clk);
    end
    #2;
    rst = 1'b1;
    #1;
    if (spec_tready) begin
      $display("ERROR spec_tready high in reset");
      errors++;
    end
    spec_tvalid = 1'b0;
    ref_state   = REF_IDLE;
    repeat (20) @(negedge clk);
    if (armed || spec_tready) begin
      $display("ERROR armed or ready in reset");
      errors++;
    end
    rst = 1'b0;
    cfg_reps      = 4'd1;
    stall_percent = 10;
    pulse_arm();
    send_symbol(SUBCARRIERS, 1, 1, 0);
    offer_while_full(30);
    wait_done(5);
    read_and_check("after reset");
    check_counts("after reset");

    if (errors == 0) begin
      $display("PASS prach_ingest_tb: %0d beats accepted, %0d subcarriers checked", beats_accepted, words_checked);
    end
    else begin
      $error("FAIL prach_ingest_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("FAIL prach_ingest_tb: watchdog");
    $finish;
  end

endmodule
