// =============================================================================
// prach_lane_twiddle.sv : registered twiddle table lookup
// =============================================================================

module prach_lane_twiddle
  import prach_pkg::*;
  import prach_tables_pkg::*;
(
  input  logic                            clk,
  input  logic [6:0]                      index,
  output logic signed [TWIDDLE_WIDTH-1:0] twiddle_cos,
  output logic signed [TWIDDLE_WIDTH-1:0] twiddle_sin
);

  // The sine of the first half period is never negative, so its sign bit is
  // not stored.
  logic [TWIDDLE_WIDTH-2:0] sine_q;

  always_ff @(posedge clk) begin
    twiddle_cos <= TWIDDLE_COS[index];
    sine_q      <= TWIDDLE_SIN[index][TWIDDLE_WIDTH-2:0];
  end

  assign twiddle_sin = {1'b0, sine_q};

endmodule
