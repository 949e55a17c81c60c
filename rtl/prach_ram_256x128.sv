// =============================================================================
// prach_ram_256x128.sv : 256x128 single-port SRAM from two macros
// =============================================================================

module prach_ram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [1:0]   macro_clk;
  logic [1:0]   data_clk;
  logic [127:0] macro_data;
  logic [1:0]   read_pending;

  // Each macro clock runs only on an access to that macro
  prach_clock_gate u_macro_gate_0 (
    .clk         (clk),
    .enable      (enable[0]),
    .test_enable (scan_en),
    .gated_clk   (macro_clk[0])
  );

  prach_clock_gate u_macro_gate_1 (
    .clk         (clk),
    .enable      (enable[1]),
    .test_enable (scan_en),
    .gated_clk   (macro_clk[1])
  );

  // First antenna of the pair
  fakeram_256x64 u_macro_0 (
    .clk     (macro_clk[0]),
    .ce_in   (enable[0]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (macro_data[63:0])
  );

  // Second antenna of the pair
  fakeram_256x64 u_macro_1 (
    .clk     (macro_clk[1]),
    .ce_in   (enable[1]),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (macro_data[127:64])
  );

  // Read data register, each half loaded by a read of its macro
  always_ff @(posedge clk) begin
    read_pending <= enable & {2{~write}};
  end

  prach_clock_gate u_data_gate_0 (
    .clk         (clk),
    .enable      (read_pending[0]),
    .test_enable (scan_en),
    .gated_clk   (data_clk[0])
  );

  prach_clock_gate u_data_gate_1 (
    .clk         (clk),
    .enable      (read_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (data_clk[1])
  );

  always_ff @(posedge data_clk[0]) begin
    read_data[63:0] <= macro_data[63:0];
  end

  always_ff @(posedge data_clk[1]) begin
    read_data[127:64] <= macro_data[127:64];
  end

endmodule
