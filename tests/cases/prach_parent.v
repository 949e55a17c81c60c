// =============================================================================
// prach_parent.v : one prach instance wired to its own ports
// =============================================================================

module prach_parent (
  clk,
  hclk,
  rst_n,
  hresetn,
  spec_tdata,
  spec_tvalid,
  spec_tlast,
  spec_tuser,
  spec_tready,
  res_tdata,
  res_tvalid,
  res_tready,
  ahb_hsel,
  ahb_haddr,
  ahb_htrans,
  ahb_hwrite,
  ahb_hsize,
  ahb_hwdata,
  ahb_hready,
  ahb_hrdata,
  ahb_hreadyout,
  ahb_hresp,
  ahb_irq,
  test_mode,
  scan_en,
  scan_in,
  scan_out
);

  // Clocks and resets
  input clk;
  input hclk;
  input rst_n;
  input hresetn;

  // Spectrum stream
  input [127:0] spec_tdata;
  input spec_tvalid;
  input spec_tlast;
  input spec_tuser;
  output spec_tready;

  // Result stream
  output [63:0] res_tdata;
  output res_tvalid;
  input res_tready;

  // AHB-Lite slave
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  output ahb_irq;

  // Test
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  prach u_prach (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .spec_tdata(spec_tdata),
    .spec_tvalid(spec_tvalid),
    .spec_tlast(spec_tlast),
    .spec_tuser(spec_tuser),
    .spec_tready(spec_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
