// =============================================================================
// prach_ingest.sv : spectrum stream input and repetition accumulator
// =============================================================================

module prach_ingest
  import prach_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            stall,
  input  logic                            scan_en,
  output logic                            run,

  input  logic [127:0]                    spec_tdata,
  input  logic                            spec_tvalid,
  input  logic                            spec_tlast,
  input  logic                            spec_tuser,
  output logic                            spec_tready,

  input  logic                            arm,
  input  logic [3:0]                      cfg_reps,
  output logic                            armed,
  output logic                            occasion_done,
  output logic                            len_error,
  output logic                            mark_error,

  input  logic                            load_start,
  input  logic [1:0]                      load_pass,
  output logic                            acc_valid,
  output logic [ANTENNAS*ACC_FIELD-1:0]   acc_data
);

  typedef enum logic [1:0] {
    INGEST_IDLE,
    INGEST_HUNT,
    INGEST_ACCUM,
    INGEST_FULL
  } ingest_state_t;

  localparam logic [7:0] SUBCARRIER_LAST = 8'(SUBCARRIERS - 1);
  localparam int         WORD_WIDTH      = 64;

  // Antennas read in a pass, as lane l takes antenna l * PASSES + p in pass p
  function automatic logic [ANTENNAS-1:0] pass_antennas(input logic [1:0] pass);
    logic [ANTENNAS-1:0] antennas;
    for (int a = 0; a < ANTENNAS; a++) begin
      antennas[a] = 2'(a % PASSES) == pass;
    end
    return antennas;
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
  // Input register
  // ===========================================================================

  logic         tready_q;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_user;
  logic         beat_clk;

  assign spec_tready = tready_q & ~rst;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= spec_tvalid & tready_q;
    end
  end

  // The load follows the ready register, not spec_tvalid, so every input pin
  // meets a single flop through at most one gate. A cycle with ready high is
  // always followed by one with ready low, which holds the beat for the two
  // cycles until stage b copies it.
  prach_clock_gate u_beat_gate (
    .clk         (gated_clk),
    .enable      (tready_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= spec_tdata;
    beat_last <= spec_tlast;
    beat_user <= spec_tuser;
  end

  // ===========================================================================
  // Beat decode
  // ===========================================================================

  ingest_state_t state;
  ingest_state_t state_next;
  logic [7:0]    subcarrier;
  logic [3:0]    repetition;
  logic          phase;

  logic          occasion_start;
  logic          in_occasion;
  logic [7:0]    position;
  logic [3:0]    position_repetition;
  logic          symbol_end;
  logic          length_bad;
  logic          beat_good;
  logic          beat_final;

  assign occasion_start      = beat_user & ((state == INGEST_HUNT) | (state == INGEST_ACCUM));
  assign in_occasion         = occasion_start | (state == INGEST_ACCUM);
  assign position            = occasion_start ? 8'd0 : subcarrier;
  assign position_repetition = occasion_start ? 4'd1 : repetition;
  assign symbol_end          = position == SUBCARRIER_LAST;
  assign length_bad          = beat_last != symbol_end;
  assign beat_good           = beat_valid & in_occasion & ~length_bad;
  assign beat_final          = beat_good & symbol_end & (position_repetition == cfg_reps);

  always_comb begin
    state_next = state;
    if (arm) begin
      state_next = INGEST_HUNT;
    end
    else if (beat_valid && in_occasion && length_bad) begin
      state_next = INGEST_HUNT;
    end
    else if (beat_final) begin
      state_next = INGEST_FULL;
    end
    else if (beat_good) begin
      state_next = INGEST_ACCUM;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state      <= INGEST_IDLE;
      armed      <= 1'b0;
      phase      <= 1'b0;
      len_error  <= 1'b0;
      mark_error <= 1'b0;
    end
    else begin
      state      <= state_next;
      armed      <= (state_next == INGEST_HUNT) | (state_next == INGEST_ACCUM);
      phase      <= ~phase;
      len_error  <= beat_valid & in_occasion & length_bad;
      mark_error <= beat_valid & beat_user & (state == INGEST_ACCUM);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arm) begin
      subcarrier <= 8'd0;
      repetition <= 4'd1;
    end
    else if (beat_good && symbol_end) begin
      subcarrier <= 8'd0;
      repetition <= position_repetition + 4'd1;
    end
    else if (beat_good) begin
      subcarrier <= position + 8'd1;
      repetition <= position_repetition;
    end
  end

  // ===========================================================================
  // Stream ready
  // ===========================================================================

  // Beats are taken only in running cycles with the phase register clear, so
  // the reads of the read-modify-write fall in one phase and the write-backs
  // in the other, and the single port never sees both at once. The ready
  // register runs on the free clock and looks one cycle ahead: it falls on
  // the edge after the stall port rises and never opens a held cycle.
  ingest_state_t state_after;
  logic          phase_after;

  assign state_after = run ? state_next : state;
  assign phase_after = run ? ~phase : phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
    end
    else begin
      tready_q <= ~stall & ~phase_after & ((state_after == INGEST_HUNT) | (state_after == INGEST_ACCUM));
    end
  end

  // ===========================================================================
  // Accumulation pipeline
  // ===========================================================================

  // Stage b reads the old sum, stage d adds the beat, the following cycle writes
  logic         b_valid;
  logic         c_valid;
  logic         d_valid;
  logic         b_first;
  logic         c_first;
  logic         d_first;
  logic         b_final;
  logic         c_final;
  logic         d_final;
  logic [7:0]   b_address;
  logic [7:0]   c_address;
  logic [7:0]   d_address;
  logic [127:0] sample;
  logic         sample_clk;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      b_final <= 1'b0;
      c_final <= 1'b0;
      d_final <= 1'b0;
    end
    else begin
      b_valid <= beat_good;
      c_valid <= b_valid;
      d_valid <= c_valid;
      b_final <= beat_final;
      c_final <= b_final;
      d_final <= c_final;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_good) begin
      b_first   <= position_repetition == 4'd1;
      b_address <= position;
    end
    if (c_valid) begin
      d_first   <= c_first;
      d_address <= c_address;
    end
  end

  // The input register is reloaded at the end of stage b at the earliest
  prach_clock_gate u_sample_gate (
    .clk         (gated_clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    c_first   <= b_first;
    c_address <= b_address;
    sample    <= beat_data;
  end

  logic [2*WORD_WIDTH-1:0] ram_0_read_data;
  logic [2*WORD_WIDTH-1:0] ram_1_read_data;
  logic [4*WORD_WIDTH-1:0] read_words;
  logic [4*WORD_WIDTH-1:0] sum_words;

  assign read_words = {ram_1_read_data, ram_0_read_data};

  for (genvar a = 0; a < ANTENNAS; a++) begin : gen_antenna
    logic [ACC_WIDTH-1:0] previous_i;
    logic [ACC_WIDTH-1:0] previous_q;
    logic [ACC_WIDTH-1:0] sample_i;
    logic [ACC_WIDTH-1:0] sample_q;

    assign previous_i = d_first ? '0 : read_words[WORD_WIDTH*a +: ACC_WIDTH];
    assign previous_q = d_first ? '0 : read_words[WORD_WIDTH*a + ACC_WIDTH +: ACC_WIDTH];
    assign sample_i   = {{(ACC_WIDTH-SAMPLE_WIDTH){sample[32*a+15]}}, sample[32*a +: SAMPLE_WIDTH]};
    assign sample_q   = {{(ACC_WIDTH-SAMPLE_WIDTH){sample[32*a+31]}}, sample[32*a+16 +: SAMPLE_WIDTH]};

    assign sum_words[WORD_WIDTH*a +: WORD_WIDTH] = {16'd0, previous_q + sample_q, previous_i + sample_i};
  end

  // ===========================================================================
  // Buffer readout
  // ===========================================================================

  logic       loading;
  logic [7:0] load_address;
  logic [1:0] pass_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      loading <= 1'b0;
    end
    else if (load_start) begin
      loading <= 1'b1;
    end
    else if (load_address == SUBCARRIER_LAST) begin
      loading <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_start) begin
      load_address <= 8'd1;
      pass_q       <= load_pass;
    end
    else if (loading) begin
      load_address <= load_address + 8'd1;
    end
  end

  // ===========================================================================
  // Memory port
  // ===========================================================================

  logic                    ram_enable;
  logic [ANTENNAS-1:0]     ram_antennas;
  logic                    ram_write;
  logic                    ram_load;
  logic                    ram_final;
  logic [7:0]              ram_address;
  logic [4*WORD_WIDTH-1:0] ram_write_data;
  logic                    write_data_clk;
  logic                    accumulate_read;

  assign accumulate_read = beat_good & (position_repetition != 4'd1);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      ram_load   <= 1'b0;
      ram_final  <= 1'b0;
    end
    else begin
      ram_enable <= d_valid | accumulate_read | load_start | loading;
      ram_write  <= d_valid;
      ram_load   <= load_start | loading;
      ram_final  <= d_final;
    end
  end

  // A pass reads only the macros of its own antennas
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ram_antennas <= '0;
    end
    else if (d_valid || accumulate_read) begin
      ram_antennas <= '1;
    end
    else if (load_start) begin
      ram_antennas <= pass_antennas(load_pass);
    end
    else begin
      ram_antennas <= pass_antennas(pass_q);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (d_valid) begin
      ram_address <= d_address;
    end
    else if (accumulate_read) begin
      ram_address <= position;
    end
    else if (load_start) begin
      ram_address <= 8'd0;
    end
    else if (loading) begin
      ram_address <= load_address;
    end
  end

  prach_clock_gate u_write_data_gate (
    .clk         (gated_clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    ram_write_data <= sum_words;
  end

  // SRAM enables are off while the domain is in reset
  logic [ANTENNAS-1:0] ram_access;

  assign ram_access = {ANTENNAS{ram_enable & ~rst}} & ram_antennas;

  prach_ram_256x128 u_ram_0 (
    .clk        (gated_clk),
    .scan_en    (scan_en),
    .enable     (ram_access[1:0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[2*WORD_WIDTH-1:0]),
    .read_data  (ram_0_read_data)
  );

  prach_ram_256x128 u_ram_1 (
    .clk        (gated_clk),
    .scan_en    (scan_en),
    .enable     (ram_access[3:2]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[4*WORD_WIDTH-1:2*WORD_WIDTH]),
    .read_data  (ram_1_read_data)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      occasion_done <= 1'b0;
    end
    else begin
      occasion_done <= ram_final;
    end
  end

  // ===========================================================================
  // Accumulator output
  // ===========================================================================

  // Antennas that the pass does not read are output as zero. The output
  // register loads only while it takes a sample or clears the last one, and
  // acc_loaded is set in reset because its contents are then unknown.
  logic                load_read;
  logic                load_data;
  logic                acc_loaded;
  logic [ANTENNAS-1:0] load_antennas;
  logic                output_clk;

  assign load_antennas = pass_antennas(pass_q);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      load_read  <= 1'b0;
      load_data  <= 1'b0;
      acc_valid  <= 1'b0;
      acc_loaded <= 1'b1;
    end
    else begin
      load_read  <= ram_load;
      load_data  <= load_read;
      acc_valid  <= load_data;
      acc_loaded <= load_data;
    end
  end

  prach_clock_gate u_output_gate (
    .clk         (gated_clk),
    .enable      (load_data | acc_loaded),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  for (genvar a = 0; a < ANTENNAS; a++) begin : gen_output
    always_ff @(posedge output_clk) begin
      if (load_data && load_antennas[a]) begin
        acc_data[ACC_FIELD*a +: ACC_FIELD] <= read_words[WORD_WIDTH*a +: ACC_FIELD];
      end
      else begin
        acc_data[ACC_FIELD*a +: ACC_FIELD] <= '0;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (rst) tready_q |-> run);
  assert property (@(posedge clk) disable iff (rst) tready_q |=> !tready_q);
  assert property (@(posedge clk) disable iff (rst) stall |=> !spec_tready);
  assert property (@(posedge gated_clk) disable iff (rst) d_valid |-> !accumulate_read && !loading && !load_start);
  assert property (@(posedge gated_clk) disable iff (rst) load_start |-> state == INGEST_FULL && !loading);
  assert property (@(posedge gated_clk) disable iff (rst) arm |-> state == INGEST_IDLE || state == INGEST_FULL);

endmodule
