// =============================================================================
// prach_ctrl.sv : registers, clock crossings, sweep sequencer and results
// =============================================================================

module prach_ctrl
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        hclk,
  input  logic        hrst,
  input  logic        scan_en,
  output logic        run,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,

  output logic        stall,
  output config_t     cfg,

  output logic        arm,
  input  logic        armed,
  input  logic        occasion_done,
  input  logic        len_error,
  input  logic        mark_error,

  output logic        load_start,
  output logic [7:0]  seq_root,
  output logic [1:0]  seq_pass,
  input  logic        lane_done,
  input  logic        pdp_ready,

  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        peak_run,
  input  logic        peak_done
);

  // ===========================================================================
  // AHB side
  // ===========================================================================

  logic        start_request;
  config_t     held_config;
  logic        start_acknowledge;
  logic        pause;
  logic        busy;
  logic        busy_status;
  logic        done_in_flight;
  logic        done_request;
  logic        done_acknowledge;
  logic        length_error_request;
  logic        length_error_acknowledge;
  logic        mark_error_request;
  logic        mark_error_acknowledge;
  logic [15:0] perf_correlation;
  logic [31:0] perf_sweep;
  logic [15:0] perf_detections;

  prach_ahb_regs u_ahb_regs (
    .hclk                     (hclk),
    .hrst                     (hrst),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hsize                (ahb_hsize),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (ahb_hready),
    .ahb_hrdata               (ahb_hrdata),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hresp                (ahb_hresp),
    .ahb_irq                  (ahb_irq),
    .start_request            (start_request),
    .held_config              (held_config),
    .start_acknowledge        (start_acknowledge),
    .pause                    (pause),
    .core_reset               (rst),
    .core_busy                (busy_status),
    .core_armed               (armed),
    .done_request             (done_request),
    .done_acknowledge         (done_acknowledge),
    .length_error_request     (length_error_request),
    .length_error_acknowledge (length_error_acknowledge),
    .mark_error_request       (mark_error_request),
    .mark_error_acknowledge   (mark_error_acknowledge),
    .perf_correlation         (perf_correlation),
    .perf_sweep               (perf_sweep),
    .perf_detections          (perf_detections)
  );

  // ===========================================================================
  // AHB levels in the core domain
  // ===========================================================================

  // Not reset, so that both follow the AHB side through a core reset
  logic ahb_reset_sync;
  logic pause_sync;

  prach_sync #(.WIDTH(2)) u_level_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  ({hrst, pause}),
    .data_out ({ahb_reset_sync, pause_sync})
  );

  // ===========================================================================
  // Stall
  // ===========================================================================

  // Port register, placed beside the res_tready pin
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end
    else begin
      stall <= ~res_tready | pause_sync;
    end
  end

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
  // Start crossing
  // ===========================================================================

  logic arm_request;

  prach_config_cdc u_config_cdc (
    .clk               (clk),
    .rst               (rst),
    .start_request     (start_request),
    .held_config       (held_config),
    .start_acknowledge (start_acknowledge),
    .ahb_reset         (ahb_reset_sync),
    .busy              (busy),
    .arm_request       (arm_request),
    .cfg               (cfg)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic results_empty;
  logic done;
  logic sweeping;

  prach_sequencer u_sequencer (
    .clk              (gated_clk),
    .rst              (rst),
    .arm_request      (arm_request),
    .cfg              (cfg),
    .arm              (arm),
    .busy             (busy),
    .occasion_done    (occasion_done),
    .load_start       (load_start),
    .seq_root         (seq_root),
    .seq_pass         (seq_pass),
    .lane_done        (lane_done),
    .pdp_ready        (pdp_ready),
    .peak_done        (peak_done),
    .results_empty    (results_empty),
    .done             (done),
    .sweeping         (sweeping),
    .perf_correlation (perf_correlation)
  );

  // ===========================================================================
  // Results
  // ===========================================================================

  // Pulses from the stalled region count once, at the edge where it runs
  logic result_push;

  assign result_push = result_valid & peak_run;

  prach_result_fifo u_result_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (result_push),
    .push_data  (result_data),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .empty      (results_empty)
  );

  // ===========================================================================
  // Events to the AHB side
  // ===========================================================================

  // The ingest stops on the same edges as this unit, so its pulses are
  // qualified with this unit's own run.
  prach_event_sender u_done_sender (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (done & run),
    .far_reset   (ahb_reset_sync),
    .acknowledge (done_acknowledge),
    .request     (done_request),
    .in_flight   (done_in_flight)
  );

  // BUSY as the AHB side sees it stays set until DONE has crossed, so that a
  // STATUS read at the end of a sweep always shows one of the two bits and a
  // START cannot overtake the DONE of the sweep before it. The done pulse is
  // taken unqualified here, because a stall that begins on its edge holds it
  // until the stall ends, and BUSY must stay set through that stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_status <= 1'b0;
    end
    else begin
      busy_status <= busy | done | done_in_flight;
    end
  end

  prach_event_sender u_length_error_sender (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (len_error & run),
    .far_reset   (ahb_reset_sync),
    .acknowledge (length_error_acknowledge),
    .request     (length_error_request),
    .in_flight   ()
  );

  prach_event_sender u_mark_error_sender (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (mark_error & run),
    .far_reset   (ahb_reset_sync),
    .acknowledge (mark_error_acknowledge),
    .request     (mark_error_request),
    .in_flight   ()
  );

  // ===========================================================================
  // Performance counters
  // ===========================================================================

  // Held from done until the next arm, so that the AHB side can take them at DONE
  always_ff @(posedge clk) begin
    if (arm && run) begin
      perf_sweep <= 32'd0;
    end
    else if (sweeping && perf_sweep != 32'hFFFF_FFFF) begin
      perf_sweep <= perf_sweep + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arm && run) begin
      perf_detections <= 16'd0;
    end
    else if (result_push) begin
      perf_detections <= perf_detections + 16'd1;
    end
  end

endmodule
