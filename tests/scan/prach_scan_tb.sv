// =============================================================================
// prach_scan_tb.sv : shift patterns through every scan chain
// =============================================================================

module prach_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD  = 10.0ns;
  localparam int      CHAINS  = 16;
  localparam int      CHECKED = 160;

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

  // ===========================================================================
  // Shift clocks
  // ===========================================================================

  // Both domains shift at 100 MHz on the same edges
  logic shift_clock;

  initial begin
    shift_clock = 1'b0;
    forever #(PERIOD / 2) shift_clock = ~shift_clock;
  end

  assign clk  = shift_clock;
  assign hclk = shift_clock;

  clocking shift_edge @(posedge shift_clock);
    default input #1step;
    input scan_out;
  endclocking

  // ===========================================================================
  // Chains
  // ===========================================================================

  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];
  int longest;

  // One pseudo-random bit sequence a chain, from a 16-bit Galois LFSR
  logic [15:0] lfsr [CHAINS];
  logic        pattern [CHAINS][$];

  function automatic logic next_bit(int chain);
    logic bit_out;
    bit_out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (bit_out ? 16'hB400 : 16'h0000);
    return bit_out;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int mismatches [CHAINS];
  int compared   [CHAINS];
  int failed_chains;
  int edge_count;
  logic expected;

  initial begin
    rst_n       = 1'b1;
    hresetn     = 1'b1;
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
    ahb_hready  = 1'b1;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;

    // Chain lengths and inversions come from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), chain_inverted[chain]) ||
          chain_length[chain] < 1) begin
        $error("SCAN FAIL: no valid length or inversion for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
    end

    // Bit t goes in before edge t + 1, and after edge m the chain's last flop
    // holds bit m - length.
    while (edge_count < longest + CHECKED + 1) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][$];
      end
      @(shift_edge);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= chain_length[chain] && compared[chain] < CHECKED) begin
          expected = pattern[chain][edge_count - chain_length[chain]] ^ chain_inverted[chain];
          compared[chain]++;
          if (shift_edge.scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("chain %0d: scan_out %b, expected %b, %0d edges after the bit went in",
                       chain, shift_edge.scan_out[chain], expected, chain_length[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      edge_count++;
    end

    // Result
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, inverted %0d, %0d of %0d bits wrong",
               chain, chain_length[chain], chain_inverted[chain], mismatches[chain], compared[chain]);
      if (mismatches[chain] != 0 || compared[chain] != CHECKED) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    else begin
      $display("SCAN PASS: %0d chains, %0d bits each, longest %0d flops", CHAINS, CHECKED, longest);
    end
    $finish;
  end

endmodule
