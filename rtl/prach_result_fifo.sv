// =============================================================================
// prach_result_fifo.sv : result queue and stream output
// =============================================================================

module prach_result_fifo (
  input  logic        clk,
  input  logic        rst,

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

  logic [63:0] slots [SLOTS];
  logic [2:0]  occupancy;
  logic        taken_q;
  logic        out_valid_q;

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

  for (genvar i = 0; i < SLOTS - 1; i++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (push && remaining == 3'(i)) begin
        slots[i] <= push_data;
      end
      else if (taken_q) begin
        slots[i] <= slots[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && remaining == 3'(SLOTS - 1)) begin
      slots[SLOTS-1] <= push_data;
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
