// =============================================================================
// prach_lane_sequencer.sv : transform stage and output sequencer
// =============================================================================

module prach_lane_sequencer
  import prach_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             input_valid,
  input  logic             input_first,
  input  logic [7:0]       input_root,
  input  logic [1:0]       input_pass,
  input  logic             load_done,

  output logic [1:0]       read_enable,
  output logic [6:0]       read_address,
  output logic             word_select,
  output logic [6:0]       twiddle_index,
  output logic [2:0]       butterfly_valid,
  output logic [2:0]       butterfly_last_stage,
  output logic [2:0]       butterfly_clk,
  output logic [1:0]       power_clk,

  output logic             write_valid,
  output logic             write_buffer,
  output logic [5:0]       write_word,

  output logic             out_valid,
  output logic [6:0]       out_index,
  output root_desc_t       out_desc,
  output logic             done,
  output logic             busy
);

  // Stage timing
  localparam int         READ_LATENCY      = 2;
  localparam int         BUTTERFLY_LATENCY = 3;
  localparam int         TAGS              = READ_LATENCY + BUTTERFLY_LATENCY + 1;
  localparam logic [2:0] LAST_STAGE        = 3'(STAGES - 1);
  localparam logic [6:0] STAGE_READS       = 7'(POINTS / 4);
  localparam logic [6:0] STAGE_END         = 7'(POINTS / 4 + TAGS - 1);
  localparam logic [6:0] LAST_READ         = 7'(POINTS / 2 - 1);

  function automatic logic [6:0] reverse(input logic [6:0] value);
    logic [6:0] result;
    for (int b = 0; b < 7; b++) begin
      result[b] = value[6-b];
    end
    return result;
  endfunction

  // ===========================================================================
  // Stage counter
  // ===========================================================================

  // A stage reads for 64 cycles and then waits until its last write has
  // reached the memory, so the next stage never reads a word before it lands.
  // The last stage reads one word a cycle for 128 cycles and writes nothing.
  logic       transform_q;
  logic [2:0] stage_q;
  logic [6:0] count_q;
  logic       reading_q;
  logic [1:0] read_enable_q;

  logic       next_transform;
  logic [2:0] next_stage;
  logic [6:0] next_count;
  logic       next_reading;
  logic       next_memory;

  always_comb begin
    next_transform = transform_q;
    next_stage     = stage_q;
    next_count     = count_q + 7'd1;
    if (load_done) begin
      next_transform = 1'b1;
      next_stage     = 3'd0;
      next_count     = 7'd0;
    end
    else if (stage_q == LAST_STAGE) begin
      if (count_q == LAST_READ) begin
        next_transform = 1'b0;
      end
    end
    else if (count_q == STAGE_END) begin
      next_stage = stage_q + 3'd1;
      next_count = 7'd0;
    end
  end

  assign next_reading = next_transform & ((next_stage == LAST_STAGE) | (next_count < STAGE_READS));
  assign next_memory  = next_count[6] ^ next_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      transform_q   <= 1'b0;
      stage_q       <= LAST_STAGE;
      count_q       <= 7'd0;
      reading_q     <= 1'b0;
      read_enable_q <= 2'b00;
    end
    else if (transform_q | load_done) begin
      transform_q   <= next_transform;
      stage_q       <= next_stage;
      count_q       <= next_count;
      reading_q     <= next_reading;
      read_enable_q <= {2{next_reading}} & ((next_stage == LAST_STAGE) ? {next_memory, ~next_memory} : 2'b11);
    end
  end

  // Word j sits at address j of memory j[6] ^ j[0] in the buffer being read,
  // and word j + 64 at the same address of the other memory.
  assign read_enable  = read_enable_q;
  assign read_address = {stage_q[0], count_q[5:0]};

  // ===========================================================================
  // Butterfly tags
  // ===========================================================================

  logic [TAGS:1]      tag_valid_q;
  logic [TAGS:1]      tag_last_stage_q;
  logic [TAGS:1][6:0] tag_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= '0;
    end
    else begin
      tag_valid_q <= {tag_valid_q[TAGS-1:1], reading_q};
    end
  end

  // Each tag loads only with the read it follows
  always_ff @(posedge clk) begin
    if (reading_q) begin
      tag_last_stage_q[1] <= stage_q == LAST_STAGE;
      tag_index_q[1]      <= count_q;
    end
    if (tag_valid_q[1]) begin
      tag_last_stage_q[2] <= tag_last_stage_q[1];
      tag_index_q[2]      <= tag_index_q[1];
    end
    if (tag_valid_q[TAGS-1]) begin
      tag_last_stage_q[TAGS] <= tag_last_stage_q[TAGS-1];
      tag_index_q[TAGS]      <= tag_index_q[TAGS-1];
    end
  end

  // Tags 3 to 5 move with the butterfly register stages, on their clocks
  for (genvar s = 0; s < BUTTERFLY_LATENCY; s++) begin : gen_butterfly_gate
    prach_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (tag_valid_q[READ_LATENCY+s]),
      .test_enable (scan_en),
      .gated_clk   (butterfly_clk[s])
    );

    always_ff @(posedge butterfly_clk[s]) begin
      tag_last_stage_q[READ_LATENCY+s+1] <= tag_last_stage_q[READ_LATENCY+s];
      tag_index_q[READ_LATENCY+s+1]      <= tag_index_q[READ_LATENCY+s];
    end
  end

  // Read data arrives with tag 2
  assign word_select   = tag_index_q[READ_LATENCY][6] ^ tag_index_q[READ_LATENCY][0];
  assign twiddle_index = (tag_index_q[READ_LATENCY] >> stage_q) << stage_q;

  // Butterfly register stages hold tags 2 to 4
  assign butterfly_valid      = tag_valid_q[READ_LATENCY +: BUTTERFLY_LATENCY];
  assign butterfly_last_stage = tag_last_stage_q[READ_LATENCY +: BUTTERFLY_LATENCY];

  // Butterfly results arrive with tag 5
  assign write_valid  = tag_valid_q[TAGS-1] & ~tag_last_stage_q[TAGS-1];
  assign write_buffer = ~stage_q[0];
  assign write_word   = tag_index_q[TAGS-1][5:0];

  // ===========================================================================
  // Pass descriptor and busy
  // ===========================================================================

  logic [7:0] root_q;
  logic [1:0] pass_q;
  logic       busy_q;
  logic       out_valid_q;
  logic       out_first_q;
  logic       out_last_q;
  logic [6:0] out_index_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (input_valid & input_first) begin
      root_q <= input_root;
      pass_q <= input_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end
    else if (input_valid & input_first) begin
      busy_q <= 1'b1;
    end
    else if (out_valid_q & out_last_q) begin
      busy_q <= 1'b0;
    end
  end

  // ===========================================================================
  // Output control
  // ===========================================================================

  // Powers arrive with tag 6 and leave one cycle later
  logic       square_valid;
  logic       final_valid;
  logic [6:0] final_index;

  assign square_valid = tag_valid_q[TAGS-1] & tag_last_stage_q[TAGS-1];
  assign final_valid  = tag_valid_q[TAGS] & tag_last_stage_q[TAGS];
  assign final_index  = tag_index_q[TAGS];

  // Squares, then powers and the output index
  prach_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (power_clk[0])
  );

  prach_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (final_valid),
    .test_enable (scan_en),
    .gated_clk   (power_clk[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
      out_last_q  <= 1'b0;
      done_q      <= 1'b0;
    end
    else begin
      out_valid_q <= final_valid;
      out_first_q <= final_valid & (final_index == 7'd0);
      out_last_q  <= final_valid & (final_index == LAST_READ);
      done_q      <= out_valid_q & out_last_q;
    end
  end

  always_ff @(posedge power_clk[1]) begin
    out_index_q <= reverse(final_index);
  end

  assign out_valid      = out_valid_q;
  assign out_index      = out_index_q;
  assign out_desc.root  = root_q;
  assign out_desc.pass  = pass_q;
  assign out_desc.first = out_first_q;
  assign out_desc.last  = out_last_q;
  assign done           = done_q;
  assign busy           = busy_q;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // A new pass must not start before the previous one is done
  assert property (@(posedge clk) disable iff (rst) input_valid & input_first |-> !busy_q);

  // Outputs come from the last stage only
  assert property (@(posedge clk) disable iff (rst) out_valid_q |-> busy_q && stage_q == LAST_STAGE);

  // The load ends while no stage runs
  assert property (@(posedge clk) disable iff (rst) load_done |-> !transform_q && tag_valid_q == 0);

endmodule
