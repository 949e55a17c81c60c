// =============================================================================
// prach_ahb_regs_tb.sv : unit testbench of the AHB register block
// =============================================================================

`timescale 1ns / 1ps

module prach_ahb_regs_tb;

  import prach_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_VERSION    = 12'h004;
  localparam logic [11:0] ADDR_CTRL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_REPS       = 12'h010;
  localparam logic [11:0] ADDR_ROOTS      = 12'h014;
  localparam logic [11:0] ADDR_ZONE       = 12'h018;
  localparam logic [11:0] ADDR_TAG        = 12'h024;
  localparam logic [11:0] ADDR_PERF_CORR  = 12'h028;
  localparam logic [11:0] ADDR_PERF_SWEEP = 12'h02C;
  localparam logic [11:0] ADDR_DETECTIONS = 12'h030;

  localparam logic [31:0] ST_BUSY       = 32'h001;
  localparam logic [31:0] ST_DONE       = 32'h002;
  localparam logic [31:0] ST_CFG_ERR    = 32'h004;
  localparam logic [31:0] ST_START_ERR  = 32'h008;
  localparam logic [31:0] ST_ABORT      = 32'h040;
  localparam logic [31:0] ST_CORE_RESET = 32'h080;
  localparam logic [31:0] ST_ARMED      = 32'h100;
  localparam logic [31:0] ST_STICKY     = 32'h07E;

  localparam logic [31:0] CTRL_START    = 32'h1;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR: %s", $time, message);
  endfunction

  // ===========================================================================
  // Clock, reset and the block
  // ===========================================================================

  logic        hclk = 1'b0;
  logic        hrst = 1'b1;
  longint      edges = 0;

  always #2.0 hclk = ~hclk;

  always @(posedge hclk) edges <= edges + 1;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        start_request;
  config_t     held_config;
  logic        start_acknowledge = 1'b0;
  logic        pause;

  logic        core_reset = 1'b1;
  logic        core_busy = 1'b0;
  logic        core_armed = 1'b0;
  logic        done_request = 1'b0;
  logic        done_acknowledge;
  logic        length_error_acknowledge;
  logic        mark_error_acknowledge;

  logic [15:0] perf_correlation = 16'd0;
  logic [31:0] perf_sweep = 32'd0;
  logic [15:0] perf_detections = 16'd0;

  prach_ahb_regs dut (
    .hclk                     (hclk),
    .hrst                     (hrst),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hsize                (ahb_hsize),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (1'b1),
    .ahb_hrdata               (ahb_hrdata),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hresp                (ahb_hresp),
    .ahb_irq                  (ahb_irq),
    .start_request            (start_request),
    .held_config              (held_config),
    .start_acknowledge        (start_acknowledge),
    .pause                    (pause),
    .core_reset               (core_reset),
    .core_busy                (core_busy),
    .core_armed               (core_armed),
    .done_request             (done_request),
    .done_acknowledge         (done_acknowledge),
    .length_error_request     (1'b0),
    .length_error_acknowledge (length_error_acknowledge),
    .mark_error_request       (1'b0),
    .mark_error_acknowledge   (mark_error_acknowledge),
    .perf_correlation         (perf_correlation),
    .perf_sweep               (perf_sweep),
    .perf_detections          (perf_detections)
  );

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // One transfer a cycle. An item driven at a falling edge ends its address
  // phase at the next rising edge and its data phase at the one after, which
  // is its end edge. Read data is taken in the middle of the data phase.
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } item_t;

  item_t       bus_queue[$];
  item_t       address_item;
  bit          address_busy = 1'b0;
  item_t       done_item[$];
  longint      done_edge[$];
  logic [31:0] done_data[$];

  always @(negedge hclk) begin
    if (address_busy) begin
      ahb_hwdata = address_item.write ? address_item.data : 32'h0;
      done_item.push_back(address_item);
      done_edge.push_back(edges + 1);
      done_data.push_back(address_item.write ? address_item.data : ahb_hrdata);
    end
    address_busy = bus_queue.size() > 0;
    if (address_busy) begin
      address_item = bus_queue.pop_front();
      ahb_hsel     = 1'b1;
      ahb_htrans   = 2'b10;
      ahb_haddr    = address_item.address;
      ahb_hwrite   = address_item.write;
    end
    else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
  end

  function automatic void queue_write(input logic [11:0] address, input logic [31:0] data);
    item_t item;
    item.write   = 1'b1;
    item.address = address;
    item.data    = data;
    bus_queue.push_back(item);
  endfunction

  function automatic void queue_read(input logic [11:0] address);
    item_t item;
    item.write   = 1'b0;
    item.address = address;
    item.data    = 32'h0;
    bus_queue.push_back(item);
  endfunction

  task automatic bus_idle();
    while (bus_queue.size() > 0 || address_busy) @(negedge hclk);
    @(negedge hclk);
  endtask

  task automatic forget();
    done_item.delete();
    done_edge.delete();
    done_data.delete();
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    queue_write(address, data);
    bus_idle();
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    forget();
    queue_read(address);
    bus_idle();
    data = done_data[0];
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(ADDR_STATUS, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: STATUS reads 0x%03h, expected 0x%03h under 0x%03h", what, data, value & mask, mask));
  endtask

  // ===========================================================================
  // Core side
  // ===========================================================================

  // The core takes a start request three cycles after it rises, arms and
  // acknowledges until the request falls. A core reset drops its side of
  // every handshake. BUSY and CORE_RESET themselves are driven by the cases,
  // which set the order in which they change. With manual_core set, a case
  // drives the acknowledge as well and this model stands aside.
  int          arms = 0;
  int          request_rises = 0;
  int          capture_wait = 0;
  logic        request_last = 1'b0;
  bit          manual_core = 1'b0;

  always @(negedge hclk) begin
    if (start_request === 1'b1 && !request_last) request_rises++;
    request_last = start_request;
    if (manual_core) begin
      capture_wait = 0;
    end
    else if (core_reset) begin
      start_acknowledge = 1'b0;
      done_request      = 1'b0;
      capture_wait      = 0;
    end
    else if (start_request === 1'b1 && !start_acknowledge) begin
      capture_wait++;
      if (capture_wait == 3) begin
        core_busy         = 1'b1;
        core_armed        = 1'b1;
        start_acknowledge = 1'b1;
        capture_wait      = 0;
        arms++;
      end
    end
    else if (start_request !== 1'b1 && start_acknowledge) begin
      start_acknowledge = 1'b0;
    end
    if (done_request && done_acknowledge === 1'b1) done_request = 1'b0;
  end

  // Inputs change at the falling edge before the edge named
  task automatic at_edge(input longint target);
    while (edges < target - 1) @(posedge hclk);
    @(negedge hclk);
  endtask

  // Accepted START with the configuration after reset, then the arm
  task automatic start_sweep(input string what);
    int waited;
    write_reg(ADDR_CTRL, CTRL_START);
    check_status(ST_CFG_ERR | ST_START_ERR | ST_DONE | ST_ABORT, 32'h0, {what, ", after START"});
    waited = 0;
    while (!(core_busy && start_acknowledge === 1'b0 && start_request === 1'b0) && waited < 40) begin
      @(negedge hclk);
      waited++;
    end
    if (waited >= 40) fail($sformatf("%s: the start handshake never completed", what));
    repeat (4) @(negedge hclk);
  endtask

  task automatic release_core();
    core_reset = 1'b0;
    repeat (8) @(negedge hclk);
  endtask

  // ===========================================================================
  // Scripted cycles
  // ===========================================================================

  // A script of STATUS reads, one a cycle, with a START in place of read
  // start_index. Read i ends at edge base + i. The core's DONE request rises
  // before edge base + done_at, BUSY falls before base + busy_at, and the core
  // reset begins before base + reset_at, which also drops BUSY when busy_at
  // is NEVER. NEVER leaves an input alone. STATUS is read once more after.
  localparam int SCRIPT = 24;
  localparam int NEVER  = -1000;

  longint      base;
  longint      first_busy_low;
  longint      first_reset_high;
  longint      first_done_high;
  logic [31:0] status_after;

  task automatic script(input int start_index, input int done_at, input int busy_at, input int reset_at);
    forget();
    @(posedge hclk);
    #1;
    base = edges + 2;
    for (int index = 0; index < SCRIPT; index++) begin
      if (index == start_index) queue_write(ADDR_CTRL, CTRL_START);
      else queue_read(ADDR_STATUS);
    end
    fork
      if (done_at > NEVER) begin
        at_edge(base + done_at);
        if (!core_reset) done_request = 1'b1;
      end
      if (busy_at > NEVER) begin
        at_edge(base + busy_at);
        core_busy  = 1'b0;
        core_armed = 1'b0;
      end
      if (reset_at > NEVER) begin
        at_edge(base + reset_at);
        core_reset = 1'b1;
        if (busy_at == NEVER) begin
          core_busy  = 1'b0;
          core_armed = 1'b0;
        end
      end
    join
    bus_idle();

    first_busy_low   = NEVER;
    first_reset_high = NEVER;
    first_done_high  = NEVER;
    foreach (done_data[index]) begin
      if (done_item[index].write) continue;
      if (first_busy_low == NEVER && !done_data[index][0]) first_busy_low = done_edge[index] - base;
      if (first_reset_high == NEVER && done_data[index][7]) first_reset_high = done_edge[index] - base;
      if (first_done_high == NEVER && done_data[index][1]) first_done_high = done_edge[index] - base;
    end
    read_reg(ADDR_STATUS, status_after);
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  task automatic check_figures(input logic [15:0] correlation, input logic [31:0] sweep, input logic [15:0] detections, input string what);
    check_reg(ADDR_PERF_CORR, 32'(correlation), what);
    check_reg(ADDR_PERF_SWEEP, sweep, what);
    check_reg(ADDR_DETECTIONS, 32'(detections), what);
  endtask

  // Twelve more reads, none of which may show ABORT
  task automatic check_no_abort(input string what);
    forget();
    repeat (12) queue_read(ADDR_STATUS);
    bus_idle();
    foreach (done_data[index]) begin
      if (done_data[index][6]) begin
        fail($sformatf("%s: ABORT set again after it was cleared, STATUS 0x%03h", what, done_data[index]));
        break;
      end
    end
  endtask

  task automatic test_registers();
    check_reg(ADDR_ID, 32'h5052_4143, "reset values");
    check_reg(ADDR_VERSION, 32'h0001_0302, "reset values");
    check_status(32'h1FF, ST_CORE_RESET, "reset values, core in reset");
    release_core();
    check_status(32'h1FF, 32'h0, "reset values, core released");
    write_reg(ADDR_VERSION, 32'h0);
    check_reg(ADDR_VERSION, 32'h0001_0302, "VERSION after a write");
  endtask

  // BUSY falls at the end of a sweep without a reset. START is refused while
  // BUSY reads 1 and in the first cycle in which it reads 0, and accepted in
  // the cycle after, which clears DONE.
  task automatic test_start_after_busy();
    longint busy_read;
    int     arms_before;
    string  what;

    start_sweep("end of sweep, calibration");
    script(NEVER, 2, 8, NEVER);
    busy_read = first_busy_low;
    $display("end of sweep: DONE first read at %0d, BUSY 0 at %0d", first_done_high, busy_read);
    if (first_done_high == NEVER || first_done_high >= busy_read) fail("end of sweep: DONE must be read before BUSY reads 0");
    write_reg(ADDR_STATUS, ST_STICKY);

    for (longint offset = busy_read - 2; offset <= busy_read + 2; offset++) begin
      what = $sformatf("end of sweep, START %0d cycles after BUSY first reads 0", offset - busy_read);
      start_sweep(what);
      arms_before = arms;
      script(int'(offset), 2, 8, NEVER);
      repeat (8) @(negedge hclk);
      if (offset <= busy_read && ((status_after & (ST_START_ERR | ST_DONE)) != (ST_START_ERR | ST_DONE) || arms != arms_before)) begin
        fail($sformatf("%s: STATUS 0x%03h, expected START_ERR beside DONE", what, status_after));
      end
      if (offset > busy_read && ((status_after & (ST_START_ERR | ST_DONE | ST_ABORT)) != 0 || arms != arms_before + 1)) begin
        fail($sformatf("%s: STATUS 0x%03h and %0d arms, expected the START accepted and DONE cleared", what, status_after, arms - arms_before));
      end

      // End the sweep that an accepted START began
      if (arms != arms_before) script(NEVER, 2, 8, NEVER);
      write_reg(ADDR_STATUS, ST_STICKY);
    end
  endtask

  // A core reset ends a sweep, and BUSY and CORE_RESET cross one hclk cycle
  // apart in either order, or together. START in each cycle from two before
  // the first read of BUSY 0 to six after it is refused, because BUSY, the
  // cycle after its fall or CORE_RESET refuses it, so that no START shares
  // the ABORT of the lost sweep. That ABORT is set once.
  task automatic test_busy_and_reset();
    longint busy_read;
    longint reset_read;
    int     busy_at[3];
    int     reset_at[3];
    int     arms_before;
    int     rises_before;
    string  order_name[3];
    string  what;

    busy_at[0]    = 4;
    reset_at[0]   = 5;
    order_name[0] = "BUSY ahead of CORE_RESET";
    busy_at[1]    = 5;
    reset_at[1]   = 4;
    order_name[1] = "CORE_RESET ahead of BUSY";
    busy_at[2]    = 4;
    reset_at[2]   = 4;
    order_name[2] = "BUSY and CORE_RESET together";

    for (int order = 0; order < 3; order++) begin
      start_sweep({order_name[order], ", calibration"});
      script(NEVER, NEVER, busy_at[order], reset_at[order]);
      busy_read  = first_busy_low;
      reset_read = first_reset_high;
      $display("%s: BUSY first reads 0 at %0d, CORE_RESET 1 at %0d", order_name[order], busy_read, reset_read);
      if (reset_read - busy_read != reset_at[order] - busy_at[order]) begin
        fail($sformatf("%s: BUSY first reads 0 at %0d and CORE_RESET 1 at %0d", order_name[order], busy_read, reset_read));
      end
      if ((status_after & (ST_STICKY | ST_BUSY)) != ST_ABORT) fail($sformatf("%s: STATUS 0x%03h without START, expected ABORT alone", order_name[order], status_after));
      release_core();
      write_reg(ADDR_STATUS, ST_STICKY);
      check_no_abort({order_name[order], ", no START"});

      for (longint offset = busy_read - 2; offset <= busy_read + 6; offset++) begin
        what = $sformatf("%s, START %0d cycles after BUSY first reads 0", order_name[order], offset - busy_read);
        start_sweep(what);
        arms_before  = arms;
        rises_before = request_rises;
        script(int'(offset), NEVER, busy_at[order], reset_at[order]);
        if ((status_after & (ST_STICKY | ST_BUSY)) != (ST_ABORT | ST_START_ERR) || arms != arms_before || request_rises != rises_before) begin
          fail($sformatf("%s: STATUS 0x%03h, %0d start requests, expected START_ERR and one ABORT", what, status_after, request_rises - rises_before));
        end
        release_core();
        write_reg(ADDR_STATUS, ST_STICKY);
        check_no_abort(what);
      end
    end
  endtask

  // DONE, then a core reset in each cycle from the cycle before DONE is
  // first read to three cycles after BUSY first reads 0. No ABORT follows,
  // also when DONE has been cleared first, and the figures of the sweep stay.
  task automatic test_reset_after_done();
    longint done_read;
    longint busy_read;
    int     sweeps;
    string  what;

    sweeps = 0;
    start_sweep("DONE calibration");
    perf_correlation = 16'd773;
    perf_sweep       = 32'd1822;
    perf_detections  = 16'd1;
    script(NEVER, 2, 8, NEVER);
    done_read = first_done_high;
    busy_read = first_busy_low;
    $display("DONE first read at %0d, BUSY 0 at %0d", done_read, busy_read);
    check_figures(16'd773, 32'd1822, 16'd1, "DONE calibration");
    write_reg(ADDR_STATUS, ST_STICKY);

    for (int clear = 0; clear < 2; clear++) begin
      for (longint offset = done_read - 1; offset <= busy_read + 3; offset++) begin
        what = $sformatf("core reset %0d cycles after DONE is first read%s", offset - done_read, (clear == 1) ? ", DONE cleared" : "");
        sweeps++;
        start_sweep(what);
        perf_correlation = 16'd773;
        perf_sweep       = 32'd2000 + 32'(sweeps);
        perf_detections  = 16'(sweeps);
        if (clear == 1) begin
          // The clear lands in the cycle in which DONE is first read
          forget();
          @(posedge hclk);
          #1;
          base = edges + 2;
          for (int index = 0; index < SCRIPT; index++) begin
            if (index == done_read) queue_write(ADDR_STATUS, ST_DONE);
            else queue_read(ADDR_STATUS);
          end
          fork
            begin
              at_edge(base + 2);
              done_request = 1'b1;
            end
            begin
              at_edge(base + 8);
              core_busy  = 1'b0;
              core_armed = 1'b0;
            end
            begin
              at_edge(base + offset + 1);
              core_reset = 1'b1;
              core_busy  = 1'b0;
              core_armed = 1'b0;
            end
          join
          bus_idle();
          read_reg(ADDR_STATUS, status_after);
        end
        else begin
          script(NEVER, 2, 8, int'(offset) + 1);
        end
        perf_sweep      = 32'hFFFF_0000;
        perf_detections = 16'hFFFF;
        repeat (4) @(negedge hclk);
        if (clear == 0 && (status_after & (ST_DONE | ST_ABORT)) != ST_DONE) fail($sformatf("%s: STATUS 0x%03h, expected DONE alone", what, status_after));
        if (clear == 1 && (status_after & (ST_DONE | ST_ABORT)) != 0) fail($sformatf("%s: STATUS 0x%03h, expected neither DONE nor ABORT", what, status_after));
        check_figures(16'd773, 32'd2000 + 32'(sweeps), 16'(sweeps), what);
        release_core();
        check_status(ST_ABORT, 32'h0, {what, ", after release"});
        write_reg(ADDR_STATUS, ST_STICKY);
      end
    end
  endtask

  // The DONE request against the core reset, at the edges that sample them.
  // A request sampled one edge or more before the reset gives DONE alone;
  // one sampled together with the reset or never gives ABORT alone, and the
  // figures of the sweep before stay.
  task automatic test_done_lost();
    string what;
    bit    done_wanted;

    start_sweep("DONE before the window");
    perf_correlation = 16'd700;
    perf_sweep       = 32'd5000;
    perf_detections  = 16'd50;
    script(NEVER, 2, 8, NEVER);
    write_reg(ADDR_STATUS, ST_STICKY);

    for (int gap = -2; gap <= 2; gap++) begin
      what = $sformatf("core reset sampled %0d edges after the DONE request", gap);
      start_sweep(what);
      perf_correlation = 16'd701 + 16'(gap + 2);
      perf_sweep       = 32'd6000 + 32'(gap + 2);
      perf_detections  = 16'd60 + 16'(gap + 2);
      script(NEVER, 4, NEVER, 4 + gap);
      repeat (4) @(negedge hclk);
      done_wanted = gap > 0;
      if (gap != 0 && (status_after & (ST_DONE | ST_ABORT)) != (done_wanted ? ST_DONE : ST_ABORT)) begin
        fail($sformatf("%s: STATUS 0x%03h, expected %s alone", what, status_after, done_wanted ? "DONE" : "ABORT"));
      end
      if (gap == 0 && (status_after[1] == status_after[6])) fail($sformatf("%s: STATUS 0x%03h, expected DONE or ABORT alone", what, status_after));
      if (status_after[1]) begin
        check_figures(perf_correlation, perf_sweep, perf_detections, what);
        perf_correlation = 16'd700;
        perf_sweep       = 32'd5000;
        perf_detections  = 16'd50;
        check_status(ST_DONE, ST_DONE, {what, ", figures"});
      end
      else begin
        check_figures(16'd700, 32'd5000, 16'd50, what);
      end
      release_core();
      write_reg(ADDR_STATUS, ST_STICKY);

      // The next DONE restores the figures of the sweep before
      if (status_after[1]) begin
        start_sweep({what, ", restore"});
        script(NEVER, 2, 8, NEVER);
        write_reg(ADDR_STATUS, ST_STICKY);
      end
    end
  endtask

  // A START accepted just after a DONE, with DONE left set, and lost to a
  // core reset while in flight, and a START accepted after the core reset
  // began but before CORE_RESET reads 1. Each ends in ABORT alone.
  task automatic test_start_lost();
    string what;

    what = "core reset with a START in flight after DONE";
    start_sweep(what);
    script(NEVER, 2, 8, NEVER);
    if ((status_after & (ST_DONE | ST_BUSY)) != ST_DONE) fail($sformatf("%s: STATUS 0x%03h before the START", what, status_after));
    script(0, NEVER, NEVER, 1);
    repeat (4) @(negedge hclk);
    if ((status_after & (ST_STICKY | ST_BUSY)) != ST_ABORT) fail($sformatf("%s: STATUS 0x%03h, expected ABORT alone", what, status_after));
    release_core();
    write_reg(ADDR_STATUS, ST_STICKY);
    check_no_abort(what);

    for (int lead = 0; lead < 2; lead++) begin
      what = $sformatf("START %0d cycles after the core reset began", lead);
      script(lead, NEVER, NEVER, 0);
      repeat (4) @(negedge hclk);
      if (first_reset_high <= lead) fail($sformatf("%s: CORE_RESET read 1 at %0d, before the START", what, first_reset_high));
      if ((status_after & (ST_STICKY | ST_BUSY)) != ST_ABORT) fail($sformatf("%s: STATUS 0x%03h, expected ABORT alone", what, status_after));
      release_core();
      write_reg(ADDR_STATUS, ST_STICKY);
      check_no_abort(what);
    end
  endtask

  // The acknowledge of an accepted START crosses, but BUSY is never seen
  // before a core reset, because the two resolve in separate synchronizer
  // flops. The START counts until BUSY reads 1, so ABORT is set alone. The
  // reset lags the fall of the acknowledge by -1 to 1 cycles.
  task automatic test_flight_without_busy();
    int    rises_before;
    string what;

    for (int width = 1; width <= 2; width++) begin
      for (int lag = 1 - width; lag <= 1; lag++) begin
        what = $sformatf("acknowledge held %0d cycles without BUSY, core reset %0d cycles after its fall", width, lag);
        manual_core  = 1'b1;
        rises_before = request_rises;
        write_reg(ADDR_CTRL, CTRL_START);
        check_status(ST_STICKY | ST_BUSY, 32'h0, {what, ", after START"});
        if (request_rises != rises_before + 1) fail($sformatf("%s: %0d start requests, expected 1", what, request_rises - rises_before));

        forget();
        repeat (12) queue_read(ADDR_STATUS);
        fork
          begin
            start_acknowledge = 1'b1;
            repeat (width) @(negedge hclk);
            start_acknowledge = 1'b0;
          end
          begin
            repeat (width + lag) @(negedge hclk);
            core_reset = 1'b1;
          end
        join
        bus_idle();
        foreach (done_data[index]) begin
          if (done_data[index][0]) begin
            fail($sformatf("%s: BUSY read 1, STATUS 0x%03h", what, done_data[index]));
            break;
          end
        end

        repeat (4) @(negedge hclk);
        read_reg(ADDR_STATUS, status_after);
        if ((status_after & (ST_STICKY | ST_BUSY)) != ST_ABORT) fail($sformatf("%s: STATUS 0x%03h, expected ABORT alone", what, status_after));
        if (start_request !== 1'b0) fail($sformatf("%s: the start request is still raised", what));
        manual_core = 1'b0;
        release_core();
        write_reg(ADDR_STATUS, ST_STICKY);
        check_no_abort(what);
      end
    end
  endtask

  // A START refused with CFG_ERR leaves DONE, and ABORT, as they were
  task automatic test_config_refused();
    logic [11:0] address[8];
    logic [31:0] value[8];
    logic [31:0] restore[8];
    logic [31:0] flag;
    int          rises_before;
    string       flag_name;
    string       what;

    address[0] = ADDR_REPS;  value[0] = 32'd0;     restore[0] = 32'd1;
    address[1] = ADDR_REPS;  value[1] = 32'd13;    restore[1] = 32'd1;
    address[2] = ADDR_ROOTS; value[2] = 32'h0100;  restore[2] = 32'h0101;
    address[3] = ADDR_ROOTS; value[3] = 32'h018B;  restore[3] = 32'h0101;
    address[4] = ADDR_ROOTS; value[4] = 32'h0001;  restore[4] = 32'h0101;
    address[5] = ADDR_ROOTS; value[5] = 32'h8B01;  restore[5] = 32'h0101;
    address[6] = ADDR_ZONE;  value[6] = 32'd1;     restore[6] = 32'd0;
    address[7] = ADDR_ZONE;  value[7] = 32'd70;    restore[7] = 32'd0;

    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0) begin
        flag      = ST_DONE;
        flag_name = "DONE";
        start_sweep("DONE before refused STARTs");
        script(NEVER, 2, 8, NEVER);
      end
      else begin
        flag      = ST_ABORT;
        flag_name = "ABORT";
        start_sweep("ABORT before refused STARTs");
        script(NEVER, NEVER, NEVER, 2);
        release_core();
      end
      if ((status_after & ST_STICKY) != flag) fail($sformatf("%s before refused STARTs: STATUS 0x%03h", flag_name, status_after));
      repeat (4) @(negedge hclk);

      for (int item = 0; item < 8; item++) begin
        what = $sformatf("START refused for 0x%0h at 0x%03h with %s set", value[item], address[item], flag_name);
        write_reg(address[item], value[item]);
        rises_before = request_rises;
        write_reg(ADDR_CTRL, CTRL_START);
        check_status(ST_STICKY | ST_BUSY, flag | ST_CFG_ERR, what);
        if (request_rises != rises_before) fail($sformatf("%s: the refused START raised a start request", what));
        write_reg(address[item], restore[item]);
        write_reg(ADDR_STATUS, ST_CFG_ERR);
      end
      write_reg(ADDR_STATUS, ST_STICKY);
    end
  endtask

  // DONE, then a START refused with START_ERR while BUSY reads 1 or in the
  // first cycle in which it reads 0, then a core reset. The refused START
  // does not replace the finished one, so DONE stays alone without ABORT.
  task automatic test_refused_then_reset();
    longint done_read;
    longint busy_read;
    int     rises_before;
    string  what;

    start_sweep("refused START calibration");
    script(NEVER, 2, 8, 9);
    done_read = first_done_high;
    busy_read = first_busy_low;
    $display("refused START: DONE first read at %0d, BUSY 0 at %0d, CORE_RESET 1 at %0d", done_read, busy_read, first_reset_high);
    if (first_reset_high != busy_read + 1) fail($sformatf("refused START calibration: CORE_RESET first read 1 at %0d, expected %0d", first_reset_high, busy_read + 1));
    if ((status_after & (ST_STICKY | ST_BUSY)) != ST_DONE) fail($sformatf("refused START calibration: STATUS 0x%03h, expected DONE alone", status_after));
    release_core();
    write_reg(ADDR_STATUS, ST_STICKY);

    // BUSY held until the reset
    for (longint offset = done_read; offset <= done_read + 2; offset++) begin
      what = $sformatf("START refused %0d cycles after DONE is first read, then a core reset", offset - done_read);
      start_sweep(what);
      rises_before = request_rises;
      script(int'(offset), 2, NEVER, int'(offset) + 2);
      repeat (4) @(negedge hclk);
      if ((status_after & (ST_STICKY | ST_BUSY)) != (ST_DONE | ST_START_ERR) || request_rises != rises_before) begin
        fail($sformatf("%s: STATUS 0x%03h, %0d start requests, expected START_ERR beside DONE", what, status_after, request_rises - rises_before));
      end
      release_core();
      write_reg(ADDR_STATUS, ST_STICKY);
      check_no_abort(what);
    end

    // BUSY falls, and CORE_RESET follows a cycle later
    for (longint offset = busy_read - 1; offset <= busy_read; offset++) begin
      what = $sformatf("START refused %0d cycles after BUSY first reads 0, then CORE_RESET", offset - busy_read);
      start_sweep(what);
      rises_before = request_rises;
      script(int'(offset), 2, 8, 9);
      repeat (4) @(negedge hclk);
      if ((status_after & (ST_STICKY | ST_BUSY)) != (ST_DONE | ST_START_ERR) || request_rises != rises_before) begin
        fail($sformatf("%s: STATUS 0x%03h, %0d start requests, expected START_ERR beside DONE", what, status_after, request_rises - rises_before));
      end
      release_core();
      write_reg(ADDR_STATUS, ST_STICKY);
      check_no_abort(what);
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    repeat (3) @(negedge hclk);
    hrst = 1'b0;
    repeat (3) @(negedge hclk);

    test_registers();
    test_start_after_busy();
    test_busy_and_reset();
    test_reset_after_done();
    test_done_lost();
    test_start_lost();
    test_flight_without_busy();
    test_config_refused();
    test_refused_then_reset();

    if (errors == 0) begin
      $display("PASS prach_ahb_regs_tb");
      $finish;
    end
    else begin
      $fatal(1, "FAIL prach_ahb_regs_tb: %0d errors", errors);
    end
  end

  // A hang is a failure
  initial begin
    #200000;
    $fatal(1, "FAIL prach_ahb_regs_tb: timed out");
  end

endmodule
