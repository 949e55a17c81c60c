// =============================================================================
// prach_lane_product.sv : lane input register and reference product
// =============================================================================

module prach_lane_product
  import prach_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [4:0]                    cfg_shift,
  input  logic                          ref_valid,
  input  logic [REF_WIDTH-1:0]          ref_i,
  input  logic [REF_WIDTH-1:0]          ref_q,
  input  root_desc_t                    ref_desc,
  input  logic                          acc_valid,
  input  logic [ANTENNAS*ACC_FIELD-1:0] acc_data,

  output logic                          input_valid,
  output logic                          input_first,
  output logic [7:0]                    input_root,
  output logic [1:0]                    input_pass,

  output logic                          product_valid,
  output logic                          product_first,
  output logic                          product_last,
  output logic [2*SAMPLE_WIDTH-1:0]     product_data
);

  localparam int WIDE = ACC_WIDTH + REF_WIDTH + 1;

  // Antenna fields of this lane
  function automatic logic [PASSES*ACC_FIELD-1:0] lane_fields(input logic [ANTENNAS*ACC_FIELD-1:0] data);
    logic [PASSES*ACC_FIELD-1:0] fields;
    for (int p = 0; p < PASSES; p++) begin
      if (LANE * PASSES + p < ANTENNAS) begin
        fields[p*ACC_FIELD +: ACC_FIELD] = data[(LANE*PASSES+p)*ACC_FIELD +: ACC_FIELD];
      end
      else begin
        fields[p*ACC_FIELD +: ACC_FIELD] = '0;
      end
    end
    return fields;
  endfunction

  function automatic logic [ACC_FIELD-1:0] select_antenna(input logic [PASSES*ACC_FIELD-1:0] fields, input logic [1:0] pass);
    logic [ACC_FIELD-1:0] selected;
    selected = '0;
    for (int p = 0; p < PASSES; p++) begin
      if (pass == 2'(p)) begin
        selected = fields[p*ACC_FIELD +: ACC_FIELD];
      end
    end
    return selected;
  endfunction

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
  // Input register
  // ===========================================================================

  // These registers take no reset. The broadcast path from the generator must
  // reach them through wire alone, and the generator's own reset clears
  // ref_valid here one cycle later.
  logic                               ref_valid_q;
  logic                               acc_valid_q;
  logic signed [REF_WIDTH-1:0]        ref_i_q;
  logic signed [REF_WIDTH-1:0]        ref_q_q;
  root_desc_t                         desc_q;
  logic        [PASSES*ACC_FIELD-1:0] acc_q;
  logic                               input_clk;

  always_ff @(posedge clk) begin
    ref_valid_q <= ref_valid;
    acc_valid_q <= acc_valid;
  end

  // Loaded only with new data. The gate takes acc_valid, which always
  // equals ref_valid, so that the broadcast net drives no clock gate.
  prach_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    ref_i_q <= ref_i;
    ref_q_q <= ref_q;
    desc_q  <= ref_desc;
    acc_q   <= lane_fields(acc_data);
  end

  assign input_valid = ref_valid_q & acc_valid_q;
  assign input_first = desc_q.first;
  assign input_root  = desc_q.root;
  assign input_pass  = desc_q.pass;

  // ===========================================================================
  // Rounding constant
  // ===========================================================================

  logic [4:0]  shift_q;
  logic [30:0] round_q;
  logic        partial_clk;

  always_ff @(posedge clk) begin
    shift_q <= cfg_shift;
  end

  // Clock of the partial product stage
  prach_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  // Read only by the sum stage
  always_ff @(posedge partial_clk) begin
    round_q <= (shift_q == 5'd0) ? '0 : (31'(1) << (shift_q - 5'd1));
  end

  // ===========================================================================
  // Partial products
  // ===========================================================================

  // The accumulator is split into a 12-bit signed upper part and a 12-bit
  // unsigned lower part. Each product is then 12 by 12 bits and is registered
  // alone, and the next stage adds them up.
  logic        [ACC_FIELD-1:0]    antenna;
  logic signed [ACC_WIDTH/2-1:0]  a_i_high;
  logic signed [ACC_WIDTH/2:0]    a_i_low;
  logic signed [ACC_WIDTH/2-1:0]  a_q_high;
  logic signed [ACC_WIDTH/2:0]    a_q_low;

  assign antenna  = select_antenna(acc_q, desc_q.pass);
  assign a_i_high = antenna[ACC_WIDTH-1:ACC_WIDTH/2];
  assign a_i_low  = {1'b0, antenna[ACC_WIDTH/2-1:0]};
  assign a_q_high = antenna[ACC_FIELD-1:ACC_WIDTH+ACC_WIDTH/2];
  assign a_q_low  = {1'b0, antenna[ACC_WIDTH+ACC_WIDTH/2-1:ACC_WIDTH]};

  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] i_low_by_i;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] q_low_by_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] i_low_by_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] q_low_by_i;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] i_high_by_i;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] q_high_by_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] i_high_by_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] q_high_by_i;

  assign i_low_by_i  = a_i_low * ref_i_q;
  assign q_low_by_q  = a_q_low * ref_q_q;
  assign i_low_by_q  = a_i_low * ref_q_q;
  assign q_low_by_i  = a_q_low * ref_i_q;
  assign i_high_by_i = a_i_high * ref_i_q;
  assign q_high_by_q = a_q_high * ref_q_q;
  assign i_high_by_q = a_i_high * ref_q_q;
  assign q_high_by_i = a_q_high * ref_i_q;

  logic                                    partial_valid_q;
  logic                                    partial_first_q;
  logic                                    partial_last_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] i_low_by_i_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] q_low_by_q_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] i_low_by_q_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] q_low_by_i_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] i_high_by_i_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] q_high_by_q_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] i_high_by_q_q;
  logic signed [ACC_WIDTH/2+REF_WIDTH-1:0] q_high_by_i_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid_q <= 1'b0;
    end
    else begin
      partial_valid_q <= input_valid;
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_first_q <= desc_q.first;
    partial_last_q  <= desc_q.last;
    i_low_by_i_q    <= i_low_by_i;
    q_low_by_q_q    <= q_low_by_q;
    i_low_by_q_q    <= i_low_by_q;
    q_low_by_i_q    <= q_low_by_i;
    i_high_by_i_q   <= i_high_by_i;
    q_high_by_q_q   <= q_high_by_q;
    i_high_by_q_q   <= i_high_by_q;
    q_high_by_i_q   <= q_high_by_i;
  end

  // ===========================================================================
  // Final sum with rounding
  // ===========================================================================

  logic signed [WIDE-1:0] real_high;
  logic signed [WIDE-1:0] imag_high;

  assign real_high = (WIDE'(i_high_by_i_q) - WIDE'(q_high_by_q_q)) <<< (ACC_WIDTH / 2);
  assign imag_high = (WIDE'(i_high_by_q_q) + WIDE'(q_high_by_i_q)) <<< (ACC_WIDTH / 2);

  logic                   sum_valid_q;
  logic                   sum_first_q;
  logic                   sum_last_q;
  logic signed [WIDE-1:0] real_sum_q;
  logic signed [WIDE-1:0] imag_sum_q;
  logic                   sum_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
    end
    else begin
      sum_valid_q <= partial_valid_q;
    end
  end

  prach_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (partial_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_first_q <= partial_first_q;
    sum_last_q  <= partial_last_q;
    real_sum_q  <= real_high + WIDE'(i_low_by_i_q) - WIDE'(q_low_by_q_q) + WIDE'(round_q);
    imag_sum_q  <= imag_high + WIDE'(i_low_by_q_q) + WIDE'(q_low_by_i_q) + WIDE'(round_q);
  end

  // ===========================================================================
  // Shift and saturate
  // ===========================================================================

  logic                          result_valid_q;
  logic                          result_first_q;
  logic                          result_last_q;
  logic signed [SAMPLE_WIDTH-1:0] result_i_q;
  logic signed [SAMPLE_WIDTH-1:0] result_q_q;
  logic                          result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
    end
    else begin
      result_valid_q <= sum_valid_q;
    end
  end

  prach_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_first_q <= sum_first_q;
    result_last_q  <= sum_last_q;
    result_i_q     <= saturate(real_sum_q >>> shift_q);
    result_q_q     <= saturate(imag_sum_q >>> shift_q);
  end

  assign product_valid = result_valid_q;
  assign product_first = result_first_q;
  assign product_last  = result_last_q;
  assign product_data  = {result_q_q, result_i_q};

endmodule
