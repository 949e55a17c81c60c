// =============================================================================
// prach_peak_fit.sv : peak offset division and timing advance
// =============================================================================

module prach_peak_fit
  import prach_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 accept,
  input  logic [BIN_WIDTH-1:0] peak_power,
  input  logic [BIN_WIDTH-1:0] peak_left,
  input  logic [BIN_WIDTH-1:0] peak_right,
  input  logic [7:0]           peak_bin,
  input  logic [6:0]           peak_shift,
  input  logic [7:0]           peak_lag,
  input  logic [7:0]           root,
  input  logic [3:0]           tag,

  output logic                 busy,
  output logic                 pending,
  output logic                 result_valid,
  output logic [63:0]          result_data
);

  localparam int REMAINDER_WIDTH = BIN_WIDTH + 3;
  localparam int DIVISOR_WIDTH   = BIN_WIDTH + 5;

  // ===========================================================================
  // Candidate
  // ===========================================================================

  logic [BIN_WIDTH-1:0] power;
  logic [BIN_WIDTH-1:0] left;
  logic [BIN_WIDTH-1:0] right;
  logic [7:0]           bin;
  logic [6:0]           shift;
  logic [7:0]           lag;
  logic                 candidate_clk;

  prach_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    power <= peak_power;
    left <= peak_left;
    right <= peak_right;
    bin <= peak_bin;
    shift <= peak_shift;
    lag <= peak_lag;
  end

  // ===========================================================================
  // Division control
  // ===========================================================================

  // Step 1 forms the operands, steps 2 to 5 give one quotient bit each
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end
    else if (accept) begin
      step <= 3'd1;
    end
    else if (step == 3'd5) begin
      step <= '0;
    end
    else if (step != '0) begin
      step <= step + 3'd1;
    end
  end

  assign busy = step != '0;

  // ===========================================================================
  // Operands
  // ===========================================================================

  // At a local maximum the denominator y[b-1] - 2 y[b] + y[b+1] is never
  // positive, so its magnitude is 2 y[b] - y[b-1] - y[b+1] and the quotient
  // magnitude is at most 8.
  logic [BIN_WIDTH-1:0]       difference;
  logic [BIN_WIDTH+1:0]     curvature;
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [DIVISOR_WIDTH-1:0]   divisor;
  logic                       negative;
  logic                       flat;
  logic [2:0]                 quotient;
  logic [DIVISOR_WIDTH-1:0]   trial;
  logic                       fits;
  logic                       divide_clk;

  assign difference = left >= right ? left - right : right - left;
  assign curvature = {1'b0, power, 1'b0} - {2'b0, left} - {2'b0, right};
  assign trial = DIVISOR_WIDTH'(remainder) - divisor;
  assign fits = ~trial[DIVISOR_WIDTH-1];

  always_ff @(posedge clk) begin
    if (step == 3'd1) begin
      remainder <= {difference, 3'b000};
      negative <= left > right;
      flat <= curvature == '0;
    end
    else if (step != '0 && fits) begin
      remainder <= trial[REMAINDER_WIDTH-1:0];
    end
  end

  prach_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (step == 3'd1) begin
      divisor <= {curvature, 3'b000};
      quotient <= '0;
    end
    else begin
      divisor <= divisor >> 1;
      quotient <= {quotient[1:0], fits};
    end
  end

  // ===========================================================================
  // Timing advance
  // ===========================================================================

  logic               position_valid;
  logic signed [12:0] position;
  logic               scaled_valid;
  logic signed [20:0] scaled;
  logic signed [12:0] advance;
  logic [3:0]         offset;
  logic               result_clk;

  // The last quotient bit is taken straight from the final step
  assign offset = flat ? 4'd0 : {quotient, fits};

  always_ff @(posedge clk) begin
    if (rst) begin
      position_valid <= 1'b0;
      scaled_valid <= 1'b0;
      result_valid <= 1'b0;
    end
    else begin
      position_valid <= step == 3'd5;
      scaled_valid <= position_valid;
      result_valid <= scaled_valid;
    end
  end

  // Sixteenths of a bin
  always_ff @(posedge clk) begin
    if (step == 3'd5) begin
      if (negative) begin
        position <= $signed({1'b0, bin, 4'b0000}) - $signed({9'b0, offset});
      end
      else begin
        position <= $signed({1'b0, bin, 4'b0000}) + $signed({9'b0, offset});
      end
    end
  end

  prach_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (position_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // The next candidate is accepted at the end of this stage, so the lag,
  // power and shift are taken here. Subtracting 4096 lag before the shift
  // gives floor(139 position / 256) - 16 lag.
  always_ff @(posedge result_clk) begin
    scaled <= 21'(position) * 21'sd139 - $signed({1'b0, lag, 12'b0});
    result_data[31:0] <= power;
    result_data[50:44] <= shift;
    result_data[58:51] <= root;
    result_data[62:59] <= tag;
    result_data[63] <= 1'b0;
  end

  assign advance = 13'(scaled >>> 8);

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      result_data[43:32] <= advance < 0 ? 12'd0 : advance[11:0];
    end
  end

  assign pending = busy | position_valid | scaled_valid | result_valid;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge clk) disable iff (rst)
    accept |-> !busy);

  assert property (@(posedge clk) disable iff (rst)
    step == 3'd5 |-> offset <= 4'd8);

endmodule
