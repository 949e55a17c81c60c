// =============================================================================
// prach_lane_power.sv : squared magnitude of one sample
// =============================================================================

module prach_lane_power
  import prach_pkg::*;
(
  input  logic [1:0]                stage_clk,
  input  logic [2*SAMPLE_WIDTH-1:0] sample,
  output logic [POWER_WIDTH-1:0]    power
);

  logic signed [SAMPLE_WIDTH-1:0]   sample_i;
  logic signed [SAMPLE_WIDTH-1:0]   sample_q;
  logic signed [2*SAMPLE_WIDTH-1:0] square_i;
  logic signed [2*SAMPLE_WIDTH-1:0] square_q;

  assign sample_i = sample[SAMPLE_WIDTH-1:0];
  assign sample_q = sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
  assign square_i = sample_i * sample_i;
  assign square_q = sample_q * sample_q;

  // The two low bits of a square are 00 or 01, so they never carry into bit 2
  // of the sum and are dropped before it.
  logic [2*SAMPLE_WIDTH-4:0] square_i_q;
  logic [2*SAMPLE_WIDTH-4:0] square_q_q;

  always_ff @(posedge stage_clk[0]) begin
    square_i_q <= square_i[2*SAMPLE_WIDTH-2:2];
    square_q_q <= square_q[2*SAMPLE_WIDTH-2:2];
  end

  always_ff @(posedge stage_clk[1]) begin
    power <= {1'b0, square_i_q} + {1'b0, square_q_q};
  end

endmodule
