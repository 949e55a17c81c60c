// =============================================================================
// prach_sram_tb.sv : unit testbench of the SRAM wrappers
// =============================================================================

module prach_sram_tb;

  localparam int CYCLES       = 20000;
  localparam int SHIFT_START  = CYCLES + 8;
  localparam int SHIFT_CYCLES = 64;
  localparam int END_CYCLE    = SHIFT_START + SHIFT_CYCLES + 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stall_q = 1'b0;
  logic run;
  logic unit_clk;
  logic quiet = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   ram_reads = 0;
  int   regfile_reads = 0;

  always #1 clk = ~clk;

  // Unit clock with random stalls
  assign run = ~stall_q | rst;

  prach_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (1'b0),
    .gated_clk   (unit_clk)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      rst <= 1'b0;
    end
    stall_q <= ($urandom_range(0, 3) == 0);
  end

  // ===========================================================================
  // 256x128 single-port RAM
  // ===========================================================================

  logic [1:0]   ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  prach_ram_256x128 u_ram (
    .clk        (unit_clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Each half is checked on its own, as each macro has its own enable
  logic [127:0] ram_reference [256];
  logic [255:0] ram_written [2] = '{default: '0};
  logic [127:0] ram_stage;
  logic [1:0]   ram_stage_valid = 2'b00;
  logic [1:0]   ram_stage_known = 2'b00;
  logic [127:0] ram_expected;
  logic [1:0]   ram_expected_known = 2'b00;

  // Random accesses to one or both macros, mostly to a few addresses
  always @(posedge unit_clk) begin
    if (rst || quiet) begin
      ram_enable <= 2'b00;
    end
    else begin
      for (int h = 0; h < 2; h++) begin
        ram_enable[h] <= ($urandom_range(0, 2) != 0);
      end
    end
    ram_write <= 1'($urandom_range(0, 1));
    ram_address <= ($urandom_range(0, 1) == 0) ? 8'($urandom_range(0, 7)) : 8'($urandom);
    ram_write_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // Reference: data two edges after the read of its macro, held otherwise
  always @(posedge unit_clk) begin
    if (!rst) begin
      for (int h = 0; h < 2; h++) begin
        if (ram_expected_known[h] && ram_read_data[64*h +: 64] !== ram_expected[64*h +: 64]) begin
          errors <= errors + 1;
          $error("ram: read data %h of macro %0d, expected %h", ram_read_data[64*h +: 64], h, ram_expected[64*h +: 64]);
        end
        if (ram_enable[h] && ram_write) begin
          ram_reference[ram_address][64*h +: 64] <= ram_write_data[64*h +: 64];
          ram_written[h][ram_address] <= 1'b1;
        end
        ram_stage_valid[h] <= ram_enable[h] && !ram_write;
        if (ram_enable[h] && !ram_write) begin
          ram_stage[64*h +: 64] <= ram_reference[ram_address][64*h +: 64];
          ram_stage_known[h] <= ram_written[h][ram_address];
        end
        if (ram_stage_valid[h]) begin
          ram_expected[64*h +: 64] <= ram_stage[64*h +: 64];
          ram_expected_known[h] <= ram_stage_known[h];
        end
      end
      ram_reads <= ram_reads + int'(ram_stage_valid[0] & ram_stage_known[0]) + int'(ram_stage_valid[1] & ram_stage_known[1]);
    end
  end

  // ===========================================================================
  // 128x64 two-port register file
  // ===========================================================================

  logic        regfile_read_enable;
  logic [6:0]  regfile_read_address;
  logic [63:0] regfile_read_data;
  logic        regfile_write_enable;
  logic [6:0]  regfile_write_address;
  logic [63:0] regfile_write_data;
  logic [63:0] regfile_write_mask;

  prach_regfile_128x64 u_regfile (
    .clk           (unit_clk),
    .scan_en       (scan_en),
    .read_enable   (regfile_read_enable),
    .read_address  (regfile_read_address),
    .read_data     (regfile_read_data),
    .write_enable  (regfile_write_enable),
    .write_address (regfile_write_address),
    .write_data    (regfile_write_data),
    .write_mask    (regfile_write_mask)
  );

  logic [63:0]  regfile_reference [128];
  logic [127:0] regfile_written = '0;
  logic [63:0]  regfile_stage;
  logic         regfile_stage_valid = 1'b0;
  logic         regfile_stage_known = 1'b0;
  logic [63:0]  regfile_expected;
  logic         regfile_expected_known = 1'b0;
  logic [6:0]   next_read_address;
  logic [6:0]   next_write_address;
  logic         next_write;

  // Random accesses, never both ports on one word; the first write of a word is full
  always @(posedge unit_clk) begin
    next_read_address = 7'($urandom_range(0, 15));
    next_write_address = 7'($urandom_range(0, 15));
    next_write = ($urandom_range(0, 2) != 0) && (next_write_address != next_read_address);
    if (rst || quiet) begin
      regfile_read_enable <= 1'b0;
      regfile_write_enable <= 1'b0;
    end
    else begin
      regfile_read_enable <= ($urandom_range(0, 2) != 0);
      regfile_write_enable <= next_write;
    end
    regfile_read_address <= next_read_address;
    regfile_write_address <= next_write_address;
    regfile_write_data <= {$urandom, $urandom};
    regfile_write_mask <= regfile_written[next_write_address] ? {$urandom, $urandom} : '1;
    if (!rst && !quiet && next_write) begin
      regfile_written[next_write_address] <= 1'b1;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst) begin
      if (regfile_expected_known && regfile_read_data !== regfile_expected) begin
        errors <= errors + 1;
        $error("regfile: read data %h, expected %h", regfile_read_data, regfile_expected);
      end
      if (regfile_write_enable) begin
        regfile_reference[regfile_write_address] <= (regfile_reference[regfile_write_address] & ~regfile_write_mask)
                                                  | (regfile_write_data & regfile_write_mask);
      end
      regfile_stage_valid <= regfile_read_enable;
      if (regfile_read_enable) begin
        regfile_stage <= regfile_reference[regfile_read_address];
        regfile_stage_known <= regfile_written[regfile_read_address];
      end
      if (regfile_stage_valid) begin
        regfile_expected <= regfile_stage;
        regfile_expected_known <= regfile_stage_known;
        regfile_reads <= regfile_reads + int'(regfile_stage_known);
      end
    end
  end

  // ===========================================================================
  // Macro clocks
  // ===========================================================================

  // Outside scan shift a macro clock may pulse only with that macro's own
  // enable. In shift every edge of the wrapper clock must reach each macro.
  // The enables are unknown until the first edge of reset, so edges in reset
  // are not checked.
  localparam int MACROS = 4;

  string macro_name [MACROS] = '{"ram macro 0", "ram macro 1", "regfile read port", "regfile write port"};
  int    idle_edges [MACROS] = '{default: 0};
  int    shift_edges [MACROS] = '{default: 0};
  int    unit_shift_edges = 0;
  int    clock_errors = 0;

  task automatic macro_edge(input int macro, input logic access);
    if (scan_en) begin
      shift_edges[macro]++;
    end
    else if (!rst && access !== 1'b1) begin
      idle_edges[macro]++;
      clock_errors++;
      if (idle_edges[macro] <= 5) $error("%s: clock edge at %t without an access", macro_name[macro], $realtime);
    end
  endtask

  always @(posedge u_ram.u_macro_0.clk) macro_edge(0, u_ram.u_macro_0.ce_in);
  always @(posedge u_ram.u_macro_1.clk) macro_edge(1, u_ram.u_macro_1.ce_in);
  always @(posedge u_regfile.u_macro.rclk) macro_edge(2, u_regfile.u_macro.ren_in);
  always @(posedge u_regfile.u_macro.wclk) macro_edge(3, u_regfile.u_macro.wen_in);

  always @(posedge unit_clk) begin
    if (scan_en) unit_shift_edges++;
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  // Random traffic, then idle cycles in which no macro may see an edge, then
  // a scan shift with every enable low, then idle again
  always @(posedge clk) begin
    if (cycle == CYCLES) quiet <= 1'b1;
    if (cycle == SHIFT_START) scan_en <= 1'b1;
    if (cycle == SHIFT_START + SHIFT_CYCLES) scan_en <= 1'b0;
    if (cycle == END_CYCLE) begin
      for (int m = 0; m < MACROS; m++) begin
        if (shift_edges[m] != unit_shift_edges) begin
          clock_errors++;
          $error("%s: %0d clock edges in scan shift, the wrapper clock gave %0d", macro_name[m], shift_edges[m], unit_shift_edges);
        end
        if (idle_edges[m] > 0) $display("%s: %0d clock edges without an access", macro_name[m], idle_edges[m]);
      end
      if (errors == 0 && clock_errors == 0 && ram_reads > 1000 && regfile_reads > 1000 && unit_shift_edges > SHIFT_CYCLES / 2) begin
        $display("PASS prach_sram_tb: %0d ram reads, %0d regfile reads checked, %0d shift edges at each macro", ram_reads, regfile_reads, unit_shift_edges);
      end
      else begin
        $error("FAIL prach_sram_tb: %0d errors, %0d clock errors, %0d ram reads, %0d regfile reads, %0d shift edges", errors, clock_errors, ram_reads, regfile_reads, unit_shift_edges);
      end
      $finish;
    end
  end

endmodule
