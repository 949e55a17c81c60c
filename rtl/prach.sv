// =============================================================================
// prach.sv : PRACH preamble correlator and peak search
// =============================================================================

module prach
  import prach_pkg::*;
(
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic [127:0] spec_tdata,
  input  logic         spec_tvalid,
  input  logic         spec_tlast,
  input  logic         spec_tuser,
  output logic         spec_tready,

  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  input  logic         res_tready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Driven by the stitched chains after scan insertion
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst;
  logic hrst;

  prach_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (rst)
  );

  prach_reset_sync u_ahb_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .test_mode  (test_mode),
    .reset_out  (hrst)
  );

  // ===========================================================================
  // Control and results
  // ===========================================================================

  logic                          stall;
  config_t                       cfg;
  logic                          ctrl_run;
  logic                          arm;
  logic                          armed;
  logic                          occasion_done;
  logic                          len_error;
  logic                          mark_error;
  logic                          load_start;
  logic [7:0]                    seq_root;
  logic [1:0]                    seq_pass;
  logic [LANES-1:0]              lane_done;
  logic                          pdp_ready;
  logic                          result_valid;
  logic [63:0]                   result_data;
  logic                          peak_run;
  logic                          peak_done;

  prach_ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .hclk          (hclk),
    .hrst          (hrst),
    .scan_en       (scan_en),
    .run           (ctrl_run),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .stall         (stall),
    .cfg           (cfg),
    .arm           (arm),
    .armed         (armed),
    .occasion_done (occasion_done),
    .len_error     (len_error),
    .mark_error    (mark_error),
    .load_start    (load_start),
    .seq_root      (seq_root),
    .seq_pass      (seq_pass),
    .lane_done     (lane_done[0]),
    .pdp_ready     (pdp_ready),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .peak_run      (peak_run),
    .peak_done     (peak_done)
  );

  // ===========================================================================
  // Ingest
  // ===========================================================================

  logic                          ingest_run;
  logic                          acc_valid;
  logic [ANTENNAS*ACC_FIELD-1:0] acc_data;

  prach_ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (scan_en),
    .run           (ingest_run),
    .spec_tdata    (spec_tdata),
    .spec_tvalid   (spec_tvalid),
    .spec_tlast    (spec_tlast),
    .spec_tuser    (spec_tuser),
    .spec_tready   (spec_tready),
    .arm           (arm),
    .cfg_reps      (cfg.reps),
    .armed         (armed),
    .occasion_done (occasion_done),
    .len_error     (len_error),
    .mark_error    (mark_error),
    .load_start    (load_start),
    .load_pass     (seq_pass),
    .acc_valid     (acc_valid),
    .acc_data      (acc_data)
  );

  // ===========================================================================
  // Reference generator
  // ===========================================================================

  logic                          refgen_run;
  logic                          ref_valid;
  logic [REF_WIDTH-1:0]          ref_i;
  logic [REF_WIDTH-1:0]          ref_q;
  root_desc_t                    ref_desc;

  prach_refgen u_refgen (
    .clk        (clk),
    .rst        (rst),
    .stall      (stall),
    .scan_en    (scan_en),
    .run        (refgen_run),
    .load_start (load_start),
    .root       (seq_root),
    .pass       (seq_pass),
    .ref_valid  (ref_valid),
    .ref_i      (ref_i),
    .ref_q      (ref_q),
    .ref_desc   (ref_desc)
  );

  // ===========================================================================
  // Correlation lanes
  // ===========================================================================

  logic [LANES-1:0]                  lane_run;
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][6:0]             lane_index;
  logic [LANES-1:0][POWER_WIDTH-1:0] lane_power_low;
  logic [LANES-1:0][POWER_WIDTH-1:0] lane_power_high;
  root_desc_t                        lane_desc [LANES];
  logic [LANES-1:0]                  lane_busy;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    prach_lane #(.LANE(l)) u_lane (
      .clk            (clk),
      .rst            (rst),
      .stall          (stall),
      .scan_en        (scan_en),
      .run            (lane_run[l]),
      .cfg_shift      (cfg.shift),
      .ref_valid      (ref_valid),
      .ref_i          (ref_i),
      .ref_q          (ref_q),
      .ref_desc       (ref_desc),
      .acc_valid      (acc_valid),
      .acc_data       (acc_data),
      .out_valid      (lane_valid[l]),
      .out_index      (lane_index[l]),
      .out_power_low  (lane_power_low[l]),
      .out_power_high (lane_power_high[l]),
      .out_desc       (lane_desc[l]),
      .done           (lane_done[l]),
      .busy           (lane_busy[l])
    );
  end

  // ===========================================================================
  // Power-delay combiner
  // ===========================================================================

  logic                          combiner_run;
  logic [7:0]                    pdp_root;
  logic [SUM_WIDTH-1:0]          pdp_sum;
  logic                          peak_read;
  logic [6:0]                    peak_address;
  logic [2*BIN_WIDTH-1:0]        peak_data;

  prach_combiner u_combiner (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (scan_en),
    .run           (combiner_run),
    .in_valid      (lane_valid[0]),
    .in_index      (lane_index[0]),
    .in_desc       (lane_desc[0]),
    .in_power_low  (lane_power_low),
    .in_power_high (lane_power_high),
    .pdp_ready     (pdp_ready),
    .pdp_root      (pdp_root),
    .pdp_sum       (pdp_sum),
    .peak_read     (peak_read),
    .peak_address  (peak_address),
    .peak_data     (peak_data)
  );

  // ===========================================================================
  // Peak search
  // ===========================================================================

  logic                          peak_busy;

  prach_peak u_peak (
    .clk          (clk),
    .rst          (rst),
    .stall        (stall),
    .scan_en      (scan_en),
    .run          (peak_run),
    .start        (pdp_ready),
    .root         (pdp_root),
    .sum          (pdp_sum),
    .cfg_ncs      (cfg.ncs),
    .cfg_factor   (cfg.factor),
    .cfg_tag      (cfg.tag),
    .read         (peak_read),
    .address      (peak_address),
    .data         (peak_data),
    .result_valid (result_valid),
    .result_data  (result_data),
    .busy         (peak_busy),
    .done         (peak_done)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic [LANES+4:0] runs;

  assign runs = {lane_run, ctrl_run, ingest_run, refgen_run, combiner_run, peak_run};

  // Every region holds from the second edge after res_tready is seen low
  assert property (@(posedge clk) disable iff (rst) !rst && !res_tready |=> stall);
  assert property (@(posedge clk) disable iff (rst) !rst && stall |=> runs == '0);
  assert property (@(posedge clk) disable iff (rst) runs == '0 || runs == '1);

  // The combiner takes its index and flags from lane 0 alone
  for (genvar l = 1; l < LANES; l++) begin : gen_lane_check
    assert property (@(posedge clk) disable iff (rst) lane_valid[l] == lane_valid[0]);
    assert property (@(posedge clk) disable iff (rst) lane_valid[0] |-> lane_index[l] == lane_index[0]);
    assert property (@(posedge clk) disable iff (rst) lane_done[l] == lane_done[0]);
  end

  // A pass or a search starts only on an idle unit
  for (genvar l = 0; l < LANES; l++) begin : gen_busy_check
    assert property (@(posedge clk) disable iff (rst) load_start && ctrl_run |-> !lane_busy[l]);
  end

  assert property (@(posedge clk) disable iff (rst) pdp_ready && peak_run |-> !peak_busy);

endmodule
