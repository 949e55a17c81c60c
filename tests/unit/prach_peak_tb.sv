// =============================================================================
// prach_peak_tb.sv : unit testbench of the peak search
// =============================================================================

module prach_peak_tb;

  import prach_pkg::*;
  import prach_model_pkg::*;

  localparam int CASES = 400;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b0;
  logic run;
  logic unit_clk;
  int   cycle = 0;
  int   errors = 0;
  int   stall_percent = 25;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst <= 1'b0;
    end
    stall <= ($urandom_range(0, 99) < stall_percent);
  end

  // ===========================================================================
  // Device and profile memory
  // ===========================================================================

  logic                   start = 1'b0;
  logic [7:0]             root;
  logic [SUM_WIDTH-1:0]   sum;
  logic [7:0]             cfg_ncs;
  logic [15:0]            cfg_factor;
  logic [3:0]             cfg_tag;
  logic                   read;
  logic [6:0]             address;
  logic [2*BIN_WIDTH-1:0] data;
  logic                   result_valid;
  logic [63:0]            result_data;
  logic                   busy;
  logic                   done;
  logic                   load = 1'b0;
  logic [6:0]             load_address;
  logic [2*BIN_WIDTH-1:0] load_data;

  prach_peak u_peak (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .scan_en      (1'b0),
    .run          (run),
    .start        (start),
    .root         (root),
    .sum          (sum),
    .cfg_ncs      (cfg_ncs),
    .cfg_factor   (cfg_factor),
    .cfg_tag      (cfg_tag),
    .read         (read),
    .address      (address),
    .data         (data),
    .result_valid (result_valid),
    .result_data  (result_data),
    .busy         (busy),
    .done         (done)
  );

  // Edges at which the unit runs
  prach_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (1'b0),
    .gated_clk   (unit_clk)
  );

  prach_regfile_128x64 u_pdp (
    .clk           (unit_clk),
    .scan_en       (1'b0),
    .read_enable   (read),
    .read_address  (address),
    .read_data     (data),
    .write_enable  (load),
    .write_address (load_address),
    .write_data    (load_data),
    .write_mask    ('1)
  );

  // ===========================================================================
  // Result monitor
  // ===========================================================================

  logic [63:0] received [$];
  int          unit_cycle = 0;
  logic        done_seen = 1'b0;
  logic        result_after_done = 1'b0;

  always @(posedge unit_clk) begin
    unit_cycle <= unit_cycle + 1;
    if (!rst) begin
      if (result_valid) begin
        received.push_back(result_data);
        if (done_seen) begin
          result_after_done <= 1'b1;
        end
      end
      if (done) begin
        done_seen <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Profiles
  // ===========================================================================

  longint profile [POINTS];
  longint profile_sum;
  int     case_kind;

  function automatic longint random_bin(input int bits);
    longint value;
    value = {$urandom, $urandom};
    return value & ((longint'(1) << bits) - 1);
  endfunction

  function automatic int lag_bin(input int lag);
    return (POINTS * lag) / SUBCARRIERS;
  endfunction

  // Peak with neighbours on a parabola of random curvature
  function automatic void plant(input int bin, input longint height);
    longint side_left;
    longint side_right;
    side_left = height - (height >> $urandom_range(1, 8)) - random_bin(4);
    side_right = height - (height >> $urandom_range(1, 8)) - random_bin(4);
    if (side_left < 0) side_left = 0;
    if (side_right < 0) side_right = 0;
    profile[bin] = height;
    if (profile[(bin + POINTS - 1) % POINTS] < side_left) profile[(bin + POINTS - 1) % POINTS] = side_left;
    if (profile[(bin + 1) % POINTS] < side_right) profile[(bin + 1) % POINTS] = side_right;
  endfunction

  function automatic void make_profile(input int kind, input int ncs);
    int zones;
    int first;
    int width;
    int lag;
    zones = ncs == 0 ? 1 : SUBCARRIERS / ncs;
    case (kind)

      // Uniform random bins of a random width
      0: begin
        width = $urandom_range(1, 32);
        for (int b = 0; b < POINTS; b++) profile[b] = random_bin(width);
      end

      // Noise floor with planted peaks, some at zone edges
      1: begin
        for (int b = 0; b < POINTS; b++) profile[b] = random_bin(12);
        for (int p = 0; p < $urandom_range(1, 6); p++) begin
          lag = ncs == 0 ? 0 : (SUBCARRIERS - $urandom_range(0, zones - 1) * ncs) % SUBCARRIERS;
          first = lag_bin(lag);
          case ($urandom_range(0, 2))
            0: plant(first, random_bin(30) + 4096);
            1: plant(ncs == 0 ? POINTS - 1 : lag_bin(lag + ncs) - 1, random_bin(30) + 4096);
            default: plant($urandom_range(0, POINTS - 1), random_bin(30) + 4096);
          endcase
        end
      end

      // Flat tops and plateaus, ties to the lowest bin
      2: begin
        for (int b = 0; b < POINTS; b++) profile[b] = random_bin(3);
        for (int p = 0; p < 8; p++) begin
          first = $urandom_range(0, POINTS - 1);
          width = $urandom_range(1, 5);
          for (int b = 0; b < width; b++) profile[(first + b) % POINTS] = 100000;
        end
      end

      // Full-scale bins
      3: begin
        for (int b = 0; b < POINTS; b++) profile[b] = ($urandom_range(0, 3) == 0) ? 64'hFFFF_FFFF : random_bin(32);
      end

      // Every other bin a peak, so that every zone detects
      default: begin
        for (int b = 0; b < POINTS; b++) profile[b] = (b % 2 == 0) ? 1000 + random_bin(20) : random_bin(8);
      end
    endcase
    profile_sum = 0;
    for (int b = 0; b < POINTS; b++) profile_sum += profile[b];
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================

  model_config_t cfg;
  logic [63:0]   expected [$];
  int            start_cycle;
  int            root_cycles;
  int            worst_excess = -100000;
  int            worst_cycles;
  int            worst_zones;
  int            results_checked = 0;
  int            zones;

  task automatic run_case(input int index);
    case (index % 8)
      0: cfg.ncs = 0;
      1: cfg.ncs = 2;
      2: cfg.ncs = 13;
      3: cfg.ncs = 69;
      default: cfg.ncs = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(2, 69);
    endcase
    case_kind = (index / 8) % 6;
    make_profile(case_kind == 5 ? 1 : case_kind, cfg.ncs);
    cfg.factor = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 65535) : $urandom_range(0, 2560);
    cfg.tag = $urandom_range(0, 15);
    cfg.reps = 1;
    cfg.root_first = 1;
    cfg.root_count = 1;
    cfg.shift = 0;
    root = 8'($urandom_range(1, 138));
    if (case_kind == 4 || case_kind == 2) cfg.factor = 0;

    // Sum on the threshold of the highest bin: y * 65536 - S * F is -256, 0 or 256
    if (case_kind == 5) begin
      cfg.factor = 256;
      profile_sum = 0;
      for (int b = 0; b < POINTS; b++) begin
        if (profile[b] > profile_sum) profile_sum = profile[b];
      end
      profile_sum = 256 * profile_sum + $urandom_range(0, 2) - 1;
    end
    stall_percent = (index % 3 == 0) ? 0 : $urandom_range(5, 50);

    model_peak(cfg, int'(root), profile, profile_sum, expected);

    // Profile written through the memory's own write port
    for (int w = 0; w < POINTS / 2; w++) begin
      @(negedge unit_clk);
      load <= 1'b1;
      load_address <= 7'(w);
      load_data <= {profile[w + 128][31:0], profile[w][31:0]};
    end
    @(negedge unit_clk);
    load <= 1'b0;

    received.delete();
    done_seen = 1'b0;
    start <= 1'b1;
    sum <= SUM_WIDTH'(profile_sum);
    cfg_ncs <= 8'(cfg.ncs);
    cfg_factor <= 16'(cfg.factor);
    cfg_tag <= 4'(cfg.tag);
    start_cycle = unit_cycle;
    @(negedge unit_clk);
    start <= 1'b0;
    while (!done_seen) @(negedge unit_clk);
    root_cycles = unit_cycle - start_cycle;

    if (received.size() != expected.size()) begin
      errors++;
      $error("case %0d (kind %0d, N_CS %0d, factor %0d): %0d results, expected %0d",
             index, case_kind, cfg.ncs, cfg.factor, received.size(), expected.size());
    end
    else begin
      foreach (expected[i]) begin
        if (received[i] !== expected[i]) begin
          errors++;
          $error("case %0d (kind %0d, N_CS %0d) result %0d: %h, expected %h", index, case_kind, cfg.ncs, i, received[i], expected[i]);
        end
      end
    end
    if (result_after_done) begin
      errors++;
      $error("case %0d: result after done", index);
    end
    results_checked += expected.size();

    zones = cfg.ncs == 0 ? 1 : SUBCARRIERS / cfg.ncs;
    if (root_cycles - 10 * zones - 300 > worst_excess) begin
      worst_excess = root_cycles - 10 * zones - 300;
      worst_cycles = root_cycles;
      worst_zones = zones;
    end
    repeat ($urandom_range(0, 3)) @(negedge unit_clk);
  endtask

  initial begin
    wait (!rst);
    @(negedge unit_clk);
    for (int index = 0; index < CASES; index++) begin
      run_case(index);
    end
    if (errors == 0 && results_checked > CASES) begin
      $display("PASS prach_peak_tb: %0d cases, %0d results checked, longest root against 300 + 10 zones: %0d cycles for %0d zones",
               CASES, results_checked, worst_cycles, worst_zones);
    end
    else begin
      $error("FAIL prach_peak_tb: %0d errors, %0d results checked", errors, results_checked);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == 2000000) begin
      $error("FAIL prach_peak_tb: watchdog");
      $finish;
    end
  end

endmodule
