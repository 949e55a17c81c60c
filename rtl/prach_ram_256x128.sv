// =============================================================================
// prach_ram_256x128.sv : 256x128 single-port SRAM from two macros
// =============================================================================

module prach_ram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_clk;
  logic [127:0] macro_data;
  logic         read_pending;

  // Macro clock runs only on an access
  prach_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // First antenna of the pair
  fakeram_256x64 u_macro_0 (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (macro_data[63:0])
  );

  // Second antenna of the pair
  fakeram_256x64 u_macro_1 (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (macro_data[127:64])
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
