// =============================================================================
// prach_lane_tb.sv : unit testbench of the correlation lane
// =============================================================================

module prach_lane_tb;

  import prach_pkg::*;
  import prach_model_pkg::*;

  parameter int RANDOM_PASSES = 10;
  localparam int RESET_CYCLES  = 20;
  localparam int CYCLE_LIMIT   = 1152;
  localparam int OUTPUTS       = POINTS / 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b0;
  int   errors = 0;
  int   seed;

  always #1 clk = ~clk;

  // Stall in bursts of random length
  int stall_chance = 0;

  always @(posedge clk) begin
    if (stall) begin
      stall <= ($urandom_range(0, 99) < 60);
    end
    else begin
      stall <= ($urandom_range(0, 99) < stall_chance);
    end
  end

  // ===========================================================================
  // Devices, one lane per antenna pair
  // ===========================================================================

  logic [4:0]                    cfg_shift = '0;
  logic                          ref_valid = 1'b0;
  logic [REF_WIDTH-1:0]          ref_i = '0;
  logic [REF_WIDTH-1:0]          ref_q = '0;
  root_desc_t                    ref_desc = '0;
  logic                          acc_valid = 1'b0;
  logic [ANTENNAS*ACC_FIELD-1:0] acc_data = '0;

  logic                   run [LANES];
  logic                   out_valid [LANES];
  logic [6:0]             out_index [LANES];
  logic [POWER_WIDTH-1:0] out_power_low [LANES];
  logic [POWER_WIDTH-1:0] out_power_high [LANES];
  root_desc_t             out_desc [LANES];
  logic                   done [LANES];
  logic                   busy [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    prach_lane #(
      .LANE (l)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .stall          (stall),
      .scan_en        (1'b0),
      .run            (run[l]),
      .cfg_shift      (cfg_shift),
      .ref_valid      (ref_valid),
      .ref_i          (ref_i),
      .ref_q          (ref_q),
      .ref_desc       (ref_desc),
      .acc_valid      (acc_valid),
      .acc_data       (acc_data),
      .out_valid      (out_valid[l]),
      .out_index      (out_index[l]),
      .out_power_low  (out_power_low[l]),
      .out_power_high (out_power_high[l]),
      .out_desc       (out_desc[l]),
      .done           (done[l]),
      .busy           (busy[l])
    );
  end

  // The stimulus runs on the edges at which the lanes run, as the reference
  // generator and the ingest do in the block.
  logic unit_clk;
  int   unit_cycle = 0;

  prach_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (run[0]),
    .test_enable (1'b0),
    .gated_clk   (unit_clk)
  );

  always @(posedge unit_clk) begin
    unit_cycle <= unit_cycle + 1;
  end

  // ===========================================================================
  // Pass data and expected results
  // ===========================================================================

  int     acc_i [ANTENNAS][SUBCARRIERS];
  int     acc_q [ANTENNAS][SUBCARRIERS];
  int     sample_i [SUBCARRIERS];
  int     sample_q [SUBCARRIERS];
  longint expected_power [LANES][POINTS];
  int     expected_root;
  int     expected_pass;
  int     first_cycle;
  int     outputs_seen [LANES];
  logic   done_seen [LANES];
  int     longest = 0;
  int     outputs_checked = 0;
  int     passes_checked = 0;

  function automatic int random_signed(input int width);
    int value;
    value = int'($urandom_range(0, (1 << width) - 1));
    return value - (1 << (width - 1));
  endfunction

  function automatic int bitrev7(input int value);
    int result;
    result = 0;
    for (int b = 0; b < 7; b++) begin
      result = (result << 1) | ((value >> b) & 1);
    end
    return result;
  endfunction

  // Expected powers of every lane from the model
  task automatic predict(input int shift);
    int     x_i [POINTS];
    int     x_q [POINTS];
    longint power [POINTS];
    int     antenna;
    for (int l = 0; l < LANES; l++) begin
      antenna = l * PASSES + expected_pass;
      for (int n = 0; n < POINTS; n++) begin
        x_i[n] = 0;
        x_q[n] = 0;
      end
      if (antenna < ANTENNAS) begin
        for (int k = 0; k < SUBCARRIERS; k++) begin
          model_product(acc_i[antenna][k], acc_q[antenna][k], sample_i[k], sample_q[k], shift, x_i[k], x_q[k]);
        end
      end
      model_transform(x_i, x_q, power);
      expected_power[l] = power;
    end
  endtask

  // ===========================================================================
  // Output check, on the running edges
  // ===========================================================================

  // The pass length is counted from the first sample, which is LOAD_LATENCY
  // cycles after load_start.
  int bin;

  always @(posedge unit_clk) begin
    if (!rst) begin
      if (ref_valid && ref_desc.first) begin
        first_cycle = unit_cycle;
      end
      for (int l = 0; l < LANES; l++) begin
        if (out_valid[l]) begin
          bin = bitrev7(outputs_seen[l]);
          if (outputs_seen[l] >= OUTPUTS || done_seen[l]) begin
            errors++;
            $error("lane %0d: output after the last one of the pass", l);
          end
          else if (out_index[l] !== 7'(bin)
                   || longint'(out_power_low[l]) !== expected_power[l][bin]
                   || longint'(out_power_high[l]) !== expected_power[l][bin + OUTPUTS]
                   || out_desc[l].root !== 8'(expected_root)
                   || out_desc[l].pass !== 2'(expected_pass)
                   || out_desc[l].first !== (outputs_seen[l] == 0)
                   || out_desc[l].last !== (outputs_seen[l] == OUTPUTS - 1)) begin
            errors++;
            $error("lane %0d output %0d: index %0d power %0d %0d desc %h, expected index %0d power %0d %0d",
                   l, outputs_seen[l], out_index[l], out_power_low[l], out_power_high[l], out_desc[l],
                   bin, expected_power[l][bin], expected_power[l][bin + OUTPUTS]);
          end
          outputs_seen[l]++;
          outputs_checked++;
        end
        if (done[l]) begin
          if (outputs_seen[l] != OUTPUTS || done_seen[l]) begin
            errors++;
            $error("lane %0d: done after %0d outputs", l, outputs_seen[l]);
          end
          if (unit_cycle - first_cycle + LOAD_LATENCY > longest) begin
            longest = unit_cycle - first_cycle + LOAD_LATENCY;
          end
          done_seen[l] = 1'b1;
        end
        if (busy[l] && done_seen[l]) begin
          errors++;
          $error("lane %0d: busy after done", l);
        end
      end
    end
  end

  // ===========================================================================
  // Store clocks
  // ===========================================================================

  // scan_en is low, so a store macro may see a clock edge only with an
  // access of that port
  int idle_store_edges = 0;

  task automatic store_edge(input int lane, input string port, input logic access);
    if (access !== 1'b1) begin
      errors++;
      idle_store_edges++;
      if (idle_store_edges <= 5) $error("lane %0d %s: clock edge at %t without an access", lane, port, $realtime);
    end
  endtask

  for (genvar l = 0; l < LANES; l++) begin : g_store_clock
    always @(posedge g_lane[l].u_lane.u_store_0.u_macro.rclk) store_edge(l, "store 0 read port", g_lane[l].u_lane.u_store_0.u_macro.ren_in);
    always @(posedge g_lane[l].u_lane.u_store_0.u_macro.wclk) store_edge(l, "store 0 write port", g_lane[l].u_lane.u_store_0.u_macro.wen_in);
    always @(posedge g_lane[l].u_lane.u_store_1.u_macro.rclk) store_edge(l, "store 1 read port", g_lane[l].u_lane.u_store_1.u_macro.ren_in);
    always @(posedge g_lane[l].u_lane.u_store_1.u_macro.wclk) store_edge(l, "store 1 write port", g_lane[l].u_lane.u_store_1.u_macro.wen_in);
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Runs one pass and returns when both lanes are done, or resets the lanes
  // in running cycle abort_cycle of the pass when abort_cycle >= 0.
  task automatic run_pass(input int root, input int pass, input int shift, input int abort_cycle);
    int sample;
    expected_root = root;
    expected_pass = pass;
    predict(shift);
    for (int l = 0; l < LANES; l++) begin
      outputs_seen[l] = 0;
      done_seen[l] = 1'b0;
    end

    @(posedge unit_clk);
    cfg_shift <= 5'(shift);
    for (int cycle = 0; ; cycle++) begin
      sample = cycle - LOAD_LATENCY;
      if (sample >= 0 && sample < SUBCARRIERS) begin
        ref_valid <= 1'b1;
        acc_valid <= 1'b1;
        ref_i <= REF_WIDTH'(sample_i[sample]);
        ref_q <= REF_WIDTH'(sample_q[sample]);
        ref_desc.root <= 8'(root);
        ref_desc.pass <= 2'(pass);
        ref_desc.first <= (sample == 0);
        ref_desc.last <= (sample == SUBCARRIERS - 1);
        for (int a = 0; a < ANTENNAS; a++) begin
          acc_data[a*ACC_FIELD +: ACC_WIDTH] <= ACC_WIDTH'(acc_i[a][sample]);
          acc_data[a*ACC_FIELD+ACC_WIDTH +: ACC_WIDTH] <= ACC_WIDTH'(acc_q[a][sample]);
        end
      end
      else begin
        ref_valid <= 1'b0;
        acc_valid <= 1'b0;
        ref_desc.first <= 1'b0;
        ref_desc.last <= 1'b0;
      end

      if (cycle == abort_cycle) begin
        reset_lanes();
        return;
      end
      if (cycle > CYCLE_LIMIT + 16) begin
        errors++;
        $error("pass of root %0d not done after %0d cycles", root, cycle);
        return;
      end
      @(posedge unit_clk);
      if (done_seen[0] && done_seen[1]) begin
        passes_checked++;
        return;
      end
    end
  endtask

  task automatic reset_lanes();
    @(posedge clk);
    rst <= 1'b1;
    ref_valid <= 1'b0;
    acc_valid <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst <= 1'b0;
    for (int l = 0; l < LANES; l++) begin
      outputs_seen[l] = 0;
      done_seen[l] = 1'b1;
    end
  endtask

  // Random accumulators and reference of a given magnitude
  task automatic make_data(input int acc_width, input bit table_reference, input int root);
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        acc_i[a][k] = random_signed(acc_width);
        acc_q[a][k] = random_signed(acc_width);
      end
    end
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (table_reference) begin
        model_reference(root, k, sample_i[k], sample_q[k]);
      end
      else begin
        sample_i[k] = random_signed(REF_WIDTH);
        sample_q[k] = random_signed(REF_WIDTH);
      end
    end
  endtask

  // Largest magnitudes with random signs, so every product saturates
  task automatic make_full_scale();
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        acc_i[a][k] = ($urandom_range(0, 1) == 1) ? (1 << (ACC_WIDTH - 1)) - 1 : -(1 << (ACC_WIDTH - 1));
        acc_q[a][k] = ($urandom_range(0, 1) == 1) ? (1 << (ACC_WIDTH - 1)) - 1 : -(1 << (ACC_WIDTH - 1));
      end
    end
    for (int k = 0; k < SUBCARRIERS; k++) begin
      sample_i[k] = ($urandom_range(0, 1) == 1) ? (1 << (REF_WIDTH - 1)) - 1 : -(1 << (REF_WIDTH - 1));
      sample_q[k] = ($urandom_range(0, 1) == 1) ? (1 << (REF_WIDTH - 1)) - 1 : -(1 << (REF_WIDTH - 1));
    end
  endtask

  int acc_width;
  int shift;
  int root;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // Random passes, the first without stalls for the cycle count
    for (int p = 0; p < RANDOM_PASSES; p++) begin
      stall_chance = (p == 0) ? 0 : $urandom_range(0, 40);
      acc_width = $urandom_range(6, ACC_WIDTH);
      shift = (p % 3 == 2) ? $urandom_range(0, 31) : acc_width + REF_WIDTH - SAMPLE_WIDTH + $urandom_range(0, 4) - 2;
      shift = (shift < 0) ? 0 : shift;
      root = $urandom_range(1, SUBCARRIERS - 1);
      make_data(acc_width, p % 2 == 0, root);
      run_pass(root, p % PASSES, shift, -1);
      if (p == 0) begin
        $display("prach_lane_tb: load to done %0d cycles without stall", longest);
      end
      repeat ($urandom_range(0, 8)) @(posedge unit_clk);
    end

    // Full scale, then a pass cut short by a reset and one after it
    stall_chance = 20;
    make_full_scale();
    run_pass(SUBCARRIERS - 1, 1, 0, -1);
    make_data(ACC_WIDTH, 1'b0, 1);
    run_pass(1, 0, 18, $urandom_range(0, 760));
    repeat (4) @(posedge unit_clk);
    make_data(ACC_WIDTH, 1'b1, 70);
    run_pass(70, 1, 19, -1);

    // A reset inside the load leaves the input registers holding a sample
    // that is not the last, and the pass after it must still end
    make_data(ACC_WIDTH, 1'b0, 5);
    run_pass(5, 0, 18, LOAD_LATENCY + 60);
    repeat (4) @(posedge unit_clk);
    make_data(ACC_WIDTH, 1'b1, 71);
    run_pass(71, 1, 19, -1);

    repeat (10) @(posedge clk);
    if (errors == 0 && passes_checked == RANDOM_PASSES + 3 && longest <= CYCLE_LIMIT) begin
      $display("PASS prach_lane_tb: %0d passes, %0d outputs checked, longest pass %0d cycles",
               passes_checked, outputs_checked, longest);
    end
    else begin
      $error("FAIL prach_lane_tb: %0d errors, %0d store clock edges without an access, %0d passes, %0d outputs checked, longest pass %0d cycles",
             errors, idle_store_edges, passes_checked, outputs_checked, longest);
    end
    $finish;
  end

endmodule
