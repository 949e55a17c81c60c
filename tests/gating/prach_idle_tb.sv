// =============================================================================
// prach_idle_tb.sv : clock-gate enables of an idle netlist
// =============================================================================

module prach_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD   = 0.9042ns;
  localparam realtime HCLK_PERIOD  = 4.0ns;
  localparam int      RESET_HCLK   = 5;
  localparam int      SETTLE_HCLK  = 4;
  localparam int      WINDOW_CLK   = 400;
  localparam int      WRITE_WAIT   = 16;
  localparam int      REPS         = 12;
  localparam int      SUBCARRIERS  = 139;
  localparam int      BEAT_WAIT    = 8;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic [127:0] spec_tdata;
  logic         spec_tvalid;
  logic         spec_tlast;
  logic         spec_tuser;
  logic         spec_tready;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  prach dut (.*);

  // The block is alone on the bus, and ahb_hready is held high in reset as
  // the power-up rule requires
  assign ahb_hready = ahb_hreadyout | ~hresetn;

  // One probe a clock gate, written from the netlist
  `include "gating_probes.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PERIOD / 4);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // ===========================================================================
  // Samples
  // ===========================================================================

  // Each enable is sampled at the falling edge, the value that the gate's
  // latch passes to the next rising edge
  int    samples_file;
  string phase;
  int    cycle;
  int    ready_cycles;

  always @(negedge clk) begin
    if (phase != "") begin
      $fdisplay(samples_file, "%s %0d %b", phase, cycle, enable);
      cycle++;
    end
    if (phase == "armed" && spec_tready === 1'b1) begin
      ready_cycles++;
    end
  end

  task automatic sample(string name);
    phase = name;
    cycle = 0;
    wait (cycle == WINDOW_CLK);
    phase = "";
  endtask

  // ===========================================================================
  // Register write
  // ===========================================================================

  // Values as they were just before each hclk edge
  clocking ahb_edge @(posedge hclk);
    default input #1step;
    input ahb_hreadyout;
  endclocking

  int writes_done;

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int waited;

    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    waited = 0;
    do begin
      @(ahb_edge);
      waited++;
    end while (ahb_edge.ahb_hreadyout !== 1'b1 && waited < WRITE_WAIT);

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do begin
      @(ahb_edge);
      waited++;
    end while (ahb_edge.ahb_hreadyout !== 1'b1 && waited < WRITE_WAIT);
    writes_done += int'(ahb_edge.ahb_hreadyout === 1'b1);
    @(negedge hclk);
    ahb_hwdata = '0;
  endtask

  // ===========================================================================
  // Occasion
  // ===========================================================================

  clocking spec_edge @(posedge clk);
    default input #1step;
    input spec_tready;
  endclocking

  int beats_taken;
  int accumulating_cycles;

  // Beats are offered back to back, as a source that held the occasion
  // upstream during the previous sweep sends them
  task automatic send_occasion();
    int waited;

    for (int repetition = 0; repetition < REPS; repetition++) begin
      for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
        spec_tvalid = 1'b1;
        spec_tdata  = {4{16'(subcarrier * 97 + repetition), 16'(subcarrier * 31 - repetition)}};
        spec_tuser  = repetition == 0 && subcarrier == 0;
        spec_tlast  = subcarrier == SUBCARRIERS - 1;
        if (beats_taken == 0) begin
          phase = "accumulating";
          cycle = 0;
        end
        waited = 0;
        do begin
          @(spec_edge);
          waited++;
        end while (spec_edge.spec_tready !== 1'b1 && waited < BEAT_WAIT);
        if (spec_edge.spec_tready !== 1'b1) begin
          phase = "";
          return;
        end
        beats_taken++;
        #(CLK_PERIOD / 4);
      end
    end
    accumulating_cycles = cycle;
    phase       = "";
    spec_tvalid = 1'b0;
    spec_tuser  = 1'b0;
    spec_tlast  = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  string samples_path;

  initial begin
    if (!$value$plusargs("samples=%s", samples_path)) begin
      $fatal(1, "IDLE FAIL: no +samples=FILE given");
    end
    samples_file = $fopen(samples_path, "w");
    if (samples_file == 0) begin
      $fatal(1, "IDLE FAIL: cannot write %s", samples_path);
    end

    // Every input defined, both resets asserted, no stall
    rst_n       = 1'b0;
    hresetn     = 1'b0;
    spec_tdata  = '0;
    spec_tvalid = 1'b0;
    spec_tlast  = 1'b0;
    spec_tuser  = 1'b0;
    res_tready  = 1'b1;
    ahb_hsel    = 1'b0;
    ahb_haddr   = '0;
    ahb_htrans  = 2'b00;
    ahb_hwrite  = 1'b0;
    ahb_hsize   = 3'b010;
    ahb_hwdata  = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    phase       = "";

    #(RESET_HCLK * HCLK_PERIOD);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (SETTLE_HCLK) @(posedge hclk);
    sample("idle");

    // Armed for an occasion of the most repetitions, and no beat offered
    write_register(12'h010, REPS);
    write_register(12'h008, 32'h0000_0001);
    repeat (SETTLE_HCLK) @(posedge hclk);
    sample("armed");

    // The occasion at the stream's full rate
    send_occasion();
    $fclose(samples_file);

    if (writes_done != 2) begin
      $error("IDLE FAIL: %0d of the 2 register writes completed within %0d hclk edges", writes_done, WRITE_WAIT);
    end
    else if (ready_cycles == 0) begin
      $error("IDLE FAIL: the ingest was not armed after START, spec_tready never high");
    end
    else if (beats_taken != REPS * SUBCARRIERS) begin
      $error("IDLE FAIL: %0d of the occasion's %0d beats were taken", beats_taken, REPS * SUBCARRIERS);
    end
    else begin
      $display("IDLE PASS: %0d enables sampled over %0d idle, %0d armed and %0d accumulating cycles, spec_tready high in %0d armed",
               GATES, WINDOW_CLK, WINDOW_CLK, accumulating_cycles, ready_cycles);
    end
    $finish;
  end

endmodule
