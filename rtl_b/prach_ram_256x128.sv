// =============================================================================
// prach_ram_256x128.sv : 256x128 single-port SRAM from one macro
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

  logic         macro_enable;
  logic         macro_clk;
  logic [127:0] macro_data;
  logic [1:0]   read_pending;
  logic [1:0]   data_clk;

  // Either half enables the whole macro
  assign macro_enable = |enable;

  prach_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Both antennas of the pair
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // The macro has no write mask, so a write must carry both halves. The
  // ingest writes both antennas of a pair in every accumulation cycle. Shift
  // cycles are left out by scan_en's sampled value, since disable iff would
  // read it after the edge at which it changes.
  assert property (@(posedge clk) !scan_en && write && enable != 2'b00 |-> enable == 2'b11);

  // Read data register, each half loaded by a read of that half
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
