// =============================================================================
// prach_event_receiver.sv : four-phase event request, receiving side
// =============================================================================

module prach_event_receiver (
  input  logic clk,
  input  logic rst,
  input  logic request,
  input  logic far_reset,
  output logic acknowledge,
  output logic event_pulse
);

  logic request_sync;

  prach_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Acknowledge held low while the sending domain is in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end
    else begin
      acknowledge <= request_sync & ~far_reset;
    end
  end

  assign event_pulse = request_sync & ~acknowledge & ~far_reset;

endmodule
