// =============================================================================
// prach_ctrl_tb.sv : unit testbench of the control unit
// =============================================================================

module prach_ctrl_tb;

  import prach_pkg::*;

  // Register addresses
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_VERSION    = 12'h004;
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
  localparam int BUSY       = 0;
  localparam int DONE       = 1;
  localparam int CFG_ERR    = 2;
  localparam int START_ERR  = 3;
  localparam int LEN_ERR    = 4;
  localparam int MARK_ERR   = 5;
  localparam int ABORT      = 6;
  localparam int CORE_RESET = 7;
  localparam int ARMED      = 8;

  localparam logic [31:0] EVENTS   = 32'h7E;
  localparam logic [31:0] CTRL_RUN = 32'h5;

  localparam config_t RESET_CFG = '{reps: 4'd1, root_first: 8'd1, root_count: 8'd1, ncs: 8'd0,
                                    shift: 5'd0, factor: 16'h0A00, tag: 4'd0};

  int errors = 0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  realtime clk_half  = 452.0;
  realtime hclk_half = 2000.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst;
  logic hrst;

  always #(clk_half) clk = ~clk;
  always #(hclk_half) hclk = ~hclk;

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

  logic        ahb_hsel;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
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
  logic        len_error;
  logic        mark_error;
  logic        load_start;
  logic [7:0]  seq_root;
  logic [1:0]  seq_pass;
  logic        lane_done;
  logic        pdp_ready;
  logic        result_valid;
  logic [63:0] result_data;
  logic        peak_done;

  // ===========================================================================
  // Interconnect and second slave
  // ===========================================================================

  // The address decodes to this block or to a second slave, which inserts
  // random wait states. The response comes from the slave of the data phase,
  // as the AHB-Lite multiplexor does, so ahb_hready follows the second slave
  // whenever a transfer to it is in its data phase. The second slave is not
  // reset with hresetn. A transfer to this block outside its register map
  // gets the two-cycle ERROR response.
  localparam int OTHER_WAIT_MAX = 3;

  logic bus_other = 1'b0;
  logic data_phase_other = 1'b1;
  logic block_data_phase = 1'b0;
  logic block_unmapped = 1'b0;
  logic block_error_second = 1'b0;
  logic other_hreadyout;
  int   other_wait = 0;
  int   other_wait_plan [$];

  assign ahb_hsel        = ~bus_other;
  assign other_hreadyout = other_wait == 0;
  assign ahb_hready      = data_phase_other ? other_hreadyout : ahb_hreadyout;

  always @(posedge hclk) begin
    block_error_second <= block_data_phase & block_unmapped & ~block_error_second & (ahb_hready !== 1'b1);
    if (ahb_hready === 1'b1) begin
      data_phase_other <= bus_other;
      block_data_phase <= ~bus_other & ahb_htrans[1];
      block_unmapped   <= ahb_haddr[11:2] > 10'h00C;
      if (bus_other && ahb_htrans[1]) begin
        other_wait <= (other_wait_plan.size() > 0) ? other_wait_plan.pop_front() : $urandom_range(0, OTHER_WAIT_MAX);
      end
      else begin
        other_wait <= 0;
      end
    end
    else if (other_wait > 0) begin
      other_wait <= other_wait - 1;
    end
  end

  // ===========================================================================
  // Bus monitor
  // ===========================================================================

  // The AHB reset window runs from the fall of hresetn to the second hclk
  // edge after its rise. In it ahb_hreadyout is low only in the data phase of
  // a transfer to this block, and outside it never. Outside the register map
  // it is low in the first ERROR cycle alone, in reset or not.
  int          hclk_edge = 0;
  int          release_edges = 0;
  bit          reset_window;
  logic        ready_expected;
  bit          monitor_on = 0;
  int          monitor_errors = 0;
  int          block_address_edge;
  int          block_done_edge;
  logic [31:0] block_done_data;

  always @(posedge hclk) begin
    if (!hresetn) begin
      release_edges <= 0;
    end
    else if (release_edges < 2) begin
      release_edges <= release_edges + 1;
    end
  end

  // Values just before each edge, so that a reset that falls on the edge
  // itself is seen consistently
  clocking bus_edge @(posedge hclk);
    default input #1step;
    input hresetn, release_edges, block_data_phase, block_unmapped, block_error_second, bus_other, ahb_htrans;
    input ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata;
  endclocking

  always @(bus_edge) begin
    hclk_edge++;
    reset_window = !bus_edge.hresetn || bus_edge.release_edges < 2;
    ready_expected = (bus_edge.block_data_phase && bus_edge.block_unmapped) ? bus_edge.block_error_second :
                     !(bus_edge.block_data_phase && reset_window);
    if (monitor_on && bus_edge.ahb_hreadyout !== ready_expected) begin
      monitor_errors++;
      errors++;
      if (monitor_errors <= 10) begin
        $display("ERROR %t ahb_hreadyout %b with a block data phase %b in the reset window %b",
                 $realtime, bus_edge.ahb_hreadyout, bus_edge.block_data_phase, reset_window);
      end
    end
    if (bus_edge.ahb_hready === 1'b1) begin
      if (bus_edge.block_data_phase) begin
        block_done_edge = hclk_edge;
        block_done_data = bus_edge.ahb_hrdata;
        if (bus_edge.ahb_hresp !== bus_edge.block_unmapped) begin
          $display("ERROR %t hresp %b at the end of a data phase %s the register map", $realtime, bus_edge.ahb_hresp,
                   bus_edge.block_unmapped ? "outside" : "inside");
          errors++;
        end
      end
      if (!bus_edge.bus_other && bus_edge.ahb_htrans[1]) begin
        block_address_edge = hclk_edge;
      end
    end
    monitor_on = 1;
  end

  prach_ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .hclk          (hclk),
    .hrst          (hrst),
    .scan_en       (1'b0),
    .run           (run),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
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
    .len_error     (len_error),
    .mark_error    (mark_error),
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

  // One region stands for the ingest, lanes, combiner and peak search, with
  // its own stall register and gate as every core unit has.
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

  // Behaviour knobs
  int occasion_delay = 40;
  int lane_delay_max = 40;
  int result_max     = 4;
  int result_gap_max = 2;
  bit inject_errors  = 0;

  // Bookkeeping
  config_t     expected_cfg;
  logic [63:0] expected_results [$];
  int          arms_seen = 0;
  int          results_made = 0;
  int          longest_pass = 0;
  int          sweep_roots_left = 0;
  int          expected_root = 0;
  int          expected_pass = 0;
  int          sweeps_ended = 0;
  int          peaks_started = 0;
  bit          sweep_active = 0;
  bit          draining = 0;
  int          sweep_done_count = 0;
  realtime     occasion_time;
  realtime     sweep_done_time;

  int occasion_timer;
  bit occasion_wait = 0;
  int lane_timer;
  bit lane_wait = 0;
  int pdp_timer;
  bit pdp_wait = 0;
  bit peak_active = 0;
  int results_left;
  int gap_timer;

  always @(posedge stub_clk) begin
    if (rst) begin
      armed         <= 1'b0;
      occasion_done <= 1'b0;
      len_error     <= 1'b0;
      mark_error    <= 1'b0;
      lane_done     <= 1'b0;
      pdp_ready     <= 1'b0;
      result_valid  <= 1'b0;
      peak_done     <= 1'b0;
      occasion_wait = 0;
      lane_wait     = 0;
      pdp_wait      = 0;
      peak_active   = 0;
      sweep_active  = 0;
      expected_results.delete();
    end
    else begin
      occasion_done <= 1'b0;
      len_error     <= 1'b0;
      mark_error    <= 1'b0;
      lane_done     <= 1'b0;
      pdp_ready     <= 1'b0;
      result_valid  <= 1'b0;
      peak_done     <= 1'b0;

      if (arm) begin
        arms_seen++;
        if (cfg != expected_cfg) begin
          $display("ERROR %t arm with configuration %h, expected %h", $realtime, cfg, expected_cfg);
          errors++;
        end
        armed          <= 1'b1;
        occasion_wait  = 1;
        occasion_timer = occasion_delay;
        longest_pass   = 0;
        results_made   = 0;
      end
      else if (occasion_wait) begin
        if (inject_errors && occasion_timer == 12) begin
          len_error <= 1'b1;
        end
        if (inject_errors && occasion_timer == 6) begin
          mark_error <= 1'b1;
        end
        if (occasion_timer == 0) begin
          occasion_done    <= 1'b1;
          armed            <= 1'b0;
          occasion_wait    = 0;
          sweep_active     = 1;
          sweep_roots_left = int'(cfg.root_count);
          expected_root    = int'(cfg.root_first);
          expected_pass    = 0;
        end
        else begin
          occasion_timer--;
        end
      end

      // Edges at which the sequencer takes occasion_done and ends the sweep
      if (occasion_done) begin
        occasion_time = $realtime;
        draining      = 0;
      end
      if (draining && !peak_done && !res_tvalid && expected_results.size() == 0) begin
        sweep_done_time = $realtime;
        sweep_done_count++;
        draining        = 0;
      end

      if (sweep_active && cfg != expected_cfg) begin
        $display("ERROR %t configuration changed during the sweep", $realtime);
        errors++;
      end

      // Lane passes
      if (load_start) begin
        if (!sweep_active || lane_wait || pdp_wait || peak_active ||
            int'(seq_root) != expected_root || int'(seq_pass) != expected_pass) begin
          $display("ERROR %t load_start root %0d pass %0d, expected root %0d pass %0d", $realtime,
                   seq_root, seq_pass, expected_root, expected_pass);
          errors++;
        end
        lane_wait  = 1;
        lane_timer = $urandom_range(8, lane_delay_max);
        if (lane_timer > longest_pass) begin
          longest_pass = lane_timer;
        end
        lane_timer = lane_timer - 1;
      end
      else if (lane_wait) begin
        if (lane_timer == 1) begin
          lane_done <= 1'b1;
          lane_wait = 0;
          if (expected_pass == PASSES - 1) begin
            pdp_wait  = 1;
            pdp_timer = 4;
          end
          else begin
            expected_pass++;
          end
        end
        lane_timer--;
      end

      // Combiner and peak search
      if (pdp_wait) begin
        pdp_timer--;
        if (pdp_timer == 0) begin
          pdp_ready    <= 1'b1;
          pdp_wait     = 0;
          peaks_started++;
          peak_active  = 1;
          results_left = $urandom_range(0, result_max);
          gap_timer    = 3;
        end
      end
      else if (peak_active) begin
        if (gap_timer > 0) begin
          gap_timer--;
        end
        else if (results_left > 0) begin
          result_valid <= 1'b1;
          result_data  <= {32'(results_made), 8'(expected_root), 24'($urandom)};
          expected_results.push_back({32'(results_made), 8'(expected_root), 24'(0)});
          results_made++;
          results_left--;
          gap_timer = $urandom_range(0, result_gap_max);
        end
        else begin
          peak_done   <= 1'b1;
          peak_active = 0;
          sweep_roots_left--;
          expected_pass = 0;
          expected_root = (expected_root == 138) ? 1 : expected_root + 1;
          if (sweep_roots_left == 0) begin
            sweep_active = 0;
            draining     = 1;
            sweeps_ended++;
          end
        end
      end
    end
  end

  // The result word carries a random low part, kept for the comparison
  logic [23:0] result_low [$];

  always @(posedge clk) begin
    if (!rst && result_valid && stub_run) begin
      result_low.push_back(result_data[23:0]);
    end
    if (rst) begin
      result_low.delete();
    end
  end

  // ===========================================================================
  // Result sink
  // ===========================================================================

  int      ready_percent = 100;
  int      beats_received = 0;

  always @(negedge clk) begin
    res_tready <= $urandom_range(0, 99) < ready_percent;
  end

  always @(posedge clk) begin
    if (!rst && res_tvalid && res_tready) begin
      if (expected_results.size() == 0) begin
        $display("ERROR %t unexpected result beat %h", $realtime, res_tdata);
        errors++;
      end
      else if (res_tdata != {expected_results[0][63:24], result_low[0]}) begin
        $display("ERROR %t result beat %h, expected %h", $realtime, res_tdata,
                 {expected_results[0][63:24], result_low[0]});
        errors++;
        void'(expected_results.pop_front());
        void'(result_low.pop_front());
      end
      else begin
        void'(expected_results.pop_front());
        void'(result_low.pop_front());
      end
      beats_received++;
    end
  end

  // Result output as the interface specification (section 4.2) states it. A
  // result enters the 4-entry FIFO at the edge that pushes it and moves to
  // the output register at the next edge at which that register is empty or
  // its beat is taken. The model is compared with the ports before every edge.
  logic [63:0] model_queue [$];
  logic        model_valid = 1'b0;
  logic [63:0] model_data = '0;
  int          offer_errors = 0;
  int          offers_checked = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (res_tvalid !== model_valid || (model_valid && res_tdata !== model_data)) begin
        offer_errors++;
        errors++;
        if (offer_errors <= 10) begin
          $display("ERROR %t result port valid %b data %h, expected valid %b data %h", $realtime,
                   res_tvalid, res_tdata, model_valid, model_data);
        end
      end
      offers_checked += int'(model_valid);
    end

    if (rst) begin
      model_queue.delete();
      model_valid = 1'b0;
    end
    else begin
      if (!model_valid || res_tready) begin
        model_valid = model_queue.size() > 0;
        if (model_valid) begin
          model_data = model_queue.pop_front();
        end
      end
      if (result_valid && run) begin
        model_queue.push_back(result_data);
      end
      if (model_queue.size() > 4) begin
        $display("ERROR %t result FIFO model over 4 entries", $realtime);
        errors++;
      end
    end
  end

  // No beat of the stalled region may enter at a held edge
  always @(posedge clk) begin
    if (!rst && !stub_run && (arm || load_start)) begin
      if (u_stub_gate.gated_clk) begin
        $display("ERROR %t stalled region clocked", $realtime);
        errors++;
      end
    end
  end

  // ===========================================================================
  // AHB master
  // ===========================================================================

  realtime write_edge_time;

  task automatic address_phase(input logic write, input logic [11:0] address, input logic [2:0] size);
    bus_other  = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = size;
  endtask

  task automatic idle_phase();
    ahb_htrans = 2'b00;
  endtask

  // A transfer to the second slave whose data phase holds the next address
  // phase for its wait states
  int other_percent = 25;

  task automatic other_ahead();
    @(negedge hclk);
    bus_other  = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'($urandom);
    ahb_haddr  = 12'($urandom);
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010);
    if ($urandom_range(0, 99) < other_percent) begin
      other_ahead();
    end
    @(negedge hclk);
    address_phase(1'b1, address, size);
    ahb_hwdata = 32'($urandom);
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    idle_phase();
    ahb_hwdata = data;
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
    end
    write_edge_time = $realtime + hclk_half;
    if (ahb_hresp) begin
      $display("ERROR %t hresp high", $realtime);
      errors++;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    if ($urandom_range(0, 99) < other_percent) begin
      other_ahead();
    end
    @(negedge hclk);
    address_phase(1'b0, address, 3'b010);
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    idle_phase();
    while (ahb_hready !== 1'b1) begin
      @(negedge hclk);
    end
    data = ahb_hrdata;
  endtask

  // Two writes with the second address phase inside the first data phase
  task automatic ahb_write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                                input logic [11:0] second_address, input logic [31:0] second_data);
    @(negedge hclk);
    address_phase(1'b1, first_address, 3'b010);
    @(negedge hclk);
    address_phase(1'b1, second_address, 3'b010);
    ahb_hwdata = first_data;
    @(negedge hclk);
    idle_phase();
    ahb_hwdata = second_data;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      $display("ERROR %t read %h from %h, expected %h", $realtime, data, address, expected);
      errors++;
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic write_config(input config_t value);
    ahb_write(ADDR_REPS, 32'(value.reps));
    ahb_write(ADDR_ROOTS, {16'd0, value.root_count, value.root_first});
    ahb_write(ADDR_ZONE, 32'(value.ncs));
    ahb_write(ADDR_SCALE, 32'(value.shift));
    ahb_write(ADDR_THRESH, 32'(value.factor));
    ahb_write(ADDR_TAG, 32'(value.tag));
  endtask

  function automatic config_t random_config(input int roots);
    config_t value;
    value.reps       = 4'($urandom_range(1, 12));
    value.root_first = 8'($urandom_range(130, 138));
    value.root_count = 8'(roots);
    value.ncs        = 8'($urandom_range(2, 69));
    value.shift      = 5'($urandom);
    value.factor     = 16'($urandom);
    value.tag        = 4'($urandom);
    return value;
  endfunction

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string name);
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while (status[bit_index] != value && polls < limit) begin
      read_status(status);
      polls++;
    end
    if (status[bit_index] != value) begin
      $display("ERROR %t %s: STATUS bit %0d not %0d (%h)", $realtime, name, bit_index, value, status);
      errors++;
    end
  endtask

  task automatic clear_status();
    ahb_write(ADDR_STATUS, EVENTS);
  endtask

  // A full sweep from START to DONE, with every result checked
  task automatic run_sweep(input string name, input config_t value);
    logic [31:0] status;
    logic [31:0] data;
    int          arms_before;
    int          beats_before;
    realtime     sweep_cycles;

    arms_before  = arms_seen;
    beats_before = beats_received;
    expected_cfg = value;
    write_config(value);
    clear_status();
    ahb_write(ADDR_CTRL, CTRL_RUN);
    wait_status(DONE, 1'b1, 20000, name);

    // BUSY stays set until DONE has crossed, then falls within a few cycles
    wait_status(BUSY, 1'b0, 8, name);
    read_status(status);
    if (status[BUSY] || status[ARMED] || (status & (EVENTS & ~32'h2)) != (inject_errors ? 32'h30 : 32'h0)) begin
      $display("ERROR %t %s: STATUS %h at DONE", $realtime, name, status);
      errors++;
    end
    if (!ahb_irq) begin
      $display("ERROR %t %s: no interrupt at DONE", $realtime, name);
      errors++;
    end
    if (arms_seen != arms_before + 1) begin
      $display("ERROR %t %s: %0d arms", $realtime, name, arms_seen - arms_before);
      errors++;
    end
    if (expected_results.size() != 0 || beats_received - beats_before != results_made) begin
      $display("ERROR %t %s: DONE with %0d beats received of %0d", $realtime, name,
               beats_received - beats_before, results_made);
      errors++;
    end
    check_read(ADDR_PERF_CORR, 32'(longest_pass));
    check_read(ADDR_DETECTIONS, 32'(results_made));
    ahb_read(ADDR_PERF_SWEEP, data);
    sweep_cycles = (sweep_done_time - occasion_time) / (2.0 * clk_half);
    if (real'(data) < sweep_cycles - 0.5 || real'(data) > sweep_cycles + 0.5) begin
      $display("ERROR %t %s: PERF_SWEEP %0d, measured %0.1f", $realtime, name, data, sweep_cycles);
      errors++;
    end
    clear_status();
    @(negedge hclk);
    @(negedge hclk);
    if (ahb_irq) begin
      $display("ERROR %t %s: interrupt after clearing", $realtime, name);
      errors++;
    end
    $display("%s: %0d roots, %0d beats, PERF_SWEEP %0d", name, value.root_count, results_made, data);
  endtask

  // Nothing may be set once the block has settled after a reset
  task automatic check_quiet(input string name);
    logic [31:0] status;
    repeat (60) @(negedge hclk);
    read_status(status);
    if ((status & EVENTS) != 0 || status[BUSY]) begin
      $display("ERROR %t %s: STATUS %h after settling", $realtime, name, status);
      errors++;
    end
  endtask

  realtime reset_time;
  realtime ahb_release_time;

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // Each reset is held for the minimum length in both clocks
  task automatic hold_reset();
    fork
      repeat (20) @(posedge clk);
      repeat (4) @(posedge hclk);
    join
  endtask

  task automatic core_reset();
    reset_time = $realtime;
    rst_n = 1'b0;
    hold_reset();
    #(clk_half * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset();
    reset_time = $realtime;
    hresetn = 1'b0;
    hold_reset();
    #(hclk_half * 0.61);
    hresetn = 1'b1;
    ahb_release_time = $realtime;
  endtask

  // Waits for any sweep still running and leaves the block idle and clear
  task automatic settle(input string name);
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while ((status[BUSY] || sweep_active || occasion_wait) && polls < 5000) begin
      read_status(status);
      polls++;
    end
    repeat (20) @(negedge hclk);
    clear_status();
    check_quiet(name);
  endtask

  // One access to this block whose address phase ends at the given edge of an
  // AHB reset. Edge 0 is the last before hresetn falls, hresetn is low at
  // edges 1 to RESET_LOW_EDGES, and the synchronizer releases at the second
  // edge after its rise. After the second slave, the address phase waits out
  // the data phase of a transfer to that slave. Kind 0 writes THRESH, kind 1
  // reads it and kind 2 writes START with IRQ_EN.
  localparam int RESET_LOW_EDGES = 5;
  localparam int RELEASE_EDGE    = RESET_LOW_EDGES + 3;

  int window_trials = 0;

  task automatic window_access(input int kind, input int offset, input bit after_other);
    string       name;
    int          base;
    int          target;
    int          other_waits;
    int          arms_before;
    int          done_expected;
    logic [31:0] data;
    logic [31:0] status;

    name = $sformatf("reset window kind %0d edge %0d after %s", kind, offset, after_other ? "second slave" : "idle");
    ahb_write(ADDR_THRESH, 32'h5A5A);
    ahb_write(ADDR_CTRL, 32'h0);
    expected_cfg = RESET_CFG;
    arms_before  = arms_seen;
    data         = (kind == 2) ? 32'h5 : 32'h1200 + 32'(offset);
    @(negedge hclk);
    base   = hclk_edge + OTHER_WAIT_MAX + 3;
    target = base + offset;

    fork
      begin
        wait (hclk_edge == base);
        @(negedge hclk);
        reset_time = $realtime;
        hresetn = 1'b0;
        wait (hclk_edge == base + RESET_LOW_EDGES);
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_release_time = $realtime;
      end
      begin
        if (after_other) begin
          other_waits = $urandom_range(0, OTHER_WAIT_MAX);
          other_wait_plan.push_back(other_waits);
          wait (hclk_edge == target - 2 - other_waits);
          @(negedge hclk);
          bus_other  = 1'b1;
          ahb_htrans = 2'b10;
          ahb_hwrite = 1'($urandom);
          ahb_haddr  = 12'($urandom);
          @(negedge hclk);
        end
        else begin
          wait (hclk_edge == target - 1);
          @(negedge hclk);
        end
        // hresetn falls in the low half of hclk here, so the master takes
        // ahb_hready at the edge itself
        address_phase(kind != 1, (kind == 2) ? ADDR_CTRL : ADDR_THRESH, 3'b010);
        ahb_hwdata = 32'($urandom);
        do begin
          @(bus_edge);
        end while (bus_edge.ahb_hready !== 1'b1);
        @(negedge hclk);
        idle_phase();
        ahb_hwdata = data;
        do begin
          @(bus_edge);
        end while (bus_edge.ahb_hready !== 1'b1);
        @(negedge hclk);
      end
    join

    // The data phase waits until the release and then ends with no further wait
    done_expected = (offset + 1 > RELEASE_EDGE) ? target + 1 : base + RELEASE_EDGE;
    if (block_address_edge != target || block_done_edge != done_expected) begin
      $display("ERROR %t %s: address phase ended at edge %0d, data phase at %0d, expected %0d and %0d",
               $realtime, name, block_address_edge - base, block_done_edge - base, offset, done_expected - base);
      errors++;
    end

    // The access is made on the registers after reset, exactly once
    case (kind)
      0: begin
        check_read(ADDR_THRESH, data);
        check_read(ADDR_REPS, 32'd1);
      end
      1: begin
        if (block_done_data != 32'h0A00) begin
          $display("ERROR %t %s: read %h", $realtime, name, block_done_data);
          errors++;
        end
        check_read(ADDR_THRESH, 32'h0A00);
      end
      default: begin
        check_read(ADDR_CTRL, 32'h4);
        check_read(ADDR_THRESH, 32'h0A00);
        wait_status(DONE, 1'b1, 20000, name);
        read_status(status);
        if (status[START_ERR] || status[CFG_ERR] || arms_seen != arms_before + 1) begin
          $display("ERROR %t %s: STATUS %h, %0d arms", $realtime, name, status, arms_seen - arms_before);
          errors++;
        end
        wait_status(BUSY, 1'b0, 8, name);
        clear_status();
      end
    endcase
    if (kind != 2 && arms_seen != arms_before) begin
      $display("ERROR %t %s: arm without START", $realtime, name);
      errors++;
    end
    window_trials++;
  endtask

  // ===========================================================================
  // Test body
  // ===========================================================================

  config_t base_cfg;
  config_t second_cfg;
  logic [31:0] status;
  logic [31:0] data;
  int          arms_before;
  int          outcome_armed;
  int          outcome_discarded;
  int          outcome_held;
  realtime     reset_moment;
  bit          held_start;
  int          abort_count;
  int          done_count;
  int          ended;
  int          done_before;

  initial begin
    repeat (3) @(posedge hclk);
    #300;
    hresetn = 1'b1;
    #1100;
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);

    // Reset values and register access
    check_read(ADDR_ID, 32'h5052_4143);
    check_read(ADDR_VERSION, {16'd1, 8'd3, 8'(LANES)});
    check_read(ADDR_CTRL, 32'd0);
    check_read(ADDR_STATUS, 32'd0);
    check_read(ADDR_REPS, 32'd1);
    check_read(ADDR_ROOTS, 32'h0101);
    check_read(ADDR_ZONE, 32'd0);
    check_read(ADDR_SCALE, 32'd0);
    check_read(ADDR_THRESH, 32'h0A00);
    check_read(ADDR_TAG, 32'd0);
    check_read(ADDR_PERF_CORR, 32'd0);
    check_read(ADDR_PERF_SWEEP, 32'd0);
    check_read(ADDR_DETECTIONS, 32'd0);
    check_read(12'h034, 32'd0);
    check_read(12'hFFC, 32'd0);
    ahb_write(ADDR_REPS, 32'hFFFF_FFF7);
    check_read(ADDR_REPS, 32'd7);
    ahb_write(ADDR_ROOTS, 32'hFFFF_2A11);
    check_read(ADDR_ROOTS, 32'h2A11);
    ahb_write(ADDR_ZONE, 32'hFFFF_FF0D);
    check_read(ADDR_ZONE, 32'h0D);
    ahb_write(ADDR_SCALE, 32'hFFFF_FFEE);
    check_read(ADDR_SCALE, 32'h0E);
    ahb_write(ADDR_THRESH, 32'hFFFF_1234);
    check_read(ADDR_THRESH, 32'h1234);
    ahb_write(ADDR_TAG, 32'hFFFF_FFF9);
    check_read(ADDR_TAG, 32'h9);
    ahb_write(ADDR_TAG, 32'h3, 3'b001);
    check_read(ADDR_TAG, 32'h9);
    ahb_write(ADDR_ID, 32'h0);
    check_read(ADDR_ID, 32'h5052_4143);
    ahb_write(ADDR_CTRL, 32'h6);
    check_read(ADDR_CTRL, 32'h6);
    ahb_write(ADDR_CTRL, 32'h0);
    if (arms_seen != 0) begin
      $display("ERROR arm without START");
      errors++;
    end

    // Configuration errors, one field at a time
    base_cfg = '{reps: 4'd2, root_first: 8'd137, root_count: 8'd3, ncs: 8'd13, shift: 5'd4, factor: 16'h0A00, tag: 4'd5};
    for (int field = 0; field < 8; field++) begin
      expected_cfg = base_cfg;
      case (field)
        0: expected_cfg.reps = 4'd0;
        1: expected_cfg.reps = 4'd13;
        2: expected_cfg.root_first = 8'd0;
        3: expected_cfg.root_first = 8'd139;
        4: expected_cfg.root_count = 8'd0;
        5: expected_cfg.root_count = 8'd139;
        6: expected_cfg.ncs = 8'd1;
        default: expected_cfg.ncs = 8'd70;
      endcase
      write_config(expected_cfg);
      ahb_write(ADDR_CTRL, CTRL_RUN);
      read_status(status);
      if (!status[CFG_ERR] || status[START_ERR] || status[BUSY]) begin
        $display("ERROR configuration case %0d: STATUS %h", field, status);
        errors++;
      end
      if (!ahb_irq) begin
        @(negedge hclk);
      end
      if (!ahb_irq) begin
        $display("ERROR configuration case %0d: no interrupt", field);
        errors++;
      end
      clear_status();
    end
    repeat (40) @(negedge hclk);
    if (arms_seen != 0) begin
      $display("ERROR arm after a configuration error");
      errors++;
    end

    // Plain sweeps at several clock ratios, results stalled at random
    for (int trial = 0; trial < 6; trial++) begin
      hclk_half     = 10.0 * real'($urandom_range(70, 700));
      ready_percent = (trial == 0) ? 100 : $urandom_range(30, 100);
      run_sweep($sformatf("sweep %0d, hclk %0.2f ns", trial, hclk_half / 500.0), random_config($urandom_range(1, 6)));
    end
    hclk_half     = 2000.0;
    ready_percent = 100;

    // Result bursts into the skid buffer under heavy backpressure
    result_max     = 8;
    result_gap_max = 0;
    ready_percent  = 25;
    run_sweep("bursts", random_config(5));
    result_max     = 4;
    result_gap_max = 2;
    ready_percent  = 100;

    // DONE waits for the last beat to be taken
    result_max = 3;
    expected_cfg = base_cfg;
    expected_cfg.root_count = 8'd1;
    write_config(expected_cfg);
    arms_before = arms_seen;
    ended       = sweeps_ended;
    ahb_write(ADDR_CTRL, CTRL_RUN);
    wait (sweeps_ended > ended);
    ready_percent = 0;
    repeat (400) @(negedge clk);
    read_status(status);
    if (expected_results.size() > 0 && status[DONE]) begin
      $display("ERROR DONE with %0d beats held", expected_results.size());
      errors++;
    end
    ready_percent = 100;
    wait_status(DONE, 1'b1, 2000, "held results");
    if (expected_results.size() != 0) begin
      $display("ERROR DONE before the last beat");
      errors++;
    end
    clear_status();
    result_max = 4;

    // START while busy, and two STARTs in flight
    occasion_delay = 400;
    expected_cfg   = base_cfg;
    write_config(expected_cfg);
    ahb_write(ADDR_CTRL, CTRL_RUN);
    ahb_write(ADDR_CTRL, CTRL_RUN);
    read_status(status);
    if (!status[START_ERR]) begin
      $display("ERROR second START in flight not refused: %h", status);
      errors++;
    end
    clear_status();
    wait_status(BUSY, 1'b1, 200, "busy");
    wait_status(ARMED, 1'b1, 200, "armed");
    ahb_write(ADDR_CTRL, CTRL_RUN);
    read_status(status);
    if (!status[START_ERR]) begin
      $display("ERROR START while busy not refused: %h", status);
      errors++;
    end
    wait_status(DONE, 1'b1, 20000, "busy sweep");
    if (arms_seen != arms_before + 2) begin
      $display("ERROR refused STARTs armed the ingest");
      errors++;
    end
    clear_status();
    occasion_delay = 40;

    // A write just before START is taken, one just after is not
    second_cfg      = base_cfg;
    second_cfg.reps = 4'd9;
    expected_cfg    = second_cfg;
    write_config(base_cfg);
    ahb_write_pair(ADDR_REPS, 32'd9, ADDR_CTRL, CTRL_RUN);
    ahb_write(ADDR_TAG, 32'd14);
    wait_status(DONE, 1'b1, 20000, "write before START");
    clear_status();
    expected_cfg = second_cfg;
    expected_cfg.tag = 4'd14;
    write_config(expected_cfg);
    ahb_write_pair(ADDR_CTRL, CTRL_RUN, ADDR_REPS, 32'd3);
    wait_status(DONE, 1'b1, 20000, "write after START");
    check_read(ADDR_REPS, 32'd3);
    clear_status();

    // Framing events from the ingest
    inject_errors = 1;
    run_sweep("ingest errors", base_cfg);
    inject_errors = 0;
    check_quiet("ingest errors");

    // Pause holds the stalled region while results still drain
    result_max     = 8;
    result_gap_max = 0;
    occasion_delay = 10;
    expected_cfg   = base_cfg;
    write_config(expected_cfg);
    ahb_write(ADDR_CTRL, CTRL_RUN);
    wait (results_made > 0);
    ahb_write(ADDR_CTRL, 32'h6);
    repeat (12) @(posedge clk);
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge clk);
      if (stub_run) begin
        $display("ERROR %t stalled region runs while paused", $realtime);
        errors++;
        break;
      end
    end
    if (res_tvalid) begin
      $display("ERROR results not drained while paused");
      errors++;
    end
    ahb_write(ADDR_CTRL, 32'h4);
    wait_status(DONE, 1'b1, 20000, "pause");
    if (expected_results.size() != 0) begin
      $display("ERROR results lost across pause");
      errors++;
    end
    clear_status();
    result_max     = 4;
    result_gap_max = 2;
    occasion_delay = 40;

    // A transfer during the AHB reset completes after its release
    fork
      ahb_reset();
      begin
        #(hclk_half * 3.0);
        ahb_write(ADDR_TAG, 32'd6);
      end
    join
    check_read(ADDR_TAG, 32'd6);
    check_read(ADDR_REPS, 32'd1);
    check_read(ADDR_CTRL, 32'd0);

    // A read and a write addressed at every edge of the AHB reset window
    occasion_delay = 10;
    for (int after_other = 0; after_other < 2; after_other++) begin
      for (int offset = 0; offset <= RELEASE_EDGE; offset++) begin
        for (int kind = 0; kind < 3; kind++) begin
          window_access(kind, offset, after_other[0]);
        end
      end
    end
    occasion_delay = 40;

    // Core reset alone in every half cycle of the START crossing
    abort_count = 0;
    for (int step = 0; step < 100; step++) begin
      hclk_half      = 10.0 * real'($urandom_range(70, 500));
      occasion_delay = 300;
      expected_cfg   = base_cfg;
      write_config(expected_cfg);
      clear_status();
      ahb_write(ADDR_CTRL, CTRL_RUN);
      wait_until(write_edge_time + real'(step - 6) * clk_half);
      core_reset();
      wait_status(CORE_RESET, 1'b0, 100, "core reset release");
      read_status(status);
      if (status[BUSY] || status[DONE] || (reset_time > write_edge_time ? !status[ABORT] || status[START_ERR]
                                                                        : !status[ABORT] && !status[START_ERR])) begin
        $display("ERROR core reset %0.0f ps after START: STATUS %h", reset_time - write_edge_time, status);
        errors++;
      end
      abort_count += status[ABORT];
      clear_status();
      check_quiet($sformatf("core reset at START step %0d", step));
      occasion_delay = 20;
      run_sweep($sformatf("after core reset %0d", step), random_config(2));
    end

    // AHB reset alone in every half cycle of the START crossing
    outcome_armed     = 0;
    outcome_discarded = 0;
    outcome_held      = 0;
    for (int step = 0; step < 100; step++) begin
      hclk_half      = 10.0 * real'($urandom_range(70, 500));
      occasion_delay = 60;
      expected_cfg   = base_cfg;
      write_config(expected_cfg);
      clear_status();
      arms_before = arms_seen;
      ahb_write(ADDR_CTRL, CTRL_RUN);

      // A reset on the START edge itself would race the bench against the
      // edge, so it comes 1 ps later. A START whose data phase is still under
      // way when hresetn falls is made after the release, on the registers
      // after reset.
      reset_moment = write_edge_time + real'(step - 6) * clk_half;
      if (reset_moment == write_edge_time) begin
        reset_moment = reset_moment + 1.0;
      end
      wait_until(reset_moment);
      held_start = $realtime < write_edge_time;
      if (held_start) begin
        expected_cfg = RESET_CFG;
      end
      ahb_reset();
      check_read(ADDR_REPS, 32'd1);
      read_status(status);
      repeat (200) @(negedge clk);
      if (arms_seen == arms_before) begin
        outcome_discarded++;
        if (held_start || status[BUSY] || reset_time - write_edge_time > 24.0 * clk_half) begin
          $display("ERROR AHB reset %0.0f ps after START: no arm, STATUS %h", reset_time - write_edge_time, status);
          errors++;
        end
      end
      else begin
        if (held_start) begin
          outcome_held++;
        end
        else begin
          outcome_armed++;
        end
        // A reset within one clk cycle of the request must discard it
        if (arms_seen != arms_before + 1 ||
            (reset_time > write_edge_time && reset_time - write_edge_time <= 2.0 * clk_half)) begin
          $display("ERROR AHB reset %0.0f ps after START: %0d arms", reset_time - write_edge_time, arms_seen - arms_before);
          errors++;
        end
        wait_status(DONE, 1'b1, 20000, $sformatf("AHB reset at START step %0d", step));
      end
      settle($sformatf("AHB reset at START step %0d", step));
      if (arms_seen > arms_before + 1) begin
        $display("ERROR AHB reset at START step %0d: late arm", step);
        errors++;
      end
      occasion_delay = 20;
      run_sweep($sformatf("after AHB reset %0d", step), random_config(2));
    end

    // Either reset alone, and both, in every half cycle of the DONE crossing
    done_count = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 100; step++) begin
        hclk_half      = 10.0 * real'($urandom_range(70, 500));
        occasion_delay = 10;
        result_max     = 1;
        expected_cfg   = base_cfg;
        expected_cfg.root_count = 8'd1;
        write_config(expected_cfg);
        clear_status();
        ended       = peaks_started;
        done_before = sweep_done_count;
        ahb_write(ADDR_CTRL, CTRL_RUN);
        wait (peaks_started > ended);
        #(clk_half * real'(step));
        case (kind)
          0: core_reset();
          1: ahb_reset();
          default: begin
            fork
              core_reset();
              ahb_reset();
            join
          end
        endcase
        wait_status(CORE_RESET, 1'b0, 100, "reset release");
        repeat (30) @(negedge hclk);
        read_status(status);
        done_count += status[DONE];
        if (status[BUSY]) begin
          $display("ERROR reset %0d at DONE step %0d: BUSY %h", kind, step, status);
          errors++;
        end

        // Outcomes that the timing decides
        if (kind == 0 && sweep_done_count == done_before && (!status[ABORT] || status[DONE])) begin
          $display("ERROR core reset before the end of the sweep: STATUS %h", status);
          errors++;
        end
        if (kind == 0 && sweep_done_count > done_before &&
            reset_time - sweep_done_time > 12.0 * hclk_half + 8.0 * clk_half && (status[ABORT] || !status[DONE])) begin
          $display("ERROR core reset %0.0f ps after the sweep: STATUS %h", reset_time - sweep_done_time, status);
          errors++;
        end
        if (kind == 1 && sweep_done_count > done_before && status[DONE] &&
            sweep_done_time >= reset_time + 8.0 * clk_half && sweep_done_time <= ahb_release_time) begin
          $display("ERROR DONE kept from inside the AHB reset: STATUS %h", status);
          errors++;
        end
        if (kind == 1 && sweep_done_count > done_before && !status[DONE] &&
            sweep_done_time >= ahb_release_time + 8.0 * hclk_half + 8.0 * clk_half) begin
          $display("ERROR DONE lost after the AHB reset: STATUS %h", status);
          errors++;
        end

        clear_status();
        check_quiet($sformatf("reset %0d at DONE step %0d", kind, step));
        occasion_delay = 20;
        result_max     = 4;
        run_sweep($sformatf("after reset %0d at DONE %0d", kind, step), random_config(1));
      end
    end

    $display("START crossing: core reset gave ABORT %0d of 100; AHB reset armed %0d, discarded %0d, held over it %0d",
             abort_count, outcome_armed, outcome_discarded, outcome_held);
    $display("DONE crossing: DONE kept in %0d of 300 resets", done_count);
    $display("AHB reset window: %0d accesses", window_trials);
    $display("Result port: %0d valid cycles checked against the output model", offers_checked);
    if (errors == 0) begin
      $display("PASS prach_ctrl_tb");
    end
    else begin
      $error("FAIL prach_ctrl_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40000000000;
    $error("FAIL prach_ctrl_tb: watchdog");
    $finish;
  end

endmodule
