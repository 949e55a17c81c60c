// =============================================================================
// prach_config_cdc.sv : start request and configuration capture, core side
// =============================================================================

module prach_config_cdc
  import prach_pkg::*;
(
  input  logic    clk,
  input  logic    rst,

  input  logic    start_request,
  input  config_t held_config,
  output logic    start_acknowledge,
  input  logic    ahb_reset,

  input  logic    busy,
  output logic    arm_request,
  output config_t cfg
);

  typedef enum logic [2:0] {
    START_IDLE,
    START_WINDOW,
    START_ARMING,
    START_ACKNOWLEDGE,
    START_DISCARD
  } start_state_t;

  // An AHB reset that is seen within this many cycles of the capture may have
  // abandoned the request before it arrived, so the capture is dropped.
  localparam logic [1:0] WINDOW_LAST = 2'd3;

  logic         start_request_sync;
  start_state_t state;
  logic [1:0]   window_count;

  prach_sync #(.WIDTH(1)) u_start_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (start_request),
    .data_out (start_request_sync)
  );

  // ===========================================================================
  // Handshake
  // ===========================================================================

  // The acknowledge crosses to hclk, so it is a register of its own
  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= START_IDLE;
      window_count      <= 2'd0;
      start_acknowledge <= 1'b0;
    end
    else begin
      case (state)
        START_IDLE: begin
          window_count <= 2'd0;
          if (start_request_sync && !ahb_reset && !busy) begin
            state <= START_WINDOW;
          end
        end
        START_WINDOW: begin
          window_count <= window_count + 2'd1;
          if (ahb_reset) begin
            state <= START_DISCARD;
          end
          else if (window_count == WINDOW_LAST) begin
            state <= START_ARMING;
          end
        end
        START_ARMING: begin
          if (busy) begin
            state             <= START_ACKNOWLEDGE;
            start_acknowledge <= ~ahb_reset;
          end
          else if (ahb_reset) begin
            state <= START_DISCARD;
          end
        end
        START_ACKNOWLEDGE: begin
          if (!start_request_sync || ahb_reset) begin
            state             <= START_IDLE;
            start_acknowledge <= 1'b0;
          end
        end
        START_DISCARD: begin
          if (!start_request_sync && !ahb_reset) begin
            state <= START_IDLE;
          end
        end
        default: begin
          state <= START_IDLE;
        end
      endcase
    end
  end

  // An AHB reset drops a capture that still waits for its arm, because the
  // AHB side has forgotten the start and would take the next one as its own.
  assign arm_request = (state == START_ARMING) & ~ahb_reset;

  // Held configuration, stable on the AHB side while the request is up
  always_ff @(posedge clk) begin
    if (state == START_IDLE && start_request_sync && !ahb_reset && !busy) begin
      cfg <= held_config;
    end
  end

endmodule
