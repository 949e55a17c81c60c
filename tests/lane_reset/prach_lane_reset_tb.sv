// =============================================================================
// prach_lane_reset_tb.sv : lane netlist quiet after reset until started
// =============================================================================

`timescale 1ns / 1ps

module prach_lane_reset_tb;

  localparam real CLK_PERIOD   = 0.9042;
  localparam int  RESET_EDGES  = 2;
  localparam int  QUIET_CYCLES = 300;
  localparam int  SUBCARRIERS  = 139;
  localparam int  OUTPUTS      = 128;
  localparam int  PASS_LIMIT   = 1152;
  localparam int  LAST_STAGE   = 7;

  int errors = 0;

  // ===========================================================================
  // Lane netlist
  // ===========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b0;

  logic         ref_valid = 1'b0;
  logic [11:0]  ref_desc = '0;
  logic         acc_valid = 1'b0;
  logic         out_valid;
  logic         done;
  logic         run;
  logic [6:0]   out_index;
  logic [29:0]  out_power_low;
  logic [29:0]  out_power_high;
  logic [11:0]  out_desc;
  logic         busy;

  initial begin
    #0.317;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  prach_lane dut (
    .clk            (clk),
    .rst            (rst),
    .stall          (stall),
    .scan_en        (1'b0),
    .run            (run),
    .cfg_shift      (5'd0),
    .ref_valid      (ref_valid),
    .ref_i          (12'd0),
    .ref_q          (12'd0),
    .ref_desc       (ref_desc),
    .acc_valid      (acc_valid),
    .acc_data       (192'd0),
    .out_valid      (out_valid),
    .out_index      (out_index),
    .out_power_low  (out_power_low),
    .out_power_high (out_power_high),
    .out_desc       (out_desc),
    .done           (done),
    .busy           (busy)
  );

  `include "power_up_state.svh"

  // ===========================================================================
  // Monitor
  // ===========================================================================

  // From the first edge in reset up to the start, no bin may leave for the
  // combiner and no working-store port may be enabled. An unknown counts.
  bit monitor_on = 1'b0;
  int valid_edges;
  int read_edges;
  int write_edges;
  int first_edge;
  int edge_count = 0;

  logic read_enable_0;
  logic read_enable_1;
  logic write_enable_0;
  logic write_enable_1;

  assign read_enable_0  = dut.\u_store_0.u_macro .ren_in;
  assign read_enable_1  = dut.\u_store_1.u_macro .ren_in;
  assign write_enable_0 = dut.\u_store_0.u_macro .wen_in;
  assign write_enable_1 = dut.\u_store_1.u_macro .wen_in;

  always @(posedge clk) begin
    edge_count++;
    if (monitor_on) begin
      if (out_valid !== 1'b0 || done !== 1'b0) begin
        valid_edges++;
        if (first_edge < 0) first_edge = edge_count;
      end
      if (read_enable_0 !== 1'b0 || read_enable_1 !== 1'b0) begin
        read_edges++;
        if (first_edge < 0) first_edge = edge_count;
      end
      if (write_enable_0 !== 1'b0 || write_enable_1 !== 1'b0) begin
        write_edges++;
        if (first_edge < 0) first_edge = edge_count;
      end
    end
  end

  // ===========================================================================
  // Steps
  // ===========================================================================

  int release_edge;

  // A power-up state of the sequencer that is not idle: no transform runs,
  // yet a read is under way, in the last stage (bins to the combiner) or in
  // stage 0 (reads and writes of the working store)
  task automatic deposit_state(input int stage);
    deposit_transform_q(1'b0);
    deposit_reading_q(1'b1);
    deposit_stage_q(3'(stage));
    deposit_count_q(7'd0);
    deposit_read_enable_q((stage == LAST_STAGE) ? 2'b01 : 2'b11);
  endtask

  task automatic open_window();
    valid_edges = 0;
    read_edges  = 0;
    write_edges = 0;
    first_edge  = -1;
    monitor_on  = 1'b1;
  endtask

  task automatic close_window(input string name);
    monitor_on = 1'b0;
    if (valid_edges + read_edges + write_edges == 0) begin
      $display("LANE RESET PASS: %s: quiet for %0d cycles after release", name, QUIET_CYCLES);
    end
    else begin
      $display("LANE RESET FAIL: %s: %0d edges with a valid, %0d with a read enable, %0d with a write enable, the first at edge %0d after release",
               name, valid_edges, read_edges, write_edges, first_edge - release_edge);
      errors++;
    end
  endtask

  // rst held for the given edges, released at the negedge after the last
  task automatic hold_reset(input int edges);
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    release_edge = edge_count;
  endtask

  // The state is deposited at power-up, before any clock edge, with rst
  // asserted and the gates' latches unknown
  task automatic power_up(input string name, input int stage);
    #0.1;
    deposit_state(stage);
    @(posedge clk);
    @(negedge clk);
    open_window();
    hold_reset(RESET_EDGES - 1);
    repeat (QUIET_CYCLES) @(negedge clk);
    close_window(name);
  endtask

  // rst asserted between edges, the state deposited after the first edge in
  // reset, so the second must clear it. stall_high holds the stall input
  // through the reset and for a while after it.
  task automatic reset_in_run(input string name, input int stage, input bit stall_high);
    @(negedge clk);
    stall = stall_high;
    repeat (4) @(negedge clk);
    rst = 1'b1;
    @(posedge clk);
    @(negedge clk);
    deposit_state(stage);
    open_window();
    hold_reset(RESET_EDGES - 1);
    repeat (20) @(negedge clk);
    stall = 1'b0;
    repeat (QUIET_CYCLES - 20) @(negedge clk);
    close_window(name);
  endtask

  // One pass of zero samples, which must give every output and done, with
  // both ports of the working store in use
  task automatic start_pass();
    int outputs;
    int reads;
    int writes;
    bit done_seen;
    outputs   = 0;
    reads     = 0;
    writes    = 0;
    done_seen = 1'b0;
    @(negedge clk);
    for (int cycle = 0; cycle < PASS_LIMIT + 16 && !done_seen; cycle++) begin
      ref_valid = cycle < SUBCARRIERS;
      acc_valid = cycle < SUBCARRIERS;
      ref_desc  = {8'd7, 2'd0, cycle == 0, cycle == SUBCARRIERS - 1};
      @(posedge clk);
      outputs   += int'(out_valid === 1'b1);
      reads     += int'(read_enable_0 === 1'b1 || read_enable_1 === 1'b1);
      writes    += int'(write_enable_0 === 1'b1 || write_enable_1 === 1'b1);
      done_seen  = done === 1'b1;
      @(negedge clk);
    end
    ref_valid = 1'b0;
    acc_valid = 1'b0;
    if (outputs == OUTPUTS && done_seen && reads > 0 && writes > 0) begin
      $display("LANE RESET PASS: started pass: %0d outputs, done, %0d read and %0d write cycles", outputs, reads, writes);
    end
    else begin
      $display("LANE RESET FAIL: started pass: %0d outputs, done %0d, %0d read and %0d write cycles", outputs, done_seen,
               reads, writes);
      errors++;
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    power_up("power_up_last_stage", LAST_STAGE);
    reset_in_run("reset_stage_0", 0, 1'b0);
    reset_in_run("reset_stage_0_stalled", 0, 1'b1);
    reset_in_run("reset_last_stage_stalled", LAST_STAGE, 1'b1);
    start_pass();

    if (errors == 0) begin
      $display("LANE RESET PASS: no valid and no working-store access before the start in 4 resets");
      $finish;
    end
    else begin
      $fatal(1, "LANE RESET FAIL: %0d errors", errors);
    end
  end

  initial begin
    #20000;
    $fatal(1, "LANE RESET FAIL: watchdog");
  end

endmodule
