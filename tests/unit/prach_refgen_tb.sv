// =============================================================================
// prach_refgen_tb.sv : unit testbench of the reference generator
// =============================================================================

module prach_refgen_tb;

  import prach_pkg::*;
  import prach_tables_pkg::*;
  import prach_model_pkg::*;

  localparam int ROOTS = 138;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall = 1'b0;
  logic run;
  logic unit_clk;
  int   cycle = 0;
  int   errors = 0;
  int   checked = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst <= 1'b0;
    end
    stall <= ($urandom_range(0, 4) == 0);
  end

  // ===========================================================================
  // Device
  // ===========================================================================

  logic                 load_start;
  logic [7:0]           root;
  logic [1:0]           pass;
  logic                 ref_valid;
  logic [REF_WIDTH-1:0] ref_i;
  logic [REF_WIDTH-1:0] ref_q;
  root_desc_t           ref_desc;

  prach_refgen u_refgen (
    .clk        (clk),
    .rst        (rst),
    .stall      (stall),
    .scan_en    (1'b0),
    .run        (run),
    .load_start (load_start),
    .root       (root),
    .pass       (pass),
    .ref_valid  (ref_valid),
    .ref_i      (ref_i),
    .ref_q      (ref_q),
    .ref_desc   (ref_desc)
  );

  // Edges at which the unit runs
  prach_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (1'b0),
    .gated_clk   (unit_clk)
  );

  // ===========================================================================
  // Stimulus and check, counted in running cycles
  // ===========================================================================

  int   load_cycle;
  int   next_load;
  int   unit_cycle = 0;
  int   loads = 0;
  int   current_root;
  int   current_pass;
  int   sample;
  logic expected_valid;
  int   expected_i;
  int   expected_q;

  always @(posedge unit_clk) begin
    if (rst) begin
      load_start <= 1'b0;
      next_load <= 8;
      load_cycle <= -1000;
    end
    else begin
      unit_cycle <= unit_cycle + 1;

      // Loads at random gaps after the previous sequence
      load_start <= 1'b0;
      if (unit_cycle + 1 == next_load && loads < ROOTS) begin
        load_start <= 1'b1;
        root <= 8'(loads % ROOTS + 1);
        pass <= 2'($urandom_range(0, 3));
        load_cycle <= unit_cycle + 1;
        next_load <= unit_cycle + 1 + SUBCARRIERS + LOAD_LATENCY + $urandom_range(0, 6);
        loads <= loads + 1;
      end
      if (load_start) begin
        current_root = int'(root);
        current_pass = int'(pass);
      end

      // Sample expected in the cycle that just ended
      sample = unit_cycle - load_cycle - LOAD_LATENCY;
      expected_valid = sample >= 0 && sample < SUBCARRIERS;
      if (ref_valid !== expected_valid) begin
        errors <= errors + 1;
        $error("ref_valid %b in cycle %0d after load, expected %b", ref_valid, unit_cycle - load_cycle, expected_valid);
      end
      else if (expected_valid) begin
        model_reference(current_root, sample, expected_i, expected_q);
        if (ref_i !== REF_WIDTH'(expected_i) || ref_q !== REF_WIDTH'(expected_q)
            || ref_desc.root !== 8'(current_root) || ref_desc.pass !== 2'(current_pass)
            || ref_desc.first !== (sample == 0) || ref_desc.last !== (sample == SUBCARRIERS - 1)) begin
          errors <= errors + 1;
          $error("root %0d sample %0d: got %0d %0d %h, expected %0d %0d", current_root, sample,
                 $signed(ref_i), $signed(ref_q), ref_desc, expected_i, expected_q);
        end
        checked <= checked + 1;
      end
    end
  end

  // ===========================================================================
  // Tables at every index value
  // ===========================================================================

  // The generator reads its tables with 8-bit indices. Values past 138 are
  // never selected, but each must still read as a defined value.
  int undefined_entries = 0;

  initial begin
    logic [7:0] index;
    for (int value = 0; value < 256; value++) begin
      index = 8'(value);
      if ($isunknown({COS_TABLE[index], SIN_TABLE[index], U_INV_TABLE[index]})) begin
        undefined_entries++;
      end
    end
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  always @(posedge clk) begin
    if (loads == ROOTS && unit_cycle > next_load + 10 || cycle == 100000) begin
      if (errors == 0 && checked == ROOTS * SUBCARRIERS && undefined_entries == 0) begin
        $display("PASS prach_refgen_tb: %0d roots, %0d samples checked, every table index defined", ROOTS, checked);
      end
      else begin
        $error("FAIL prach_refgen_tb: %0d errors, %0d samples checked, %0d table indices undefined",
               errors, checked, undefined_entries);
      end
      $finish;
    end
  end

endmodule
