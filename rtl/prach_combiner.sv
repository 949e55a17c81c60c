// =============================================================================
// prach_combiner.sv : power-delay profile accumulation over lanes and passes
// =============================================================================

module prach_combiner
  import prach_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 stall,
  input  logic                                 scan_en,
  output logic                                 run,

  input  logic                                 in_valid,
  input  logic [6:0]                           in_index,
  input  root_desc_t                           in_desc,
  input  logic [LANES-1:0][POWER_WIDTH-1:0]    in_power_low,
  input  logic [LANES-1:0][POWER_WIDTH-1:0]    in_power_high,

  output logic                                 pdp_ready,
  output logic [7:0]                           pdp_root,
  output logic [SUM_WIDTH-1:0]                 pdp_sum,

  input  logic                                 peak_read,
  input  logic [6:0]                           peak_address,
  output logic [2*BIN_WIDTH-1:0]               peak_data
);

  localparam int LANE_SUM_WIDTH = POWER_WIDTH + $clog2(LANES);
  localparam int PAIR_WIDTH     = BIN_WIDTH + 1;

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
  // Input register
  // ===========================================================================

  // The lanes sit in the two halves of the outline, so their outputs are
  // registered here before the adders and the SRAM address pins.
  logic                              input_valid;
  logic [6:0]                        input_index;
  root_desc_t                        input_desc;
  logic [LANES-1:0][POWER_WIDTH-1:0] input_low;
  logic [LANES-1:0][POWER_WIDTH-1:0] input_high;
  logic                              input_clk;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= in_valid;
    end
  end

  prach_clock_gate u_input_gate (
    .clk         (gated_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_index <= in_index;
    input_desc <= in_desc;
    input_low <= in_power_low;
    input_high <= in_power_high;
  end

  // ===========================================================================
  // Lane sums and PDP read
  // ===========================================================================

  logic [LANE_SUM_WIDTH-1:0] lane_low;
  logic [LANE_SUM_WIDTH-1:0] lane_high;

  always_comb begin
    lane_low = '0;
    lane_high = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_low = lane_low + LANE_SUM_WIDTH'(input_low[lane]);
      lane_high = lane_high + LANE_SUM_WIDTH'(input_high[lane]);
    end
  end

  logic                           sum_valid [1:2];
  logic [1:2][6:0]                sum_index;
  root_desc_t [1:2]               sum_desc;
  logic [1:2][LANE_SUM_WIDTH-1:0] sum_low;
  logic [1:2][LANE_SUM_WIDTH-1:0] sum_high;
  logic [1:2]                     sum_clk;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sum_valid[1] <= 1'b0;
      sum_valid[2] <= 1'b0;
    end
    else begin
      sum_valid[1] <= input_valid;
      sum_valid[2] <= sum_valid[1];
    end
  end

  // Delay the lane sums to meet the read data
  prach_clock_gate u_sum_gate_1 (
    .clk         (gated_clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk[1])
  );

  prach_clock_gate u_sum_gate_2 (
    .clk         (gated_clk),
    .enable      (sum_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk[2])
  );

  always_ff @(posedge sum_clk[1]) begin
    sum_index[1] <= input_index;
    sum_desc[1] <= input_desc;
    sum_low[1] <= lane_low;
    sum_high[1] <= lane_high;
  end

  always_ff @(posedge sum_clk[2]) begin
    sum_index[2] <= sum_index[1];
    sum_desc[2] <= sum_desc[1];
    sum_low[2] <= sum_low[1];
    sum_high[2] <= sum_high[1];
  end

  // ===========================================================================
  // PDP memory
  // ===========================================================================

  logic                   sram_allowed;
  logic                   accumulate_read;
  logic                   read_enable;
  logic [6:0]             read_address;
  logic [2*BIN_WIDTH-1:0] read_data;
  logic                   write_enable;
  logic                   write_valid;
  logic [6:0]             write_address;
  logic [2*BIN_WIDTH-1:0] write_data;

  // Enables are forced off in reset and while stalled
  assign sram_allowed = ~rst & ~stall_q;
  assign accumulate_read = input_valid & (input_desc.pass != 2'd0);
  assign read_enable = sram_allowed & (accumulate_read | peak_read);
  assign read_address = peak_read ? peak_address : input_index;
  assign write_enable = sram_allowed & write_valid;

  prach_regfile_128x64 u_pdp (
    .clk           (gated_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ('1)
  );

  assign peak_data = read_data;

  // ===========================================================================
  // Bin update
  // ===========================================================================

  logic [BIN_WIDTH-1:0] old_low;
  logic [BIN_WIDTH-1:0] old_high;
  logic                 write_first;
  logic                 write_last;
  logic                 write_final;
  logic [7:0]           write_root;
  logic                 update_clk;

  // Pass 0 writes the lane sum without reading
  assign old_low = sum_desc[2].pass != 2'd0 ? read_data[BIN_WIDTH-1:0] : '0;
  assign old_high = sum_desc[2].pass != 2'd0 ? read_data[2*BIN_WIDTH-1:BIN_WIDTH] : '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= sum_valid[2];
    end
  end

  prach_clock_gate u_update_gate (
    .clk         (gated_clk),
    .enable      (sum_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    write_address <= sum_index[2];
    write_data[BIN_WIDTH-1:0] <= old_low + BIN_WIDTH'(sum_low[2]);
    write_data[2*BIN_WIDTH-1:BIN_WIDTH] <= old_high + BIN_WIDTH'(sum_high[2]);
    write_first <= sum_desc[2].first;
    write_last <= sum_desc[2].last;
    write_final <= sum_desc[2].pass == 2'(PASSES - 1);
    write_root <= sum_desc[2].root;
  end

  // ===========================================================================
  // Sum over the last pass
  // ===========================================================================

  logic                  pair_valid;
  logic [PAIR_WIDTH-1:0] pair;
  logic                  pair_first;
  logic                  pair_last;
  logic [7:0]            pair_root;
  logic [SUM_WIDTH-1:0]  total;
  logic [SUM_WIDTH-1:0]  next_total;
  logic                  pair_clk;
  logic                  total_clk;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end
    else begin
      pair_valid <= write_valid & write_final;
    end
  end

  prach_clock_gate u_pair_gate (
    .clk         (gated_clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= PAIR_WIDTH'(write_data[BIN_WIDTH-1:0]) + PAIR_WIDTH'(write_data[2*BIN_WIDTH-1:BIN_WIDTH]);
    pair_first <= write_first;
    pair_last <= write_last;
    pair_root <= write_root;
  end

  assign next_total = (pair_first ? '0 : total) + SUM_WIDTH'(pair);

  prach_clock_gate u_total_gate (
    .clk         (gated_clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= next_total;
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  logic result_clk;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pdp_ready <= 1'b0;
    end
    else begin
      pdp_ready <= pair_valid & pair_last;
    end
  end

  prach_clock_gate u_result_gate (
    .clk         (gated_clk),
    .enable      (pair_valid & pair_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    pdp_sum <= next_total;
    pdp_root <= pair_root;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge gated_clk) disable iff (rst)
    read_enable && write_enable |-> read_address != write_address);

  assert property (@(posedge gated_clk) disable iff (rst)
    !(accumulate_read && peak_read));

endmodule
