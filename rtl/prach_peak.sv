// =============================================================================
// prach_peak.sv : per-zone peak search over the power-delay profile
// =============================================================================

module prach_peak
  import prach_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   stall,
  input  logic                   scan_en,
  output logic                   run,

  input  logic                   start,
  input  logic [7:0]             root,
  input  logic [SUM_WIDTH-1:0]   sum,
  input  logic [7:0]             cfg_ncs,
  input  logic [15:0]            cfg_factor,
  input  logic [3:0]             cfg_tag,

  output logic                   read,
  output logic [6:0]             address,
  input  logic [2*BIN_WIDTH-1:0] data,

  output logic                   result_valid,
  output logic [63:0]            result_data,
  output logic                   busy,
  output logic                   done
);

  localparam int READS          = POINTS + 2;
  localparam int POSITION_WIDTH = 16;
  localparam int PRODUCT_WIDTH  = SUM_WIDTH + 16;

  // Index of the last zone, floor(139 / N_CS) - 1
  function automatic logic [6:0] last_zone(input logic [7:0] ncs);
    logic [6:0] result;
    result = '0;
    for (int n = 2; n < SUBCARRIERS / 2 + 1; n++) begin
      if (ncs == 8'(n)) begin
        result = 7'(SUBCARRIERS / n - 1);
      end
    end
    return result;
  endfunction

  // First lag of the last zone, which is the second zone in bin order
  function automatic logic [7:0] last_zone_lag(input logic [7:0] ncs);
    logic [7:0] result;
    result = '0;
    for (int n = 2; n < SUBCARRIERS / 2 + 1; n++) begin
      if (ncs == 8'(n)) begin
        result = 8'(SUBCARRIERS - (SUBCARRIERS / n - 1) * n);
      end
    end
    return result;
  endfunction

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
  // Root setup and threshold
  // ===========================================================================

  // The sequencer starts the next root only after done, so root, sum and the
  // configuration stay stable for the whole search and are not captured.
  logic                     setup_q;
  logic                     multiply_q;
  logic [6:0]               last_zone_q;
  logic [7:0]               last_zone_lag_q;
  logic [SUM_WIDTH+7:0]     partial_low;
  logic [SUM_WIDTH+7:0]     partial_high;
  logic [SUM_WIDTH-1:0]     threshold;
  logic [SUM_WIDTH-1:0]     threshold_next;
  logic                     setup_clk;
  logic                     threshold_clk;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      setup_q <= 1'b0;
      multiply_q <= 1'b0;
    end
    else begin
      setup_q <= start;
      multiply_q <= setup_q;
    end
  end

  // The test y * 65536 > S * F holds exactly when y > floor(S * F / 65536),
  // so only the upper bits of the two-stage product are kept.
  assign threshold_next = SUM_WIDTH'(((PRODUCT_WIDTH'(partial_high) << 8) + PRODUCT_WIDTH'(partial_low)) >> 16);

  prach_clock_gate u_setup_gate (
    .clk         (gated_clk),
    .enable      (setup_q),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    last_zone_q <= last_zone(cfg_ncs);
    last_zone_lag_q <= last_zone_lag(cfg_ncs);
    partial_low <= sum * cfg_factor[7:0];
    partial_high <= sum * cfg_factor[15:8];
  end

  prach_clock_gate u_threshold_gate (
    .clk         (gated_clk),
    .enable      (multiply_q),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold <= threshold_next;
  end

  // ===========================================================================
  // Bin stream
  // ===========================================================================

  // Reads run over word 127 (high half), words 0 to 127 (low halves), words
  // 0 to 127 (high halves) and word 0 (low half), which gives bins 255, 0, 1,
  // ..., 255, 0 so that every bin is seen with both cyclic neighbours.
  logic       issuing;
  logic [8:0] issued;
  logic       high_half;
  logic       hold;
  logic       return_valid [1:2];
  logic       return_high [1:2];
  logic       address_clk;

  assign read = issuing & ~hold & ~rst & ~stall_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end
    else if (start) begin
      issuing <= 1'b1;
    end
    else if (read && issued == 9'(READS - 1)) begin
      issuing <= 1'b0;
    end
  end

  prach_clock_gate u_address_gate (
    .clk         (gated_clk),
    .enable      (start | read),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start) begin
      issued <= '0;
      address <= 7'd127;
    end
    else begin
      issued <= issued + 9'd1;
      address <= address + 7'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      high_half <= 1'b1;
    end
    else if (read && address == 7'd127) begin
      high_half <= ~high_half;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      return_valid[1] <= 1'b0;
      return_valid[2] <= 1'b0;
    end
    else begin
      return_valid[1] <= read;
      return_valid[2] <= return_valid[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    return_high[1] <= high_half;
    return_high[2] <= return_high[1];
  end

  // ===========================================================================
  // Neighbour window
  // ===========================================================================

  logic [BIN_WIDTH-1:0] left;
  logic [BIN_WIDTH-1:0] center;
  logic [BIN_WIDTH-1:0] right;
  logic [1:0]           filled;
  logic                 center_valid;
  logic                 window_clk;

  prach_clock_gate u_window_gate (
    .clk         (gated_clk),
    .enable      (return_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    left <= center;
    center <= right;
    right <= return_high[2] ? data[2*BIN_WIDTH-1:BIN_WIDTH] : data[BIN_WIDTH-1:0];
  end

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      filled <= '0;
    end
    else if (return_valid[2] && filled != 2'd2) begin
      filled <= filled + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      center_valid <= 1'b0;
    end
    else begin
      center_valid <= return_valid[2] && filled == 2'd2;
    end
  end

  // ===========================================================================
  // Zone tracking
  // ===========================================================================

  // Bin b lies in the zone of lags [s, s + N) exactly when
  // 256 s < 139 (b + 1) <= 256 (s + N). The position register holds 139 (b + 1).
  logic [7:0]                bin;
  logic [POSITION_WIDTH-1:0] position;
  logic                      zones_left;
  logic [6:0]                zone;
  logic [7:0]                zone_lag;
  logic [7:0]                zone_width;
  logic [POSITION_WIDTH-1:0] zone_low;
  logic [POSITION_WIDTH-1:0] zone_high;
  logic                      in_zone;
  logic                      zone_end;
  logic                      position_clk;

  assign zone_low = {zone_lag, 8'b0};
  assign zone_high = {zone_lag + zone_width, 8'b0};
  assign in_zone = zones_left && position > zone_low && position <= zone_high;
  assign zone_end = in_zone && position + POSITION_WIDTH'(SUBCARRIERS) > zone_high;

  prach_clock_gate u_position_gate (
    .clk         (gated_clk),
    .enable      (start | center_valid),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (start) begin
      bin <= '0;
      position <= POSITION_WIDTH'(SUBCARRIERS);
    end
    else begin
      bin <= bin + 8'd1;
      position <= position + POSITION_WIDTH'(SUBCARRIERS);
    end
  end

  // N_CS = 0 is one zone of lags [0, 139)
  always_ff @(posedge setup_clk) begin
    zone_width <= cfg_ncs == '0 ? 8'(SUBCARRIERS) : cfg_ncs;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      zones_left <= 1'b0;
    end
    else if (start) begin
      zones_left <= 1'b1;
    end
    else if (center_valid && zone_end && (zone == 7'd1 || (zone == '0 && cfg_ncs == '0))) begin
      zones_left <= 1'b0;
    end
  end

  // Zone 0 comes first in bin order, then the last zone down to zone 1
  always_ff @(posedge gated_clk) begin
    if (start) begin
      zone <= '0;
      zone_lag <= '0;
    end
    else if (center_valid && zone_end) begin
      if (zone == '0) begin
        zone <= last_zone_q;
        zone_lag <= last_zone_lag_q;
      end
      else begin
        zone <= zone - 7'd1;
        zone_lag <= zone_lag + zone_width;
      end
    end
  end

  // ===========================================================================
  // Zone candidate
  // ===========================================================================

  logic                 local_maximum;
  logic                 above;
  logic                 take;
  logic                 best_valid;
  logic                 best_above;
  logic [BIN_WIDTH-1:0] best_power;
  logic [BIN_WIDTH-1:0] best_left;
  logic [BIN_WIDTH-1:0] best_right;
  logic [7:0]           best_bin;
  logic                 detection;
  logic                 best_clk;

  assign local_maximum = center >= left && center >= right;
  assign above = SUM_WIDTH'(center) > threshold;
  assign take = center_valid && in_zone && local_maximum && (!best_valid || center > best_power);
  assign detection = center_valid && zone_end && (take ? above : best_valid && best_above);

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      best_valid <= 1'b0;
    end
    else if (center_valid && zone_end) begin
      best_valid <= 1'b0;
    end
    else if (take) begin
      best_valid <= 1'b1;
    end
  end

  prach_clock_gate u_best_gate (
    .clk         (gated_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_above <= above;
    best_power <= center;
    best_left <= left;
    best_right <= right;
    best_bin <= bin;
  end

  // ===========================================================================
  // Detection queue
  // ===========================================================================

  // The stream holds while a detection is being fitted. Reads already issued
  // still arrive and can end one more zone, so one detection can wait.
  logic                 waiting;
  logic [BIN_WIDTH-1:0] waiting_power;
  logic [BIN_WIDTH-1:0] waiting_left;
  logic [BIN_WIDTH-1:0] waiting_right;
  logic [7:0]           waiting_bin;
  logic [6:0]           waiting_zone;
  logic [7:0]           waiting_lag;
  logic [BIN_WIDTH-1:0] detected_power;
  logic [BIN_WIDTH-1:0] detected_left;
  logic [BIN_WIDTH-1:0] detected_right;
  logic [7:0]           detected_bin;
  logic                 fit_busy;
  logic                 fit_pending;
  logic                 accept;
  logic [BIN_WIDTH-1:0] accept_power;
  logic [BIN_WIDTH-1:0] accept_left;
  logic [BIN_WIDTH-1:0] accept_right;
  logic [7:0]           accept_bin;
  logic [6:0]           accept_zone;
  logic [7:0]           accept_lag;
  logic                 queue;
  logic                 waiting_clk;

  assign detected_power = take ? center : best_power;
  assign detected_left = take ? left : best_left;
  assign detected_right = take ? right : best_right;
  assign detected_bin = take ? bin : best_bin;

  assign hold = fit_busy | waiting;
  assign accept = !fit_busy && (waiting || detection);
  assign accept_power = waiting ? waiting_power : detected_power;
  assign accept_left = waiting ? waiting_left : detected_left;
  assign accept_right = waiting ? waiting_right : detected_right;
  assign accept_bin = waiting ? waiting_bin : detected_bin;
  assign accept_zone = waiting ? waiting_zone : zone;
  assign accept_lag = waiting ? waiting_lag : zone_lag;
  assign queue = detection & (fit_busy | waiting);

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      waiting <= 1'b0;
    end
    else if (queue) begin
      waiting <= 1'b1;
    end
    else if (accept) begin
      waiting <= 1'b0;
    end
  end

  prach_clock_gate u_waiting_gate (
    .clk         (gated_clk),
    .enable      (queue),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_power <= detected_power;
    waiting_left <= detected_left;
    waiting_right <= detected_right;
    waiting_bin <= detected_bin;
    waiting_zone <= zone;
    waiting_lag <= zone_lag;
  end

  prach_peak_fit u_fit (
    .clk          (gated_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .accept       (accept),
    .peak_power   (accept_power),
    .peak_left    (accept_left),
    .peak_right   (accept_right),
    .peak_bin     (accept_bin),
    .peak_shift   (accept_zone),
    .peak_lag     (accept_lag),
    .root         (root),
    .tag          (cfg_tag),
    .busy         (fit_busy),
    .pending      (fit_pending),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  // ===========================================================================
  // Completion
  // ===========================================================================

  logic stream_active;

  assign stream_active = issuing | return_valid[1] | return_valid[2] | center_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end
    else begin
      done <= busy && !start && !setup_q && !stream_active && !waiting && !fit_pending;
      if (start) begin
        busy <= 1'b1;
      end
      else if (busy && !setup_q && !stream_active && !waiting && !fit_pending) begin
        busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  assert property (@(posedge gated_clk) disable iff (rst)
    start |-> !busy);

  assert property (@(posedge gated_clk) disable iff (rst)
    start |-> cfg_ncs == '0 || (cfg_ncs >= 8'd2 && cfg_ncs <= 8'd69));

  assert property (@(posedge gated_clk) disable iff (rst)
    detection |-> !waiting);

  assert property (@(posedge gated_clk) disable iff (rst)
    busy && !start |-> $stable(root) && $stable(sum) && $stable(cfg_ncs) && $stable(cfg_factor) && $stable(cfg_tag));

endmodule
