// =============================================================================
// prach_trace.sv : port trace of the correlator in the bench
// =============================================================================

`timescale 1ns / 1ps

module prach_trace (
  input logic         clk,
  input logic         hclk,
  input logic         rst_n,
  input logic         hresetn,
  input logic [127:0] spec_tdata,
  input logic         spec_tvalid,
  input logic         spec_tlast,
  input logic         spec_tuser,
  input logic         spec_tready,
  input logic [63:0]  res_tdata,
  input logic         res_tvalid,
  input logic         res_tready,
  input logic         ahb_hsel,
  input logic [11:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic [31:0]  ahb_hrdata,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic         ahb_irq,
  input logic         test_mode,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  int    trace_file;
  string trace_name;
  string test_name;
  int    seed;
  real   period_ns;

  // ===========================================================================
  // Header and monitor
  // ===========================================================================

  // The monitor writes the settled value of every port at the end of each
  // time step in which one of them changed, clk and hclk included, so each
  // clock edge gets one line and a glitch inside a time step gets none.
  initial begin
    if (!$value$plusargs("trace_file=%s", trace_name)) $fatal(1, "no +trace_file given");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9042;
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0) $fatal(1, "cannot write %s", trace_name);

    $fwrite(trace_file, "# prach port trace\n");
    $fwrite(trace_file, "# run test=%s seed=%0d period_ns=%0.4f\n", test_name, seed, period_ns);
    $fwrite(trace_file, "# ports clk:%0d hclk:%0d rst_n:%0d hresetn:%0d", $bits(clk), $bits(hclk), $bits(rst_n),
            $bits(hresetn));
    $fwrite(trace_file, " spec_tdata:%0d spec_tvalid:%0d spec_tlast:%0d spec_tuser:%0d spec_tready:%0d",
            $bits(spec_tdata), $bits(spec_tvalid), $bits(spec_tlast), $bits(spec_tuser), $bits(spec_tready));
    $fwrite(trace_file, " res_tdata:%0d res_tvalid:%0d res_tready:%0d", $bits(res_tdata), $bits(res_tvalid),
            $bits(res_tready));
    $fwrite(trace_file, " ahb_hsel:%0d ahb_haddr:%0d ahb_htrans:%0d ahb_hwrite:%0d ahb_hsize:%0d ahb_hwdata:%0d",
            $bits(ahb_hsel), $bits(ahb_haddr), $bits(ahb_htrans), $bits(ahb_hwrite), $bits(ahb_hsize),
            $bits(ahb_hwdata));
    $fwrite(trace_file, " ahb_hready:%0d ahb_hrdata:%0d ahb_hreadyout:%0d ahb_hresp:%0d ahb_irq:%0d",
            $bits(ahb_hready), $bits(ahb_hrdata), $bits(ahb_hreadyout), $bits(ahb_hresp), $bits(ahb_irq));
    $fwrite(trace_file, " test_mode:%0d scan_en:%0d scan_in:%0d scan_out:%0d\n", $bits(test_mode), $bits(scan_en),
            $bits(scan_in), $bits(scan_out));

    $fmonitor(trace_file, "%0t %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b",
              $realtime, clk, hclk, rst_n, hresetn, spec_tdata, spec_tvalid, spec_tlast, spec_tuser, spec_tready,
              res_tdata, res_tvalid, res_tready, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
              ahb_hready, ahb_hrdata, ahb_hreadyout, ahb_hresp, ahb_irq, test_mode, scan_en, scan_in, scan_out);
  end

  // ===========================================================================
  // End mark
  // ===========================================================================

  // Written only when the bench reaches $finish, so a trace cut short by a
  // crash or a time-out has none
  final begin
    $fwrite(trace_file, "# end %0t\n", $realtime);
    $fclose(trace_file);
  end

endmodule

// Bound into the design itself, so that .* takes its own port nets
bind prach prach_trace trace (.*);
