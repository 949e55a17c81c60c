// =============================================================================
// prach_refgen.sv : Zadoff-Chu reference spectrum generator
// =============================================================================

module prach_refgen
  import prach_pkg::*;
  import prach_tables_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 stall,
  input  logic                 scan_en,
  output logic                 run,

  input  logic                 load_start,
  input  logic [7:0]           root,
  input  logic [1:0]           pass,

  output logic                 ref_valid,
  output logic [REF_WIDTH-1:0] ref_i,
  output logic [REF_WIDTH-1:0] ref_q,
  output root_desc_t           ref_desc
);

  localparam logic [7:0] LAST_SAMPLE = 8'(SUBCARRIERS - 1);

  // Sum of two residues modulo 139
  function automatic logic [7:0] add_mod(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 9'(SUBCARRIERS)) begin
      sum = sum - 9'(SUBCARRIERS);
    end
    return sum[7:0];
  endfunction

  // Half of (u_inv + 1) modulo 139, which is (u_inv + 1) * 70 mod 139
  function automatic logic [7:0] half_mod(input logic [7:0] u_inv);
    logic [8:0] sum;
    sum = {1'b0, u_inv} + 9'd1;
    if (sum[0]) begin
      sum = sum + 9'(SUBCARRIERS);
    end
    sum = sum >> 1;
    if (sum >= 9'(SUBCARRIERS)) begin
      sum = sum - 9'(SUBCARRIERS);
    end
    return sum[7:0];
  endfunction

  // ===========================================================================
  // Stall region and gated clock
  // ===========================================================================

  logic stall_q;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end
    else begin
      stall_q <= stall;
    end
  end

  assign run = ~stall_q | rst;

  prach_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ===========================================================================
  // Root setup
  // ===========================================================================

  logic       load_q;
  logic       setup_q;
  logic [7:0] root_q;
  logic [1:0] pass_q;
  logic [7:0] u_inv_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      load_q <= 1'b0;
      setup_q <= 1'b0;
    end
    else begin
      load_q <= load_start;
      setup_q <= load_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_start) begin
      root_q <= root;
      pass_q <= pass;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_q) begin
      u_inv_q <= U_INV_TABLE[root_q];
    end
  end

  // ===========================================================================
  // Phase recurrence
  // ===========================================================================

  // The phase p advances by step s, and s advances by u_inv, so that every
  // update is a single modular addition of two residues.
  logic       generate_q;
  logic [7:0] sample_q;
  logic [7:0] phase_q;
  logic [7:0] step_q;
  logic       recurrence_clk;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      generate_q <= 1'b0;
    end
    else if (setup_q) begin
      generate_q <= 1'b1;
    end
    else if (generate_q && sample_q == LAST_SAMPLE) begin
      generate_q <= 1'b0;
    end
  end

  prach_clock_gate u_recurrence_gate (
    .clk         (gated_clk),
    .enable      (setup_q | generate_q),
    .test_enable (scan_en),
    .gated_clk   (recurrence_clk)
  );

  always_ff @(posedge recurrence_clk) begin
    if (setup_q) begin
      sample_q <= '0;
      phase_q <= '0;
      step_q <= half_mod(u_inv_q);
    end
    else begin
      sample_q <= sample_q + 8'd1;
      phase_q <= add_mod(phase_q, step_q);
      step_q <= add_mod(step_q, u_inv_q);
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic output_clk;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ref_valid <= 1'b0;
      ref_desc.first <= 1'b0;
      ref_desc.last <= 1'b0;
    end
    else begin
      ref_valid <= generate_q;
      ref_desc.first <= generate_q && sample_q == '0;
      ref_desc.last <= generate_q && sample_q == LAST_SAMPLE;
    end
  end

  prach_clock_gate u_output_gate (
    .clk         (gated_clk),
    .enable      (generate_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ref_i <= COS_TABLE[phase_q];
    ref_q <= -SIN_TABLE[phase_q];
    ref_desc.root <= root_q;
    ref_desc.pass <= pass_q;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge gated_clk) disable iff (rst)
    load_start |-> !load_q && !setup_q && !generate_q);

  assert property (@(posedge gated_clk) disable iff (rst)
    load_start |-> root >= 8'd1 && root <= LAST_SAMPLE);

endmodule
