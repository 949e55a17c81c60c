// =============================================================================
// prach_result_fifo.sv : result queue and stream output
// =============================================================================

module prach_result_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,

  output logic        empty
);

  // The offered beat and the four queued results sit in a shift register of
  // five slots, oldest in slot 0. A taken beat leaves slot 0 one edge late,
  // and until then the beat on offer is the one in slot 1. res_tready thus
  // reaches only taken_q and out_valid_q, and never a data register.
  localparam int DEPTH = 4;
  localparam int SLOTS = DEPTH + 1;

  logic [SLOTS-1:0][63:0] slots;
  logic [2:0]             occupancy;
  logic                   taken_q;
  logic                   out_valid_q;

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  // Results not yet taken, which is also the slot of the next push once the
  // shift of this edge is done
  logic [2:0] remaining;
  logic       queued;
  logic       full;

  assign remaining = occupancy - 3'(taken_q);
  assign queued    = remaining > 3'(out_valid_q);
  assign full      = remaining - 3'(out_valid_q) == 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 3'd0;
    end
    else begin
      occupancy <= remaining + 3'(push);
    end
  end

  // ===========================================================================
  // Slots
  // ===========================================================================

  // A slot is clocked only when a beat is written into it or the queue moves.
  // The gates are placed by hand, since synthesis keeps a multiplexer on every
  // bit of these enables.
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_clk;

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    assign slot_write[i] = push && remaining == 3'(i);
    assign slot_load[i]  = slot_write[i] || (taken_q && i < SLOTS - 1);

    prach_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    if (i < SLOTS - 1) begin : gen_shift
      always_ff @(posedge slot_clk[i]) begin
        slots[i] <= slot_write[i] ? push_data : slots[i+1];
      end
    end
    else begin : gen_last
      always_ff @(posedge slot_clk[i]) begin
        slots[i] <= push_data;
      end
    end
  end

  // ===========================================================================
  // Output
  // ===========================================================================

  // A queued result is offered at the edge after its push at the earliest,
  // and an offered one stays until it is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q     <= 1'b0;
      out_valid_q <= 1'b0;
    end
    else begin
      taken_q     <= out_valid_q & res_tready;
      out_valid_q <= res_tready ? queued : (out_valid_q | queued);
    end
  end

  assign res_tdata = taken_q ? slots[1] : slots[0];

  // The core reset asserts asynchronously, so the beat is withdrawn at once
  assign res_tvalid = out_valid_q & ~rst;
  assign empty      = remaining == 3'd0;

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (rst) push |-> !full);
  assert property (@(posedge clk) disable iff (rst) res_tvalid && !res_tready |=> res_tvalid && $stable(res_tdata));

endmodule
