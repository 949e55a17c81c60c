// =============================================================================
// prach_event_sender.sv : four-phase event request, sending side
// =============================================================================

module prach_event_sender (
  input  logic clk,
  input  logic rst,
  input  logic event_pulse,
  input  logic far_reset,
  input  logic acknowledge,
  output logic request,
  output logic in_flight
);

  logic acknowledge_sync;
  logic releasing;
  logic pending;

  prach_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Handshake
  // While the receiving domain is in reset the request is dropped and the
  // event is lost, so a stale request cannot be seen after its release.
  always_ff @(posedge clk) begin
    if (rst) begin
      request   <= 1'b0;
      releasing <= 1'b0;
      pending   <= 1'b0;
    end
    else if (far_reset) begin
      request   <= 1'b0;
      releasing <= 1'b1;
      pending   <= 1'b0;
    end
    else if (request) begin
      pending <= pending | event_pulse;
      if (acknowledge_sync) begin
        request   <= 1'b0;
        releasing <= 1'b1;
      end
    end
    else if (releasing) begin
      pending <= pending | event_pulse;
      if (!acknowledge_sync) begin
        releasing <= 1'b0;
      end
    end
    else if (pending || event_pulse) begin
      request <= 1'b1;
      pending <= 1'b0;
    end
  end

  assign in_flight = request | pending;

endmodule
