// =============================================================================
// prach_lane_write.sv : write register stage of the lane memories
// =============================================================================

module prach_lane_write
  import prach_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      product_valid,
  input  logic                      product_first,
  input  logic                      product_last,
  input  logic [2*SAMPLE_WIDTH-1:0] product_data,

  input  logic                      write_valid,
  input  logic                      write_buffer,
  input  logic [5:0]                write_word,
  input  logic [2*SAMPLE_WIDTH-1:0] sum_low,
  input  logic [2*SAMPLE_WIDTH-1:0] difference_low,
  input  logic [2*SAMPLE_WIDTH-1:0] sum_high,
  input  logic [2*SAMPLE_WIDTH-1:0] difference_high,

  output logic [1:0]                write_enable,
  output logic [6:0]                write_address [2],
  output logic [4*SAMPLE_WIDTH-1:0] write_data [2],
  output logic [4*SAMPLE_WIDTH-1:0] write_mask [2],
  output logic                      load_done
);

  localparam logic [7:0] LAST_SAMPLE = 8'(SUBCARRIERS - 1);
  localparam int         HALF        = 2 * SAMPLE_WIDTH;

  // ===========================================================================
  // Load position
  // ===========================================================================

  // Sample k goes to word k mod 128, in the upper half for k >= 128. Samples
  // below 128 clear the upper half, which gives the zero padding, and samples
  // 128 to 138 arrive later and fill the upper halves of words 0 to 10 under
  // the write mask.
  logic [7:0] load_count_q;
  logic [7:0] sample;
  logic [6:0] load_word;
  logic       load_upper;

  assign sample     = product_first ? 8'd0 : load_count_q;
  assign load_word  = sample[6:0];
  assign load_upper = sample[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_count_q <= 8'd0;
    end
    else if (product_valid) begin
      load_count_q <= sample + 8'd1;
    end
  end

  // ===========================================================================
  // Write register
  // ===========================================================================

  // Words 2j and 2j + 1 of a stage sit in different memories, chosen by j[5]
  logic [HALF*2-1:0] even_word;
  logic [HALF*2-1:0] odd_word;
  logic              swap;

  assign even_word = {sum_high, sum_low};
  assign odd_word  = {difference_high, difference_low};
  assign swap      = write_word[5];

  logic [1:0]        enable_q;
  logic [6:1]        address_q;
  logic [1:0]        address_bit_q;
  logic [HALF*2-1:0] data_q [2];
  logic              mask_lower_q;
  logic              load_done_q;
  logic              write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q    <= 2'b00;
      load_done_q <= 1'b0;
    end
    else begin
      load_done_q <= product_valid & product_last;
      if (product_valid) begin
        enable_q <= {load_word[6] ^ load_word[0], ~(load_word[6] ^ load_word[0])};
      end
      else begin
        enable_q <= {2{write_valid}};
      end
    end
  end

  prach_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (product_valid | write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Loading fills buffer 0, which stage 0 reads
  always_ff @(posedge write_clk) begin
    if (product_valid) begin
      address_q     <= {1'b0, load_word[5:1]};
      address_bit_q <= {2{load_word[0]}};
      data_q[0]     <= load_upper ? {product_data, HALF'(0)} : {HALF'(0), product_data};
      data_q[1]     <= load_upper ? {product_data, HALF'(0)} : {HALF'(0), product_data};
      mask_lower_q  <= ~load_upper;
    end
    else begin
      address_q     <= {write_buffer, write_word[4:0]};
      address_bit_q <= {~swap, swap};
      data_q[0]     <= swap ? odd_word : even_word;
      data_q[1]     <= swap ? even_word : odd_word;
      mask_lower_q  <= 1'b1;
    end
  end

  assign write_enable = enable_q;
  assign load_done    = load_done_q;

  for (genvar m = 0; m < 2; m++) begin : g_port
    assign write_address[m] = {address_q, address_bit_q[m]};
    assign write_data[m]    = data_q[m];
    assign write_mask[m]    = {{HALF{1'b1}}, {HALF{mask_lower_q}}};
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // A pass loads exactly 139 samples
  assert property (@(posedge clk) disable iff (rst) product_valid & product_last |-> sample == LAST_SAMPLE);

  // Loading and the transform never overlap
  assert property (@(posedge clk) disable iff (rst) !(product_valid & write_valid));

endmodule
