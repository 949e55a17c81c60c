// =============================================================================
// prach_sequencer.sv : sweep over roots and passes
// =============================================================================

module prach_sequencer
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        arm_request,
  input  config_t     cfg,
  output logic        arm,
  output logic        busy,

  input  logic        occasion_done,
  output logic        load_start,
  output logic [7:0]  seq_root,
  output logic [1:0]  seq_pass,
  input  logic        lane_done,
  input  logic        pdp_ready,
  input  logic        peak_done,
  input  logic        results_empty,

  output logic        done,
  output logic        sweeping,
  output logic [15:0] perf_correlation
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_OCCASION,
    SEQ_LANE,
    SEQ_PDP,
    SEQ_PEAK,
    SEQ_DRAIN
  } seq_state_t;

  localparam logic [7:0] ROOT_LAST = 8'(SUBCARRIERS - 1);
  localparam logic [1:0] PASS_LAST = 2'(PASSES - 1);

  seq_state_t  state;
  logic [7:0]  roots_left;
  logic [15:0] pass_cycles;

  // ===========================================================================
  // Sweep state
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= SEQ_IDLE;
      busy       <= 1'b0;
      arm        <= 1'b0;
      load_start <= 1'b0;
      done       <= 1'b0;
    end
    else begin
      arm        <= 1'b0;
      load_start <= 1'b0;
      done       <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (arm_request) begin
            state <= SEQ_OCCASION;
            busy  <= 1'b1;
            arm   <= 1'b1;
          end
        end
        SEQ_OCCASION: begin
          if (occasion_done) begin
            state      <= SEQ_LANE;
            load_start <= 1'b1;
          end
        end
        SEQ_LANE: begin
          if (lane_done && seq_pass == PASS_LAST) begin
            state <= SEQ_PDP;
          end
          else if (lane_done) begin
            load_start <= 1'b1;
          end
        end
        SEQ_PDP: begin
          if (pdp_ready) begin
            state <= SEQ_PEAK;
          end
        end
        SEQ_PEAK: begin
          if (peak_done && roots_left == 8'd1) begin
            state <= SEQ_DRAIN;
          end
          else if (peak_done) begin
            state      <= SEQ_LANE;
            load_start <= 1'b1;
          end
        end
        SEQ_DRAIN: begin
          if (results_empty) begin
            state <= SEQ_IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign sweeping = (state == SEQ_LANE) || (state == SEQ_PDP) || (state == SEQ_PEAK) || (state == SEQ_DRAIN);

  // ===========================================================================
  // Root and pass
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (state == SEQ_OCCASION) begin
      seq_root   <= cfg.root_first;
      seq_pass   <= 2'd0;
      roots_left <= cfg.root_count;
    end
    else if (state == SEQ_LANE && lane_done && seq_pass != PASS_LAST) begin
      seq_pass <= seq_pass + 2'd1;
    end
    else if (state == SEQ_PEAK && peak_done) begin
      seq_root   <= (seq_root == ROOT_LAST) ? 8'd1 : seq_root + 8'd1;
      seq_pass   <= 2'd0;
      roots_left <= roots_left - 8'd1;
    end
  end

  // ===========================================================================
  // Correlation time
  // ===========================================================================

  // Running cycles from load_start to lane_done; the longest pass is kept
  always_ff @(posedge clk) begin
    if (load_start) begin
      pass_cycles <= 16'd1;
    end
    else if (pass_cycles != 16'hFFFF) begin
      pass_cycles <= pass_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      perf_correlation <= 16'd0;
    end
    else if (state == SEQ_LANE && lane_done && pass_cycles > perf_correlation) begin
      perf_correlation <= pass_cycles;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (rst) pdp_ready |-> state == SEQ_PDP);
  assert property (@(posedge clk) disable iff (rst) occasion_done |-> state == SEQ_OCCASION);

endmodule
