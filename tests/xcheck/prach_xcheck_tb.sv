// =============================================================================
// prach_xcheck_tb.sv : unknown control outputs after reset
// =============================================================================

module prach_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD   = 0.9042ns;
  localparam realtime HCLK_PERIOD  = 4.0ns;
  localparam int      SETTLE_HCLK  = 4;
  localparam int      WINDOW_CLK   = 400;
  localparam int      READ_TIMEOUT = 16;
  localparam int      OUTPUTS      = 6;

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

  // This block alone on the bus, so ahb_hready is its own ahb_hreadyout,
  // forced high while hresetn is low as the power-up rule requires. Nothing
  // else gives the address-phase registers a value.
  assign ahb_hready = ahb_hreadyout | ~hresetn;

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

  // Values as they were just before each edge
  clocking core_edge @(posedge clk);
    default input #1step;
    input spec_tready, res_tvalid, ahb_hreadyout, ahb_hresp, ahb_irq;
  endclocking

  clocking ahb_edge @(posedge hclk);
    default input #1step;
    input spec_tready, res_tvalid, ahb_hreadyout, ahb_hresp, ahb_irq, ahb_hrdata;
  endclocking

  // ===========================================================================
  // Unknown output count
  // ===========================================================================

  string   output_names [OUTPUTS] = '{"spec_tready", "res_tvalid", "ahb_hreadyout", "ahb_hresp", "ahb_irq", "ahb_hrdata"};
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      samples;
  int      core_edges;
  int      ahb_edges;
  bit      checking;

  function automatic void record(int index, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endfunction

  always @(core_edge) begin
    if (checking) begin
      core_edges++;
      record(0, 32'(core_edge.spec_tready));
      record(1, 32'(core_edge.res_tvalid));
      record(2, 32'(core_edge.ahb_hreadyout));
      record(3, 32'(core_edge.ahb_hresp));
      record(4, 32'(core_edge.ahb_irq));
    end
  end

  // From the second hclk edge of the reset, with no transfer addressed, the
  // slave must be ready
  int reset_edges;
  int reset_not_ready;

  always @(ahb_edge) begin
    if (!hresetn) begin
      reset_edges++;
      if (reset_edges >= 2 && ahb_edge.ahb_hreadyout !== 1'b1) begin
        reset_not_ready++;
      end
    end
  end

  always @(ahb_edge) begin
    if (checking) begin
      ahb_edges++;
      record(0, 32'(ahb_edge.spec_tready));
      record(1, 32'(ahb_edge.res_tvalid));
      record(2, 32'(ahb_edge.ahb_hreadyout));
      record(3, 32'(ahb_edge.ahb_hresp));
      record(4, 32'(ahb_edge.ahb_irq));
    end
  end

  // ===========================================================================
  // STATUS read and CTRL write
  // ===========================================================================

  logic [31:0] status;
  bit          status_read;
  bit          start_written;

  task automatic read_status();
    int waited;

    // Address phase, taken at the first edge with hreadyout high
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = 12'h00C;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    waited = 0;
    do begin
      @(ahb_edge);
      waited++;
    end while (ahb_edge.ahb_hreadyout !== 1'b1 && waited < READ_TIMEOUT);

    // Data phase
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      @(ahb_edge);
      waited++;
    end while (ahb_edge.ahb_hreadyout !== 1'b1 && waited < READ_TIMEOUT);

    if (ahb_edge.ahb_hreadyout === 1'b1) begin
      status      = ahb_edge.ahb_hrdata;
      status_read = 1'b1;
      record(5, status);
    end
  endtask

  // START with the configuration after reset, which is valid
  task automatic write_start();
    int waited;

    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = 12'h008;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'b010;
    waited = 0;
    do begin
      @(ahb_edge);
      waited++;
    end while (ahb_edge.ahb_hreadyout !== 1'b1 && waited < READ_TIMEOUT);

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_0001;
    do begin
      @(ahb_edge);
      waited++;
    end while (ahb_edge.ahb_hreadyout !== 1'b1 && waited < READ_TIMEOUT);
    start_written = ahb_edge.ahb_hreadyout === 1'b1;
    @(negedge hclk);
    ahb_hwdata = '0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  realtime reset_length;
  int      unknown_total;

  initial begin
    // Every input defined, both resets asserted from the start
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
    if ($test$plusargs("stall")) begin
      res_tready = 1'b0;
    end

    // Shortest reset allowed: 5 hclk periods
    reset_length = 5 * HCLK_PERIOD;
    #(reset_length);
    rst_n   = 1'b1;
    hresetn = 1'b1;

    repeat (SETTLE_HCLK) @(posedge hclk);
    checking = 1'b1;
    read_status();
    wait (core_edges >= WINDOW_CLK);

    // The ingest's input register loads whatever an idle bus holds, so the
    // block is armed with unknown data and no valid beat. An arm waits out a
    // stall, which ends here.
    res_tready = 1'b1;
    spec_tdata = 'x;
    spec_tlast = 1'bx;
    spec_tuser = 1'bx;
    write_start();
    wait (core_edges >= 2 * WINDOW_CLK);
    read_status();
    checking = 1'b0;

    // Result
    foreach (unknown_count[index]) begin
      unknown_total += unknown_count[index];
      if (unknown_count[index] != 0) begin
        $display("unknown %s in %0d samples, first at %0.3f ns", output_names[index], unknown_count[index], first_unknown[index]);
      end
    end
    $display("reset %0.3f ns, stalled through reset %0b, checked %0d clk and %0d hclk edges, STATUS %h",
             reset_length, $test$plusargs("stall"), core_edges, ahb_edges, status);
    if (reset_edges < 2 || reset_not_ready != 0) begin
      $error("XCHECK FAIL: ahb_hreadyout not high at %0d of %0d hclk edges in reset", reset_not_ready, reset_edges - 1);
    end
    else if (!status_read || !start_written) begin
      $error("XCHECK FAIL: an AHB transfer did not complete within %0d hclk edges", READ_TIMEOUT);
    end
    else if (status[8] !== 1'b1) begin
      $error("XCHECK FAIL: the ingest was not armed, STATUS %h", status);
    end
    else if (unknown_total != 0 || samples == 0) begin
      $error("XCHECK FAIL: %0d unknown of %0d output samples", unknown_total, samples);
    end
    else begin
      $display("XCHECK PASS: %0d unknown of %0d output samples", unknown_total, samples);
    end
    $finish;
  end

endmodule
