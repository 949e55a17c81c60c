// =============================================================================
// prach_event_tb.sv : unit testbench of the event handshake
// =============================================================================

`timescale 1ns / 1ps

module prach_event_tb;

  localparam real HCLK_PERIOD = 4.0;
  localparam int  BLOCKS      = 400;
  localparam int  BLOCK_EDGES = 200;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  clk_period = 0.9042;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst = 1'b1;
  logic hrst = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9042;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The odd offset keeps the hclk edges off the clk edges
  initial begin
    #1.337;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Device
  // ===========================================================================

  // Core events to the AHB side, as in the control unit
  logic event_in = 1'b0;
  logic request;
  logic acknowledge;
  logic in_flight;
  logic event_out;

  prach_event_sender u_sender (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (event_in),
    .far_reset   (1'b0),
    .acknowledge (acknowledge),
    .request     (request),
    .in_flight   (in_flight)
  );

  prach_event_receiver u_receiver (
    .clk         (hclk),
    .rst         (hrst),
    .request     (request),
    .far_reset   (1'b0),
    .acknowledge (acknowledge),
    .event_pulse (event_out)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %t %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Four-phase order
  // ===========================================================================

  // request rises, acknowledge rises, request falls, acknowledge falls, and
  // only in that order
  logic [1:0] phase_last = 2'b00;
  logic [1:0] phase;
  int         handshakes = 0;

  always @(request or acknowledge) begin
    phase = {request, acknowledge};
    if (!rst && !hrst && phase !== phase_last) begin
      case ({phase_last, phase})
        4'b00_10, 4'b10_11, 4'b11_01: ;
        4'b01_00: handshakes++;
        4'b01_11: fail("request rose while acknowledge was still high");
        4'b11_10: fail("acknowledge fell while request was high");
        4'b10_00: fail("request fell before acknowledge");
        4'b00_01: fail("acknowledge rose without a request");
        default:  fail($sformatf("request and acknowledge went from %b to %b", phase_last, phase));
      endcase
    end
    phase_last = phase;
  end

  // ===========================================================================
  // Delivery
  // ===========================================================================

  // Events that meet a handshake under way are merged into the next request.
  // Every request must carry at least one new event, and every request must
  // give exactly one event on the AHB side.
  int      sent = 0;
  int      carried = 0;
  int      delivered = 0;
  int      rises = 0;
  int      received = 0;
  int      rise_carried[$];
  realtime sent_time[$];
  realtime latency;
  realtime longest = 0.0;
  realtime latency_limit;

  always @(posedge clk) begin
    if (!rst && event_in) begin
      sent++;
      sent_time.push_back($realtime);
    end
  end

  always @(posedge request) begin
    if (!rst) begin
      if (sent == carried) fail("request without an event");
      carried = sent;
      rise_carried.push_back(sent);
      rises++;
    end
  end

  always @(posedge hclk) begin
    if (!hrst && event_out) begin
      received++;
      if (received != rises) begin
        fail($sformatf("event %0d on the AHB side after %0d requests", received, rises));
      end
      else begin
        while (delivered < rise_carried[received - 1]) begin
          latency = $realtime - sent_time[delivered];
          if (latency > longest) longest = latency;
          if (latency > latency_limit) fail($sformatf("event %0d delivered after %0.2f ns", delivered, latency));
          delivered++;
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Blocks of dense, sparse and single events, so that events meet every
  // phase of a handshake
  int chance;

  initial begin
    // An event may wait for the handshake under way, which takes up to
    // three far edges for each of its four crossings and one more clk edge
    // to leave its release, and then for its own request to cross
    latency_limit = 9.0 * HCLK_PERIOD + 7.0 * clk_period;

    repeat (4) @(posedge hclk);
    @(negedge clk);
    rst = 1'b0;
    @(negedge hclk);
    hrst = 1'b0;
    repeat (4) @(posedge hclk);

    for (int block = 0; block < BLOCKS; block++) begin
      case (block % 3)
        0: chance = 2;
        1: chance = 12;
        default: chance = 80;
      endcase
      repeat (BLOCK_EDGES) begin
        @(negedge clk);
        event_in = ($urandom_range(1, chance) == 1);
      end
      @(negedge clk);
      event_in = 1'b0;
    end

    // Quiet, long enough for any handshake to end
    repeat (40) @(posedge hclk);

    if (in_flight !== 1'b0 || request !== 1'b0 || acknowledge !== 1'b0) begin
      fail($sformatf("not idle at the end: request %b, acknowledge %b, in flight %b", request, acknowledge, in_flight));
    end
    if (received != rises) fail($sformatf("%0d requests, %0d events on the AHB side", rises, received));
    if (delivered != sent) fail($sformatf("%0d events sent, %0d delivered", sent, delivered));
    if (errors == 0 && handshakes > 1000 && sent > 2 * handshakes) begin
      $display("PASS prach_event_tb: %0d events in %0d handshakes, longest delivery %0.2f ns of %0.2f ns", sent, handshakes, longest, latency_limit);
      $finish;
    end
    else begin
      $fatal(1, "FAIL prach_event_tb: %0d errors, %0d events, %0d handshakes, %0d delivered", errors, sent, handshakes, delivered);
    end
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL prach_event_tb: watchdog");
  end

endmodule
