// =============================================================================
// prach_lane.sv : correlation lane, product and 256-point inverse transform
// =============================================================================

module prach_lane
  import prach_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          stall,
  input  logic                          scan_en,
  output logic                          run,

  input  logic [4:0]                    cfg_shift,

  input  logic                          ref_valid,
  input  logic [REF_WIDTH-1:0]          ref_i,
  input  logic [REF_WIDTH-1:0]          ref_q,
  input  root_desc_t                    ref_desc,

  input  logic                          acc_valid,
  input  logic [ANTENNAS*ACC_FIELD-1:0] acc_data,

  output logic                          out_valid,
  output logic [6:0]                    out_index,
  output logic [POWER_WIDTH-1:0]        out_power_low,
  output logic [POWER_WIDTH-1:0]        out_power_high,
  output root_desc_t                    out_desc,
  output logic                          done,
  output logic                          busy
);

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
  // Product
  // ===========================================================================

  logic                      input_valid;
  logic                      input_first;
  logic [7:0]                input_root;
  logic [1:0]                input_pass;
  logic                      product_valid;
  logic                      product_first;
  logic                      product_last;
  logic [2*SAMPLE_WIDTH-1:0] product_data;

  prach_lane_product #(
    .LANE (LANE)
  ) u_product (
    .clk           (gated_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg_shift     (cfg_shift),
    .ref_valid     (ref_valid),
    .ref_i         (ref_i),
    .ref_q         (ref_q),
    .ref_desc      (ref_desc),
    .acc_valid     (acc_valid),
    .acc_data      (acc_data),
    .input_valid   (input_valid),
    .input_first   (input_first),
    .input_root    (input_root),
    .input_pass    (input_pass),
    .product_valid (product_valid),
    .product_first (product_first),
    .product_last  (product_last),
    .product_data  (product_data)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic [1:0] read_enable;
  logic [6:0] read_address;
  logic       word_select;
  logic [6:0] twiddle_index;
  logic [2:0] butterfly_valid;
  logic [2:0] butterfly_last_stage;
  logic [2:0] butterfly_clk;
  logic [1:0] power_clk;
  logic       write_valid;
  logic       write_buffer;
  logic [5:0] write_word;
  logic       load_done;

  prach_lane_sequencer u_sequencer (
    .clk                  (gated_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .input_valid          (input_valid),
    .input_first          (input_first),
    .input_root           (input_root),
    .input_pass           (input_pass),
    .load_done            (load_done),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .word_select          (word_select),
    .twiddle_index        (twiddle_index),
    .butterfly_valid      (butterfly_valid),
    .butterfly_last_stage (butterfly_last_stage),
    .butterfly_clk        (butterfly_clk),
    .power_clk            (power_clk),
    .write_valid          (write_valid),
    .write_buffer         (write_buffer),
    .write_word           (write_word),
    .out_valid            (out_valid),
    .out_index            (out_index),
    .out_desc             (out_desc),
    .done                 (done),
    .busy                 (busy)
  );

  // ===========================================================================
  // Working store
  // ===========================================================================

  logic [1:0]                write_enable;
  logic [6:0]                write_address [2];
  logic [4*SAMPLE_WIDTH-1:0] write_data [2];
  logic [4*SAMPLE_WIDTH-1:0] write_mask [2];
  logic [4*SAMPLE_WIDTH-1:0] read_data [2];
  logic [1:0]                store_read;
  logic [1:0]                store_write;

  // Both ports stay off in reset
  assign store_read  = read_enable & {2{~rst}};
  assign store_write = write_enable & {2{~rst}};

  prach_regfile_128x64 u_store_0 (
    .clk           (gated_clk),
    .scan_en       (scan_en),
    .read_enable   (store_read[0]),
    .read_address  (read_address),
    .read_data     (read_data[0]),
    .write_enable  (store_write[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  prach_regfile_128x64 u_store_1 (
    .clk           (gated_clk),
    .scan_en       (scan_en),
    .read_enable   (store_read[1]),
    .read_address  (read_address),
    .read_data     (read_data[1]),
    .write_enable  (store_write[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  // ===========================================================================
  // Butterflies
  // ===========================================================================

  // Butterfly 0 takes word j and butterfly 1 takes word j + 64
  logic [4*SAMPLE_WIDTH-1:0]       word_low;
  logic [4*SAMPLE_WIDTH-1:0]       word_high;
  logic signed [TWIDDLE_WIDTH-1:0] cos_low;
  logic signed [TWIDDLE_WIDTH-1:0] sin_low;
  logic signed [TWIDDLE_WIDTH-1:0] cos_high;
  logic signed [TWIDDLE_WIDTH-1:0] sin_high;
  logic [2*SAMPLE_WIDTH-1:0]       sum_low;
  logic [2*SAMPLE_WIDTH-1:0]       difference_low;
  logic [2*SAMPLE_WIDTH-1:0]       sum_high;
  logic [2*SAMPLE_WIDTH-1:0]       difference_high;

  assign word_low  = word_select ? read_data[1] : read_data[0];
  assign word_high = word_select ? read_data[0] : read_data[1];

  // The upper butterfly carries data in stages 0 to 6 only
  logic [2:0] upper_valid;
  logic [2:0] upper_clk;

  assign upper_valid = butterfly_valid & ~butterfly_last_stage;

  for (genvar s = 0; s < 3; s++) begin : gen_upper_gate
    prach_clock_gate u_stage_gate (
      .clk         (gated_clk),
      .enable      (upper_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (upper_clk[s])
    );
  end

  prach_lane_twiddle u_twiddle_low (
    .clk         (butterfly_clk[0]),
    .index       (twiddle_index),
    .twiddle_cos (cos_low),
    .twiddle_sin (sin_low)
  );

  // Stages 0 to 6 use n < 64 for word j, and n + 64 for word j + 64
  prach_lane_twiddle u_twiddle_high (
    .clk         (upper_clk[0]),
    .index       ({1'b1, twiddle_index[5:0]}),
    .twiddle_cos (cos_high),
    .twiddle_sin (sin_high)
  );

  prach_lane_butterfly u_butterfly_low (
    .stage_clk   (butterfly_clk),
    .word        (word_low),
    .twiddle_cos (cos_low),
    .twiddle_sin (sin_low),
    .sum         (sum_low),
    .difference  (difference_low)
  );

  prach_lane_butterfly u_butterfly_high (
    .stage_clk   (upper_clk),
    .word        (word_high),
    .twiddle_cos (cos_high),
    .twiddle_sin (sin_high),
    .sum         (sum_high),
    .difference  (difference_high)
  );

  // ===========================================================================
  // Write stage
  // ===========================================================================

  prach_lane_write u_write (
    .clk             (gated_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .product_valid   (product_valid),
    .product_first   (product_first),
    .product_last    (product_last),
    .product_data    (product_data),
    .write_valid     (write_valid),
    .write_buffer    (write_buffer),
    .write_word      (write_word),
    .sum_low         (sum_low),
    .difference_low  (difference_low),
    .sum_high        (sum_high),
    .difference_high (difference_high),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .load_done       (load_done)
  );

  // ===========================================================================
  // Power of the last stage
  // ===========================================================================

  // In the last stage butterfly 0 alone carries data: its sum is bin
  // bitrev7(j) and its difference is that bin + 128.
  prach_lane_power u_power_low (
    .stage_clk   (power_clk),
    .sample      (sum_low),
    .power       (out_power_low)
  );

  prach_lane_power u_power_high (
    .stage_clk   (power_clk),
    .sample      (difference_low),
    .power       (out_power_high)
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Reference and accumulator samples travel together
  assert property (@(posedge clk) disable iff (rst) ref_valid == acc_valid);

  // A memory never reads and writes one word in the same cycle
  for (genvar m = 0; m < 2; m++) begin : g_collision
    assert property (@(posedge clk) disable iff (rst)
      store_read[m] & store_write[m] |-> read_address != write_address[m]);
  end

endmodule
