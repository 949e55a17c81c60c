// =============================================================================
// prach_lane_butterfly.sv : radix-2 butterfly with twiddle product
// =============================================================================

module prach_lane_butterfly
  import prach_pkg::*;
(
  input  logic [2:0]                       stage_clk,

  input  logic [4*SAMPLE_WIDTH-1:0]        word,
  input  logic signed [TWIDDLE_WIDTH-1:0]  twiddle_cos,
  input  logic signed [TWIDDLE_WIDTH-1:0]  twiddle_sin,

  output logic [2*SAMPLE_WIDTH-1:0]        sum,
  output logic [2*SAMPLE_WIDTH-1:0]        difference
);

  localparam int DIFF_WIDTH = SAMPLE_WIDTH + 1;
  localparam int SPLIT      = TWIDDLE_WIDTH / 2;
  localparam int LOW_WIDTH  = DIFF_WIDTH + SPLIT;
  localparam int HIGH_WIDTH = DIFF_WIDTH + SPLIT - 1;
  localparam int WIDE       = 2 * SAMPLE_WIDTH + 1;
  localparam int FRACTION   = TWIDDLE_WIDTH;

  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate(input logic signed [WIDE-1:0] value);
    logic signed [WIDE-1:0] high;
    logic signed [WIDE-1:0] low;
    high = WIDE'((1 << (SAMPLE_WIDTH - 1)) - 1);
    low  = -WIDE'(1 << (SAMPLE_WIDTH - 1));
    if (value > high) begin
      return SAMPLE_WIDTH'(high);
    end
    if (value < low) begin
      return SAMPLE_WIDTH'(low);
    end
    return value[SAMPLE_WIDTH-1:0];
  endfunction

  // ===========================================================================
  // Sum and difference
  // ===========================================================================

  logic signed [SAMPLE_WIDTH-1:0] a_i;
  logic signed [SAMPLE_WIDTH-1:0] a_q;
  logic signed [SAMPLE_WIDTH-1:0] b_i;
  logic signed [SAMPLE_WIDTH-1:0] b_q;
  logic signed [DIFF_WIDTH-1:0]   total_i;
  logic signed [DIFF_WIDTH-1:0]   total_q;

  assign a_i     = word[SAMPLE_WIDTH-1:0];
  assign a_q     = word[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
  assign b_i     = word[3*SAMPLE_WIDTH-1:2*SAMPLE_WIDTH];
  assign b_q     = word[4*SAMPLE_WIDTH-1:3*SAMPLE_WIDTH];
  assign total_i = DIFF_WIDTH'(a_i) + DIFF_WIDTH'(b_i) + DIFF_WIDTH'(1);
  assign total_q = DIFF_WIDTH'(a_q) + DIFF_WIDTH'(b_q) + DIFF_WIDTH'(1);

  // The halved sum always fits 16 bits, so it needs no saturation
  logic [2*SAMPLE_WIDTH-1:0]    half_q;
  logic signed [DIFF_WIDTH-1:0] d_i_q;
  logic signed [DIFF_WIDTH-1:0] d_q_q;

  always_ff @(posedge stage_clk[0]) begin
    half_q <= {total_q[DIFF_WIDTH-1:1], total_i[DIFF_WIDTH-1:1]};
    d_i_q  <= DIFF_WIDTH'(a_i) - DIFF_WIDTH'(b_i);
    d_q_q  <= DIFF_WIDTH'(a_q) - DIFF_WIDTH'(b_q);
  end

  // ===========================================================================
  // Twiddle partial products
  // ===========================================================================

  // The twiddle is split into a 7-bit signed upper part and a 7-bit unsigned
  // lower part. Each product is registered alone, and the next stage adds the
  // four of each output.
  logic signed [SPLIT-1:0] cos_high;
  logic signed [SPLIT:0]   cos_low;
  logic signed [SPLIT-1:0] sin_high;
  logic signed [SPLIT:0]   sin_low;

  assign cos_high = twiddle_cos[TWIDDLE_WIDTH-1:SPLIT];
  assign cos_low  = {1'b0, twiddle_cos[SPLIT-1:0]};
  assign sin_high = twiddle_sin[TWIDDLE_WIDTH-1:SPLIT];
  assign sin_low  = {1'b0, twiddle_sin[SPLIT-1:0]};

  logic signed [LOW_WIDTH-1:0]  i_by_cos_low;
  logic signed [LOW_WIDTH-1:0]  q_by_sin_low;
  logic signed [LOW_WIDTH-1:0]  i_by_sin_low;
  logic signed [LOW_WIDTH-1:0]  q_by_cos_low;
  logic signed [HIGH_WIDTH-1:0] i_by_cos_high;
  logic signed [HIGH_WIDTH-1:0] q_by_sin_high;
  logic signed [HIGH_WIDTH-1:0] i_by_sin_high;
  logic signed [HIGH_WIDTH-1:0] q_by_cos_high;

  assign i_by_cos_low  = d_i_q * cos_low;
  assign q_by_sin_low  = d_q_q * sin_low;
  assign i_by_sin_low  = d_i_q * sin_low;
  assign q_by_cos_low  = d_q_q * cos_low;
  assign i_by_cos_high = d_i_q * cos_high;
  assign q_by_sin_high = d_q_q * sin_high;
  assign i_by_sin_high = d_i_q * sin_high;
  assign q_by_cos_high = d_q_q * cos_high;

  logic [2*SAMPLE_WIDTH-1:0]    half_delay_q;
  logic signed [LOW_WIDTH-1:0]  i_by_cos_low_q;
  logic signed [LOW_WIDTH-1:0]  q_by_sin_low_q;
  logic signed [LOW_WIDTH-1:0]  i_by_sin_low_q;
  logic signed [LOW_WIDTH-1:0]  q_by_cos_low_q;
  logic signed [HIGH_WIDTH-1:0] i_by_cos_high_q;
  logic signed [HIGH_WIDTH-1:0] q_by_sin_high_q;
  logic signed [HIGH_WIDTH-1:0] i_by_sin_high_q;
  logic signed [HIGH_WIDTH-1:0] q_by_cos_high_q;

  always_ff @(posedge stage_clk[1]) begin
    half_delay_q    <= half_q;
    i_by_cos_low_q  <= i_by_cos_low;
    q_by_sin_low_q  <= q_by_sin_low;
    i_by_sin_low_q  <= i_by_sin_low;
    q_by_cos_low_q  <= q_by_cos_low;
    i_by_cos_high_q <= i_by_cos_high;
    q_by_sin_high_q <= q_by_sin_high;
    i_by_sin_high_q <= i_by_sin_high;
    q_by_cos_high_q <= q_by_cos_high;
  end

  // ===========================================================================
  // Final sum, rounding and saturation
  // ===========================================================================

  logic signed [WIDE-1:0] real_sum;
  logic signed [WIDE-1:0] imag_sum;

  assign real_sum = ((WIDE'(i_by_cos_high_q) - WIDE'(q_by_sin_high_q)) <<< SPLIT)
                  + WIDE'(i_by_cos_low_q) - WIDE'(q_by_sin_low_q) + WIDE'(1 << (FRACTION - 1));
  assign imag_sum = ((WIDE'(i_by_sin_high_q) + WIDE'(q_by_cos_high_q)) <<< SPLIT)
                  + WIDE'(i_by_sin_low_q) + WIDE'(q_by_cos_low_q) + WIDE'(1 << (FRACTION - 1));

  logic [2*SAMPLE_WIDTH-1:0]      sum_q;
  logic signed [SAMPLE_WIDTH-1:0] difference_i_q;
  logic signed [SAMPLE_WIDTH-1:0] difference_q_q;

  always_ff @(posedge stage_clk[2]) begin
    sum_q          <= half_delay_q;
    difference_i_q <= saturate(real_sum >>> FRACTION);
    difference_q_q <= saturate(imag_sum >>> FRACTION);
  end

  assign sum        = sum_q;
  assign difference = {difference_q_q, difference_i_q};

endmodule
