// =============================================================================
// prach_ahb_regs.sv : AHB-Lite registers in the hclk domain
// =============================================================================

module prach_ahb_regs
  import prach_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst,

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

  output logic        start_request,
  output config_t     held_config,
  input  logic        start_acknowledge,
  output logic        pause,

  input  logic        core_reset,
  input  logic        core_busy,
  input  logic        core_armed,

  input  logic        done_request,
  output logic        done_acknowledge,
  input  logic        length_error_request,
  output logic        length_error_acknowledge,
  input  logic        mark_error_request,
  output logic        mark_error_acknowledge,

  input  logic [15:0] perf_correlation,
  input  logic [31:0] perf_sweep,
  input  logic [15:0] perf_detections
);

  // Word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_VERSION    = 10'h001;
  localparam logic [9:0] ADDR_CTRL       = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_REPS       = 10'h004;
  localparam logic [9:0] ADDR_ROOTS      = 10'h005;
  localparam logic [9:0] ADDR_ZONE       = 10'h006;
  localparam logic [9:0] ADDR_SCALE      = 10'h007;
  localparam logic [9:0] ADDR_THRESH     = 10'h008;
  localparam logic [9:0] ADDR_TAG        = 10'h009;
  localparam logic [9:0] ADDR_PERF_CORR  = 10'h00A;
  localparam logic [9:0] ADDR_PERF_SWEEP = 10'h00B;
  localparam logic [9:0] ADDR_DETECTIONS = 10'h00C;

  localparam logic [31:0] ID_VALUE      = 32'h5052_4143;
  localparam logic [31:0] VERSION_VALUE = {16'd1, 8'd3, 8'(LANES)};

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // ===========================================================================
  // Core levels
  // ===========================================================================

  // These follow the core through an AHB reset, so that STATUS and the START
  // checks are right in the first cycle after its release.
  logic core_reset_sync;
  logic core_busy_sync;
  logic core_armed_sync;
  logic core_reset_last;
  logic core_busy_last;
  logic core_busy_before;

  prach_sync #(.WIDTH(3)) u_status_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  ({core_reset, core_busy, core_armed}),
    .data_out ({core_reset_sync, core_busy_sync, core_armed_sync})
  );

  // BUSY can fall one cycle ahead of the core reset flag, because the two
  // cross in separate synchronizers, so ABORT looks two cycles back.
  always_ff @(posedge hclk) begin
    core_reset_last  <= core_reset_sync;
    core_busy_last   <= core_busy_sync;
    core_busy_before <= core_busy_last;
  end

  // ===========================================================================
  // Core events
  // ===========================================================================

  logic done_event;
  logic length_error_event;
  logic mark_error_event;

  prach_event_receiver u_done_receiver (
    .clk         (hclk),
    .rst         (hrst),
    .request     (done_request),
    .far_reset   (core_reset_sync),
    .acknowledge (done_acknowledge),
    .event_pulse (done_event)
  );

  prach_event_receiver u_length_error_receiver (
    .clk         (hclk),
    .rst         (hrst),
    .request     (length_error_request),
    .far_reset   (core_reset_sync),
    .acknowledge (length_error_acknowledge),
    .event_pulse (length_error_event)
  );

  prach_event_receiver u_mark_error_receiver (
    .clk         (hclk),
    .rst         (hrst),
    .request     (mark_error_request),
    .far_reset   (core_reset_sync),
    .acknowledge (mark_error_acknowledge),
    .event_pulse (mark_error_event)
  );

  // ===========================================================================
  // Address phase
  // ===========================================================================

  logic       access_valid;
  logic       access_write;
  logic       access_word;
  logic [9:0] access_address;

  // No reset here: another slave can complete the previous transfer while
  // this domain is in reset, so an address phase to this block must still be
  // taken and then held in its data phase until the release.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      access_valid   <= ahb_hsel & ahb_htrans[1];
      access_write   <= ahb_hwrite;
      access_word    <= ahb_hsize == SIZE_WORD;
      access_address <= ahb_haddr[11:2];
    end
  end

  // ===========================================================================
  // ERROR response outside the register map
  // ===========================================================================

  logic unmapped;
  logic error_first;
  logic error_second;

  assign unmapped    = access_address > ADDR_DETECTIONS;
  assign error_first = access_valid & unmapped & ~error_second;

  // No reset, so that an AHB reset can neither cut the response after its
  // first cycle nor put wait states into it. After power-up, two hclk edges
  // in reset with the bus idle clear it.
  always_ff @(posedge hclk) begin
    error_second <= error_first;
  end

  assign ahb_hreadyout = ~(access_valid & ~unmapped & hrst) & ~error_first;
  assign ahb_hresp     = access_valid & unmapped;

  // ===========================================================================
  // Data phase writes
  // ===========================================================================

  logic register_write;
  logic write_ctrl;
  logic write_status;
  logic write_start;

  assign register_write = access_valid & access_write & access_word;
  assign write_ctrl     = register_write & (access_address == ADDR_CTRL);
  assign write_status   = register_write & (access_address == ADDR_STATUS);
  assign write_start    = write_ctrl & ahb_hwdata[0];

  // Configuration
  config_t config_q;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      config_q.reps       <= 4'd1;
      config_q.root_first <= 8'd1;
      config_q.root_count <= 8'd1;
      config_q.ncs        <= 8'd0;
      config_q.shift      <= 5'd0;
      config_q.factor     <= 16'h0A00;
      config_q.tag        <= 4'd0;
    end
    else if (register_write) begin
      case (access_address)
        ADDR_REPS: begin
          config_q.reps <= ahb_hwdata[3:0];
        end
        ADDR_ROOTS: begin
          config_q.root_first <= ahb_hwdata[7:0];
          config_q.root_count <= ahb_hwdata[15:8];
        end
        ADDR_ZONE: begin
          config_q.ncs <= ahb_hwdata[7:0];
        end
        ADDR_SCALE: begin
          config_q.shift <= ahb_hwdata[4:0];
        end
        ADDR_THRESH: begin
          config_q.factor <= ahb_hwdata[15:0];
        end
        ADDR_TAG: begin
          config_q.tag <= ahb_hwdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Control
  logic irq_enable;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      pause      <= 1'b0;
      irq_enable <= 1'b0;
    end
    else if (write_ctrl) begin
      pause      <= ahb_hwdata[1];
      irq_enable <= ahb_hwdata[2];
    end
  end

  // ===========================================================================
  // Start request
  // ===========================================================================

  logic start_acknowledge_sync;
  logic start_in_flight;
  logic config_valid;
  logic start_refused;
  logic start_accepted;

  prach_sync #(.WIDTH(1)) u_start_acknowledge_sync (
    .clk      (hclk),
    .rst      (hrst),
    .data_in  (start_acknowledge),
    .data_out (start_acknowledge_sync)
  );

  assign start_in_flight = start_request | start_acknowledge_sync;

  assign config_valid = (config_q.reps >= 4'd1) && (config_q.reps <= 4'd12) &&
                        (config_q.root_first >= 8'd1) && (config_q.root_first <= 8'd138) &&
                        (config_q.root_count >= 8'd1) && (config_q.root_count <= 8'd138) &&
                        (config_q.ncs != 8'd1) && (config_q.ncs <= 8'd69);

  // A fall of BUSY can be followed one cycle later by the CORE_RESET of the
  // same reset, so a START is refused in the first cycle in which BUSY reads
  // 0. A START written after a read of BUSY 0 is past that cycle.
  assign start_refused  = core_busy_sync | core_busy_last | start_in_flight | core_reset_sync;
  assign start_accepted = write_start & config_valid & ~start_refused;

  // The request is dropped once acknowledged, or abandoned on a core reset
  always_ff @(posedge hclk) begin
    if (hrst) begin
      start_request <= 1'b0;
    end
    else if (core_reset_sync) begin
      start_request <= 1'b0;
    end
    else if (start_request && start_acknowledge_sync) begin
      start_request <= 1'b0;
    end
    else if (start_accepted) begin
      start_request <= 1'b1;
    end
  end

  // Held for the core from the request until the next START. A START held
  // over the AHB reset meets every other register behind its reset, but this
  // one has none, so its load waits for the release.
  always_ff @(posedge hclk) begin
    if (start_accepted && !hrst) begin
      held_config <= config_q;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  logic done_flag;
  logic config_error;
  logic start_error;
  logic length_error;
  logic mark_error;
  logic abort_flag;
  logic abort_event;
  logic done_seen;
  logic busy_awaited;

  // A core reset after the sweep's own DONE loses nothing, even when
  // software has cleared DONE since. The acknowledge and BUSY rise on one
  // clk edge but cross in separate flops, so a reset can end the flight
  // before BUSY is seen. An accepted START therefore counts until BUSY
  // reads 1.
  assign abort_event = core_reset_sync & ~core_reset_last & ~done_seen &
                       (start_in_flight | busy_awaited | core_busy_sync | core_busy_last | core_busy_before);

  // Sticky bits, write one to clear; a new event wins over the clear. An
  // accepted START clears DONE and ABORT, so that both describe it.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      done_flag    <= 1'b0;
      config_error <= 1'b0;
      start_error  <= 1'b0;
      length_error <= 1'b0;
      mark_error   <= 1'b0;
      abort_flag   <= 1'b0;
      done_seen    <= 1'b0;
      busy_awaited <= 1'b0;
    end
    else begin
      done_flag    <= done_event | (done_flag & ~(write_status & ahb_hwdata[1]) & ~start_accepted);
      config_error <= (write_start & ~config_valid) | (config_error & ~(write_status & ahb_hwdata[2]));
      start_error  <= (write_start & config_valid & start_refused) | (start_error & ~(write_status & ahb_hwdata[3]));
      length_error <= length_error_event | (length_error & ~(write_status & ahb_hwdata[4]));
      mark_error   <= mark_error_event | (mark_error & ~(write_status & ahb_hwdata[5]));
      abort_flag   <= abort_event | (abort_flag & ~(write_status & ahb_hwdata[6]) & ~start_accepted);
      done_seen    <= done_event | (done_seen & ~start_accepted);
      busy_awaited <= start_accepted | (busy_awaited & ~core_busy_sync & ~core_reset_sync);
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      ahb_irq <= 1'b0;
    end
    else begin
      ahb_irq <= irq_enable & (done_flag | config_error | start_error | length_error | mark_error | abort_flag);
    end
  end

  // ===========================================================================
  // Performance figures
  // ===========================================================================

  // Captured when DONE arrives; the core holds them until its next start
  logic [15:0] perf_correlation_q;
  logic [31:0] perf_sweep_q;
  logic [15:0] perf_detections_q;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      perf_correlation_q <= '0;
      perf_sweep_q       <= '0;
      perf_detections_q  <= '0;
    end
    else if (done_event) begin
      perf_correlation_q <= perf_correlation;
      perf_sweep_q       <= perf_sweep;
      perf_detections_q  <= perf_detections;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] read_word;
  logic [8:0]  status_word;

  assign status_word = {core_armed_sync, core_reset_sync, abort_flag, mark_error, length_error,
                        start_error, config_error, done_flag, core_busy_sync};

  always_comb begin
    case (access_address)
      ADDR_ID:         read_word = ID_VALUE;
      ADDR_VERSION:    read_word = VERSION_VALUE;
      ADDR_CTRL:       read_word = {29'd0, irq_enable, pause, 1'b0};
      ADDR_STATUS:     read_word = {23'd0, status_word};
      ADDR_REPS:       read_word = {28'd0, config_q.reps};
      ADDR_ROOTS:      read_word = {16'd0, config_q.root_count, config_q.root_first};
      ADDR_ZONE:       read_word = {24'd0, config_q.ncs};
      ADDR_SCALE:      read_word = {27'd0, config_q.shift};
      ADDR_THRESH:     read_word = {16'd0, config_q.factor};
      ADDR_TAG:        read_word = {28'd0, config_q.tag};
      ADDR_PERF_CORR:  read_word = {16'd0, perf_correlation_q};
      ADDR_PERF_SWEEP: read_word = perf_sweep_q;
      ADDR_DETECTIONS: read_word = {16'd0, perf_detections_q};
      default:         read_word = 32'd0;
    endcase
  end

  assign ahb_hrdata = (access_valid & ~access_write) ? read_word : 32'd0;

endmodule
