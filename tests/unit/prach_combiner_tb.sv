// =============================================================================
// prach_combiner_tb.sv : unit testbench of the power-delay combiner
// =============================================================================

module prach_combiner_tb;

  import prach_pkg::*;

  localparam int ROOTS = 24;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b0;
  logic run;
  logic unit_clk;
  int   cycle = 0;
  int   errors = 0;
  int   words_checked = 0;
  int   roots_checked = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst <= 1'b0;
    end
    stall <= ($urandom_range(0, 3) == 0);
  end

  // ===========================================================================
  // Device
  // ===========================================================================

  logic                              in_valid;
  logic [6:0]                        in_index;
  root_desc_t                        in_desc;
  logic [LANES-1:0][POWER_WIDTH-1:0] in_power_low;
  logic [LANES-1:0][POWER_WIDTH-1:0] in_power_high;
  logic                              pdp_ready;
  logic [7:0]                        pdp_root;
  logic [SUM_WIDTH-1:0]              pdp_sum;
  logic                              peak_read;
  logic [6:0]                        peak_address;
  logic [2*BIN_WIDTH-1:0]            peak_data;

  prach_combiner u_combiner (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (1'b0),
    .run           (run),
    .in_valid      (in_valid),
    .in_index      (in_index),
    .in_desc       (in_desc),
    .in_power_low  (in_power_low),
    .in_power_high (in_power_high),
    .pdp_ready     (pdp_ready),
    .pdp_root      (pdp_root),
    .pdp_sum       (pdp_sum),
    .peak_read     (peak_read),
    .peak_address  (peak_address),
    .peak_data     (peak_data)
  );

  // Edges at which the unit runs
  prach_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (1'b0),
    .gated_clk   (unit_clk)
  );

  // ===========================================================================
  // Reference profile
  // ===========================================================================

  logic [BIN_WIDTH-1:0] profile [POINTS];
  logic [SUM_WIDTH-1:0] expected_sum;
  int                   last_input_cycle;
  int                   unit_cycle = 0;
  int                   ready_cycle = -1;
  int                   ready_latency = 0;

  always @(posedge unit_clk) begin
    unit_cycle <= unit_cycle + 1;
    if (!rst && pdp_ready) begin
      ready_cycle <= unit_cycle;
      ready_latency <= unit_cycle - last_input_cycle;
    end
  end

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      reverse7[bit_index] = value[6 - bit_index];
    end
  endfunction

  // Random power, with full scale now and then
  function automatic logic [POWER_WIDTH-1:0] random_power();
    if ($urandom_range(0, 7) == 0) begin
      return '1;
    end
    return POWER_WIDTH'($urandom);
  endfunction

  // ===========================================================================
  // Lane stream of one pass
  // ===========================================================================

  // Inputs change at the falling edge of the running clock

  task automatic send_pass(input int root, input int pass);
    logic [POWER_WIDTH-1:0] low;
    logic [POWER_WIDTH-1:0] high;
    for (int j = 0; j < POINTS / 2; j++) begin
      while ($urandom_range(0, 5) == 0) begin
        @(negedge unit_clk);
        in_valid <= 1'b0;
      end
      @(negedge unit_clk);
      in_valid <= 1'b1;
      in_index <= reverse7(7'(j));
      in_desc.root <= 8'(root);
      in_desc.pass <= 2'(pass);
      in_desc.first <= (j == 0);
      in_desc.last <= (j == POINTS / 2 - 1);
      for (int lane = 0; lane < LANES; lane++) begin
        low = random_power();
        high = random_power();
        in_power_low[lane] <= low;
        in_power_high[lane] <= high;
        if (pass == 0 && lane == 0) begin
          profile[reverse7(7'(j))] = '0;
          profile[reverse7(7'(j)) + 128] = '0;
        end
        profile[reverse7(7'(j))] = profile[reverse7(7'(j))] + BIN_WIDTH'(low);
        profile[reverse7(7'(j)) + 128] = profile[reverse7(7'(j)) + 128] + BIN_WIDTH'(high);
      end
      last_input_cycle = unit_cycle;
    end
    @(negedge unit_clk);
    in_valid <= 1'b0;
  endtask

  // ===========================================================================
  // Peak search reads
  // ===========================================================================

  logic [6:0] read_queue [$];
  logic       read_pipe [1:2];
  logic [6:0] address_pipe [1:2];
  logic [2*BIN_WIDTH-1:0] held_data;
  logic                   held_known = 1'b0;
  logic [2*BIN_WIDTH-1:0] expected_word;

  // Data of a read in cycle c is checked from c + 2 until the next read's data
  always @(posedge unit_clk) begin
    if (rst) begin
      read_pipe[1] <= 1'b0;
      read_pipe[2] <= 1'b0;
    end
    else begin
      read_pipe[1] <= peak_read;
      address_pipe[1] <= peak_address;
      read_pipe[2] <= read_pipe[1];
      address_pipe[2] <= address_pipe[1];
      expected_word = {profile[address_pipe[2] + 128], profile[address_pipe[2]]};
      if (read_pipe[2]) begin
        if (peak_data !== expected_word) begin
          errors <= errors + 1;
          $error("word %0d: %h, expected %h", address_pipe[2], peak_data, expected_word);
        end
        words_checked <= words_checked + 1;
        held_data <= expected_word;
        held_known <= 1'b1;
      end
      else if (held_known && peak_data !== held_data) begin
        errors <= errors + 1;
        $error("held word: %h, expected %h", peak_data, held_data);
      end
      if (in_valid) begin
        held_known <= 1'b0;
      end
    end
  end

  task automatic read_profile();
    for (int word = 0; word < POINTS / 2; word++) begin
      while ($urandom_range(0, 3) == 0) begin
        @(negedge unit_clk);
        peak_read <= 1'b0;
      end
      @(negedge unit_clk);
      peak_read <= 1'b1;
      peak_address <= (word < 64) ? 7'(word) : 7'($urandom);
    end
    @(negedge unit_clk);
    peak_read <= 1'b0;
    repeat (3) @(negedge unit_clk);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    in_valid = 1'b0;
    peak_read = 1'b0;
    wait (!rst);
    for (int root = 1; root <= ROOTS; root++) begin
      for (int pass = 0; pass < PASSES; pass++) begin
        send_pass(root, pass);
        repeat ($urandom_range(0, 4)) @(negedge unit_clk);
      end
      expected_sum = '0;
      for (int bin = 0; bin < POINTS; bin++) begin
        expected_sum = expected_sum + SUM_WIDTH'(profile[bin]);
      end
      while (ready_cycle < last_input_cycle) begin
        @(negedge unit_clk);
      end
      if (pdp_sum !== expected_sum || pdp_root !== 8'(root)) begin
        errors++;
        $error("root %0d: sum %0d root %0d, expected %0d", root, pdp_sum, pdp_root, expected_sum);
      end
      roots_checked++;
      read_profile();
    end
    if (errors == 0 && roots_checked == ROOTS && words_checked == ROOTS * POINTS / 2) begin
      $display("PASS prach_combiner_tb: %0d roots, %0d words checked, pdp_ready %0d cycles after the last input",
               roots_checked, words_checked, ready_latency);
    end
    else begin
      $error("FAIL prach_combiner_tb: %0d errors, %0d roots, %0d words checked", errors, roots_checked, words_checked);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == 200000) begin
      $error("FAIL prach_combiner_tb: watchdog");
      $finish;
    end
  end

endmodule
