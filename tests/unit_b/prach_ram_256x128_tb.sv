// =============================================================================
// prach_ram_256x128_tb.sv : unit testbench of B's ingest memory wrapper
// =============================================================================

module prach_ram_256x128_tb;

  localparam int CYCLES           = 20000;
  localparam int FILL_FIRST       = 4;
  localparam int FILL_LAST        = FILL_FIRST + 255;
  localparam int ERRORS_SHOWN     = 20;
  localparam int MIN_JUDGED_READS = 4000;

  // Operations of one access cycle
  typedef enum int {IDLE, WRITE_BOTH, READ_BOTH, READ_LOW, READ_HIGH, WRITE_ONE_HALF} operation_t;

  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  bit   one_half_write;

  always #1 clk = ~clk;

  initial begin
    one_half_write = $test$plusargs("one_half_write");
  end

  // ===========================================================================
  // Wrapper
  // ===========================================================================

  logic         scan_en = 1'b0;
  logic [1:0]   enable = 2'b00;
  logic         write = 1'b0;
  logic [7:0]   address = 8'd0;
  logic [127:0] write_data = '0;
  logic [127:0] read_data;

  prach_ram_256x128 u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Every address is written first, so that every later read has known data.
  // Scan phases of 32 to 96 cycles then come at random among the accesses.
  // The assertion's disable iff reads scan_en after the edge, so a one-half
  // write in the last cycle of a scan phase would fail it. Scan one-half
  // writes are kept off that cycle.
  int         scan_left = 0;
  bit         rewrite_pending = 1'b0;
  int         one_half_cycle = -1;
  int         scan_one_half_writes = 0;
  operation_t operation;
  logic [7:0] next_address;
  bit         one_half_due;

  assign one_half_due = one_half_write && cycle >= CYCLES / 2 && one_half_cycle < 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    next_address = ($urandom_range(0, 1) == 0) ? 8'($urandom_range(0, 7)) : 8'($urandom);
    write_data <= {$urandom, $urandom, $urandom, $urandom};

    if (cycle < FILL_FIRST) begin
      operation = IDLE;
    end
    else if (cycle <= FILL_LAST) begin
      operation = WRITE_BOTH;
      next_address = 8'(cycle - FILL_FIRST);
    end
    else if (rewrite_pending) begin
      operation = WRITE_BOTH;
      next_address = address;
    end
    else if (one_half_due) begin
      operation = WRITE_ONE_HALF;
    end
    else if (scan_left > 1 && $urandom_range(0, 31) == 0) begin
      operation = WRITE_ONE_HALF;
    end
    else begin
      operation = operation_t'($urandom_range(IDLE, READ_HIGH));
    end

    // Scan phases
    if (operation == WRITE_ONE_HALF && one_half_due) begin
      scan_en <= 1'b0;
      scan_left <= 0;
    end
    else if (scan_left > 0) begin
      scan_en <= 1'b1;
      scan_left <= scan_left - 1;
    end
    else if (cycle > FILL_LAST && !rewrite_pending && $urandom_range(0, 127) == 0) begin
      scan_en <= 1'b1;
      scan_left <= $urandom_range(31, 95);
    end
    else begin
      scan_en <= 1'b0;
    end

    // A one-half write is followed by a full write of the same word, since
    // the macro writes the other half with whatever write_data holds
    rewrite_pending <= (operation == WRITE_ONE_HALF);
    if (operation == WRITE_ONE_HALF && one_half_due) begin
      one_half_cycle <= cycle + 1;
      $display("[%0d] one-half write of half 0 at address %0d with scan_en low", cycle + 1, next_address);
    end
    else if (operation == WRITE_ONE_HALF) begin
      scan_one_half_writes <= scan_one_half_writes + 1;
    end

    address <= next_address;
    case (operation)
      IDLE: begin
        enable <= 2'b00;
        write <= 1'($urandom_range(0, 1));
      end
      WRITE_BOTH: begin
        enable <= 2'b11;
        write <= 1'b1;
      end
      READ_BOTH: begin
        enable <= 2'b11;
        write <= 1'b0;
      end
      READ_LOW: begin
        enable <= 2'b01;
        write <= 1'b0;
      end
      READ_HIGH: begin
        enable <= 2'b10;
        write <= 1'b0;
      end
      WRITE_ONE_HALF: begin
        enable <= 2'b01;
        write <= 1'b1;
      end
    endcase
  end

  // ===========================================================================
  // Reference of the read data
  // ===========================================================================

  // Each half of read_data is loaded two clk edges after the edge that takes
  // a read of that half, and holds in every other cycle, as in the 4:1 block.
  // A half is not judged from the first edge with scan_en high, which loads
  // it through its clock gate, until a read of that half returns at an edge
  // with scan_en low.
  logic [127:0] reference [256];
  logic [127:0] stage;
  logic [1:0]   stage_valid = 2'b00;
  logic [127:0] expected = 'x;
  logic [1:0]   judged = 2'b11;
  logic [1:0]   judged_next;
  bit           mismatch;
  int           reads = 0;
  int           judged_reads = 0;
  int           unjudged_reads = 0;
  int           unjudged_cycles = 0;
  int           half_reads = 0;
  int           visible_holds = 0;
  int           visible_loads = 0;
  int           writes = 0;

  always @(posedge clk) begin
    mismatch = 1'b0;
    for (int h = 0; h < 2; h++) begin
      if (judged[h] && read_data[64*h +: 64] !== expected[64*h +: 64]) begin
        mismatch = 1'b1;
      end
    end
    if (mismatch) begin
      errors <= errors + 1;
      if (errors < ERRORS_SHOWN) begin
        $error("read data %h, expected %h in cycle %0d, halves judged %b", read_data, expected, cycle, judged);
      end
    end
    unjudged_cycles <= unjudged_cycles + int'(judged != 2'b11);

    // Halves judged after this edge
    judged_next = scan_en ? 2'b00 : (judged | stage_valid);
    judged <= judged_next;

    for (int h = 0; h < 2; h++) begin
      if (enable[h] && write) begin
        reference[address][64*h +: 64] <= write_data[64*h +: 64];
      end
      if (stage_valid[h]) begin
        expected[64*h +: 64] <= stage[64*h +: 64];
      end
    end
    if (enable != 2'b00 && !write) begin
      stage <= reference[address];
    end
    stage_valid <= enable & {2{~write}};

    // Judged loads and holds that a wrong latency or a shared load would show
    for (int h = 0; h < 2; h++) begin
      if (stage_valid[h] && judged_next[h] && stage[64*h +: 64] !== expected[64*h +: 64]) begin
        visible_loads <= visible_loads + 1;
      end
      if (stage_valid == 2'(1 << h) && judged_next[1-h] && stage[64*(1-h) +: 64] !== expected[64*(1-h) +: 64]) begin
        visible_holds <= visible_holds + 1;
      end
    end
    half_reads <= half_reads + int'(!scan_en && (stage_valid == 2'b01 || stage_valid == 2'b10));
    reads <= reads + int'(stage_valid != 2'b00);
    judged_reads <= judged_reads + int'(stage_valid != 2'b00 && !scan_en);
    unjudged_reads <= unjudged_reads + int'(stage_valid != 2'b00 && scan_en);
    writes <= writes + int'(enable != 2'b00 && write);
  end

  // ===========================================================================
  // Macro clock
  // ===========================================================================

  // The macro clock pulses at an edge that takes an access of either half,
  // and at every edge while scan_en is high
  bit macro_pulsed = 1'b0;
  bit macro_pulse_expected = 1'b0;
  int scan_cycles = 0;

  always @(posedge u_ram.macro_clk) begin
    macro_pulsed = 1'b1;
  end

  always @(posedge clk) begin
    macro_pulse_expected <= (enable != 2'b00 || scan_en);
    scan_cycles <= scan_cycles + int'(scan_en);
  end

  always @(negedge clk) begin
    if (macro_pulsed != macro_pulse_expected) begin
      errors <= errors + 1;
      if (errors < ERRORS_SHOWN) begin
        $error("macro clock pulse %0d in cycle %0d, expected %0d", macro_pulsed, cycle, macro_pulse_expected);
      end
    end
    macro_pulsed = 1'b0;
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  always @(posedge clk) begin
    if (cycle == CYCLES) begin
      if (errors != 0) begin
        $error("FAIL prach_ram_256x128_tb: %0d errors in %0d reads, %0d of them judged", errors, reads, judged_reads);
      end
      else if (judged_reads < MIN_JUDGED_READS) begin
        $error("FAIL prach_ram_256x128_tb: only %0d of %0d reads judged", judged_reads, reads);
      end
      else if (one_half_write) begin
        $display("END prach_ram_256x128_tb: one-half write in cycle %0d, 0 errors in %0d reads", one_half_cycle, reads);
      end
      else if (visible_holds < 500 || visible_loads < 2000 || scan_cycles < 2000 || unjudged_reads < 1000
               || scan_one_half_writes < 10) begin
        $error("FAIL prach_ram_256x128_tb: too few cases, %0d judged reads, %0d holds, %0d loads, %0d scan cycles, %0d unjudged reads",
               judged_reads, visible_holds, visible_loads, scan_cycles, unjudged_reads);
      end
      else begin
        $display("PASS prach_ram_256x128_tb: %0d reads judged (%0d of one half, %0d holds and %0d loads visible), %0d not judged, %0d writes, %0d scan cycles with %0d one-half writes, %0d cycles with a half not judged",
                 judged_reads, half_reads, visible_holds, visible_loads, unjudged_reads, writes, scan_cycles,
                 scan_one_half_writes, unjudged_cycles);
      end
      $finish;
    end
  end

endmodule
