// =============================================================================
// prach_ahb_error_tb.sv : unit testbench of the ERROR response outside the map
// =============================================================================

`timescale 1ns / 1ps

module prach_ahb_error_tb;

  import prach_pkg::*;

  // ===========================================================================
  // Register map and values
  // ===========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_VERSION    = 12'h004;
  localparam logic [11:0] ADDR_CTRL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_REPS       = 12'h010;
  localparam logic [11:0] ADDR_ROOTS      = 12'h014;
  localparam logic [11:0] ADDR_ZONE       = 12'h018;
  localparam logic [11:0] ADDR_SCALE      = 12'h01C;
  localparam logic [11:0] ADDR_THRESH     = 12'h020;
  localparam logic [11:0] ADDR_TAG        = 12'h024;
  localparam logic [11:0] ADDR_PERF_CORR  = 12'h028;
  localparam logic [11:0] ADDR_PERF_SWEEP = 12'h02C;
  localparam logic [11:0] ADDR_DETECTIONS = 12'h030;
  localparam logic [9:0]  LAST_WORD       = 10'h00C;

  localparam logic [31:0] ID_VALUE      = 32'h5052_4143;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0302;

  localparam logic [5:0]  ST_DONE      = 6'h01;
  localparam logic [5:0]  ST_CFG_ERR   = 6'h02;
  localparam logic [5:0]  ST_START_ERR = 6'h04;
  localparam logic [5:0]  ST_LEN_ERR   = 6'h08;
  localparam logic [5:0]  ST_MARK_ERR  = 6'h10;

  localparam logic [2:0]  SIZE_BYTE   = 3'b000;
  localparam logic [2:0]  SIZE_HALF   = 3'b001;
  localparam logic [2:0]  SIZE_WORD   = 3'b010;
  localparam logic [2:0]  SIZE_DOUBLE = 3'b011;

  localparam logic [1:0]  IDLE   = 2'b00;
  localparam logic [1:0]  BUSY   = 2'b01;
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam logic [1:0]  SEQ    = 2'b11;

  localparam real HCLK_PERIOD = 4.0;
  localparam real RESET_NS    = 20.0;

  // Figures that the core hands over with DONE
  localparam logic [15:0] CORE_CORRELATION = 16'h0773;
  localparam logic [31:0] CORE_SWEEP       = 32'h0001_2345;
  localparam logic [15:0] CORE_DETECTIONS  = 16'h0042;

  // A transfer waits at most this many cycles before a case gives up on it
  localparam int BUS_TIMEOUT = 200;

  int    errors = 0;
  int    cases = 0;
  int    cases_failed = 0;
  string case_name = "power_up";

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR: %s: %s", $realtime, case_name, message);
  endfunction

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  clk_period = 0.9042;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  // Unknown until power-up begins
  logic hresetn;
  logic rst_n = 1'b0;
  logic hrst;
  logic rst;
  logic ahb_reset_sync;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9042;
    #0.317;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Rising edges at 2 ns and then every 4 ns
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  prach_reset_sync u_ahb_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .test_mode  (1'b0),
    .reset_out  (hrst)
  );

  prach_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (1'b0),
    .reset_out  (rst)
  );

  prach_sync #(.WIDTH(1)) u_ahb_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (hrst),
    .data_out (ahb_reset_sync)
  );

  // ===========================================================================
  // Register block and the core's events
  // ===========================================================================

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        start_request;
  config_t     held_config;
  logic        pause;
  logic        done_request;
  logic        done_acknowledge;
  logic        length_error_request;
  logic        length_error_acknowledge;
  logic        mark_error_request;
  logic        mark_error_acknowledge;

  // The core stays busy, so every START is refused and no start handshake runs
  logic        core_busy = 1'b1;
  logic        done_pulse = 1'b0;
  logic        length_error_pulse = 1'b0;
  logic        mark_error_pulse = 1'b0;

  prach_ahb_regs dut (
    .hclk                     (hclk),
    .hrst                     (hrst),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hsize                (ahb_hsize),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (ahb_hready),
    .ahb_hrdata               (ahb_hrdata),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hresp                (ahb_hresp),
    .ahb_irq                  (ahb_irq),
    .start_request            (start_request),
    .held_config              (held_config),
    .start_acknowledge        (1'b0),
    .pause                    (pause),
    .core_reset               (rst),
    .core_busy                (core_busy),
    .core_armed               (1'b0),
    .done_request             (done_request),
    .done_acknowledge         (done_acknowledge),
    .length_error_request     (length_error_request),
    .length_error_acknowledge (length_error_acknowledge),
    .mark_error_request       (mark_error_request),
    .mark_error_acknowledge   (mark_error_acknowledge),
    .perf_correlation         (CORE_CORRELATION),
    .perf_sweep               (CORE_SWEEP),
    .perf_detections          (CORE_DETECTIONS)
  );

  prach_event_sender u_done_sender (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (done_pulse),
    .far_reset   (ahb_reset_sync),
    .acknowledge (done_acknowledge),
    .request     (done_request),
    .in_flight   ()
  );

  prach_event_sender u_length_error_sender (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (length_error_pulse),
    .far_reset   (ahb_reset_sync),
    .acknowledge (length_error_acknowledge),
    .request     (length_error_request),
    .in_flight   ()
  );

  prach_event_sender u_mark_error_sender (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (mark_error_pulse),
    .far_reset   (ahb_reset_sync),
    .acknowledge (mark_error_acknowledge),
    .request     (mark_error_request),
    .in_flight   ()
  );

  task automatic core_events();
    @(negedge clk);
    done_pulse         = 1'b1;
    length_error_pulse = 1'b1;
    mark_error_pulse   = 1'b1;
    @(negedge clk);
    done_pulse         = 1'b0;
    length_error_pulse = 1'b0;
    mark_error_pulse   = 1'b0;
  endtask

  // ===========================================================================
  // Interconnect and second slave
  // ===========================================================================

  typedef struct packed {
    logic [1:0]  trans;
    logic        other;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  waits;
    logic [15:0] id;
  } item_t;

  // The item in the address phase, which the master changes at falling edges
  item_t address_item = '0;

  // At power-up ahb_hready is unknown, then held at 1 by the interconnect
  // while its own reset lasts
  bit    ready_unknown = 1'b1;
  bit    ready_forced = 1'b0;
  logic  other_phase = 1'b0;
  int    other_wait = 0;

  assign ahb_hready = ready_unknown ? 1'bx :
                      ready_forced  ? 1'b1 :
                      other_phase   ? (other_wait == 0) : ahb_hreadyout;

  always @(posedge hclk) begin
    if (ahb_hready === 1'b1) begin
      other_phase <= address_item.other & address_item.trans[1];
      other_wait  <= (address_item.other & address_item.trans[1]) ? int'(address_item.waits) : 0;
    end
    else if (other_wait > 0) begin
      other_wait <= other_wait - 1;
    end
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // Values just before each rising edge, so that a reset edge close to it is
  // seen consistently
  clocking sampled @(posedge hclk);
    default input #1step;
    input hresetn, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_hwdata, ahb_irq, ahb_hsel, ahb_htrans;
    input pause, start_request;
  endclocking

  item_t bus_queue[$];
  item_t first_swap[int];
  item_t second_swap[int];
  bit    master_on = 1'b0;
  logic  ready_edge = 1'b0;
  int    next_id = 1;

  always @(sampled) ready_edge = sampled.ahb_hready;

  function automatic void present(input item_t item);
    address_item = item;
    ahb_hsel     = ~item.other;
    ahb_htrans   = item.trans;
    ahb_hwrite   = item.write;
    ahb_hsize    = item.size;
    ahb_haddr    = item.address;
  endfunction

  // An item ends its address phase at an edge with ahb_hready high. The
  // master sees the response 1 ns after it presents the next item, and in the
  // first and second cycle of an ERROR response it can then replace that
  // item, as an AHB-Lite master may issue, change or cancel a transfer there.
  int    swaps_made = 0;

  always @(negedge hclk) begin
    if (master_on) begin
      if (ready_edge === 1'b1) begin
        ahb_hwdata = (address_item.trans[1] && address_item.write) ? address_item.data : $urandom;
        present((bus_queue.size() > 0) ? bus_queue.pop_front() : '0);
      end
      #1.0;
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0 && first_swap.exists(int'(address_item.id))) begin
        present(first_swap[int'(address_item.id)]);
        swaps_made++;
      end
      else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && second_swap.exists(int'(address_item.id))) begin
        present(second_swap[int'(address_item.id)]);
        swaps_made++;
      end
    end
  end

  // Items of the running case, and whether each must be taken
  bit    planned[int];

  function automatic item_t make_item(input logic [1:0] trans, input bit write, input logic [11:0] address,
                                      input logic [2:0] size = SIZE_WORD, input logic [31:0] data = 32'hFFFF_FFFF,
                                      input bit other = 1'b0, input int waits = 0, input bit taken = 1'b1);
    item_t item;
    item.trans   = trans;
    item.other   = other;
    item.write   = write;
    item.size    = size;
    item.address = address;
    item.data    = write ? data : 32'h0;
    item.waits   = 4'(waits);
    item.id      = 16'(next_id);
    next_id++;
    planned[int'(item.id)] = taken && trans[1] && !other;
    return item;
  endfunction

  function automatic item_t write_item(input logic [11:0] address, input logic [31:0] data = 32'hFFFF_FFFF,
                                       input logic [2:0] size = SIZE_WORD);
    return make_item(NONSEQ, 1'b1, address, size, data);
  endfunction

  function automatic item_t read_item(input logic [11:0] address, input logic [2:0] size = SIZE_WORD);
    return make_item(NONSEQ, 1'b0, address, size);
  endfunction

  function automatic item_t other_item(input bit write, input int waits, input logic [11:0] address = 12'h034);
    return make_item(NONSEQ, write, address, SIZE_WORD, 32'h1234_5678, 1'b1, waits);
  endfunction

  function automatic item_t idle_item(input logic [11:0] address = 12'h034);
    return make_item(IDLE, 1'b0, address, SIZE_WORD, 32'h0, 1'b0, 0, 1'b0);
  endfunction

  // ===========================================================================
  // Register model and bus monitor
  // ===========================================================================

  // The model gives a register transfer a zero-wait OKAY, or wait states in
  // its data phase while the AHB reset synchronizer is asserted, and a
  // transfer outside the map its two ERROR cycles whatever the reset does.
  // The synchronizer is taken to be asserted from the fall of hresetn up to
  // the second edge after its rise.
  bit          model_on = 1'b0;
  bit          status_known = 1'b0;
  bit          version_checked = 1'b0;
  bit          no_unknown = 1'b0;
  longint      edges = 0;
  realtime     edge_time = 0.0;
  int          release_edges = 0;
  bit          in_reset;

  bit          data_ours = 1'b0;
  bit          data_error = 1'b0;
  int          data_cycle = 0;
  item_t       data_item;
  bit          first_before = 1'b0;
  bit          irq_expected = 1'b0;
  bit          irq_valid = 1'b0;

  config_t     model_config;
  logic        model_pause;
  logic        model_irq_enable;
  logic [5:0]  model_sticky;
  logic [15:0] model_correlation;
  logic [31:0] model_sweep;
  logic [15:0] model_detections;

  int          done_id[$];
  logic        done_response[$];
  longint      done_edge[$];
  logic [11:0] done_address[$];
  bit          done_write[$];

  function automatic bit unmapped(input logic [11:0] address);
    return address[11:2] > LAST_WORD;
  endfunction

  function automatic void model_reset();
    model_config      = '{reps: 4'd1, root_first: 8'd1, root_count: 8'd1, ncs: 8'd0, shift: 5'd0, factor: 16'h0A00, tag: 4'd0};
    model_pause       = 1'b0;
    model_irq_enable  = 1'b0;
    model_sticky      = '0;
    model_correlation = '0;
    model_sweep       = '0;
    model_detections  = '0;
  endfunction

  function automatic bit model_config_valid();
    return model_config.reps >= 1 && model_config.reps <= 12 && model_config.root_first >= 1 &&
           model_config.root_first <= 138 && model_config.root_count >= 1 && model_config.root_count <= 138 &&
           model_config.ncs != 1 && model_config.ncs <= 69;
  endfunction

  // Returns 1 and the word when the model knows it
  function automatic bit model_read(input logic [11:0] address, output logic [31:0] word);
    word = 32'h0;
    if (unmapped(address)) return 1'b1;
    case (address[11:2])
      ADDR_ID[11:2]:         word = ID_VALUE;
      ADDR_VERSION[11:2]:    begin word = VERSION_VALUE; return version_checked; end
      ADDR_CTRL[11:2]:       word = {29'd0, model_irq_enable, model_pause, 1'b0};
      ADDR_STATUS[11:2]:     begin word = {23'd0, 2'b00, 1'b0, model_sticky[4:0], 1'b1}; return status_known; end
      ADDR_REPS[11:2]:       word = {28'd0, model_config.reps};
      ADDR_ROOTS[11:2]:      word = {16'd0, model_config.root_count, model_config.root_first};
      ADDR_ZONE[11:2]:       word = {24'd0, model_config.ncs};
      ADDR_SCALE[11:2]:      word = {27'd0, model_config.shift};
      ADDR_THRESH[11:2]:     word = {16'd0, model_config.factor};
      ADDR_TAG[11:2]:        word = {28'd0, model_config.tag};
      ADDR_PERF_CORR[11:2]:  begin word = {16'd0, model_correlation}; return status_known; end
      ADDR_PERF_SWEEP[11:2]: begin word = model_sweep; return status_known; end
      default:               begin word = {16'd0, model_detections}; return status_known; end
    endcase
    return 1'b1;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    case (address[11:2])
      ADDR_CTRL[11:2]: begin
        model_pause      = data[1];
        model_irq_enable = data[2];
        if (data[0]) model_sticky |= model_config_valid() ? ST_START_ERR : ST_CFG_ERR;
      end
      ADDR_STATUS[11:2]: model_sticky &= ~data[6:1];
      ADDR_REPS[11:2]:   model_config.reps = data[3:0];
      ADDR_ROOTS[11:2]:  {model_config.root_count, model_config.root_first} = data[15:0];
      ADDR_ZONE[11:2]:   model_config.ncs = data[7:0];
      ADDR_SCALE[11:2]:  model_config.shift = data[4:0];
      ADDR_THRESH[11:2]: model_config.factor = data[15:0];
      ADDR_TAG[11:2]:    model_config.tag = data[3:0];
      default: ;
    endcase
  endfunction

  function automatic void complete(input logic response, input logic [31:0] read_data, input logic [31:0] write_data);
    logic [31:0] expected;
    bit          known;
    done_id.push_back(int'(data_item.id));
    done_response.push_back(response);
    done_edge.push_back(edges);
    done_address.push_back(data_item.address);
    done_write.push_back(data_item.write);
    if (!data_item.write) begin
      known = model_read(data_item.address, expected);
      if (known && read_data !== expected) begin
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", data_item.address, read_data, expected));
      end
    end
    else if (!data_error && data_item.size == SIZE_WORD && !in_reset) begin
      model_write(data_item.address, write_data);
    end
  endfunction

  always @(sampled) begin
    bit   first_now;
    bit   second_now;
    logic ready_wanted;
    logic response_wanted;
    bit   irq_next;

    edges++;
    edge_time = $realtime;
    in_reset  = sampled.hresetn !== 1'b1 || release_edges < 2;
    release_edges = (sampled.hresetn !== 1'b1) ? 0 : (release_edges < 2) ? release_edges + 1 : 2;

    if (model_on) begin
      // AHB-Lite rule, on the outputs alone
      first_now  = sampled.ahb_hreadyout === 1'b0 && sampled.ahb_hresp === 1'b1;
      second_now = sampled.ahb_hreadyout === 1'b1 && sampled.ahb_hresp === 1'b1;
      if (first_before && !second_now) begin
        fail($sformatf("AHB-Lite rule: a first ERROR cycle is followed by ahb_hreadyout %b, ahb_hresp %b",
                       sampled.ahb_hreadyout, sampled.ahb_hresp));
      end
      if (second_now && !first_before) fail("AHB-Lite rule: a second ERROR cycle without a first one before it");
      first_before = first_now;

      // Response of the cycle that ends here
      if (data_ours && data_error) begin
        ready_wanted    = data_cycle >= 2;
        response_wanted = 1'b1;
        if (sampled.ahb_hrdata !== 32'h0) fail($sformatf("ahb_hrdata 0x%08h in ERROR cycle %0d", sampled.ahb_hrdata, data_cycle));
      end
      else begin
        ready_wanted    = !(data_ours && in_reset);
        response_wanted = 1'b0;
      end
      if (sampled.ahb_hreadyout !== ready_wanted || sampled.ahb_hresp !== response_wanted) begin
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b in cycle %0d of %s, expected %b and %b", sampled.ahb_hreadyout,
                       sampled.ahb_hresp, data_cycle, data_ours ? $sformatf("the data phase at 0x%03h", data_item.address) :
                       "no data phase", ready_wanted, response_wanted));
      end
      if (data_ours && data_error && data_cycle > 2) fail("ERROR response longer than two cycles");

      // Outputs that follow the registers
      if (irq_valid && status_known && sampled.ahb_irq !== irq_expected) begin
        fail($sformatf("ahb_irq %b, expected %b", sampled.ahb_irq, irq_expected));
      end
      if (sampled.pause !== model_pause) fail($sformatf("pause %b, expected %b", sampled.pause, model_pause));
      if (sampled.start_request !== 1'b0) fail("start request raised while the core is busy");
      irq_next = !in_reset && model_irq_enable && (model_sticky != 0);

      // End of the data phase and the next address phase
      if (sampled.ahb_hready === 1'b1) begin
        if (data_ours) complete(sampled.ahb_hresp, sampled.ahb_hrdata, sampled.ahb_hwdata);
        data_ours  = sampled.ahb_hsel === 1'b1 && sampled.ahb_htrans[1] === 1'b1;
        data_item  = address_item;
        data_error = data_ours && unmapped(address_item.address);
        data_cycle = 1;
      end
      else if (sampled.ahb_hready === 1'b0) begin
        data_cycle++;
      end
      else begin
        fail("ahb_hready is unknown");
      end
      if (in_reset) model_reset();
      irq_expected = irq_next;
      irq_valid    = 1'b1;
    end
  end

  // No output of the block is unknown once the power-up rule is met
  always @(hclk) begin
    if (no_unknown && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq, start_request, pause, done_acknowledge,
                                  length_error_acknowledge, mark_error_acknowledge})) begin
      fail($sformatf("unknown output: ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata %h, ahb_irq %b, start_request %b, pause %b",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq, start_request, pause));
    end
  end

  // ===========================================================================
  // Case steps
  // ===========================================================================

  bit          case_changed;
  int          case_errors_before;
  bit          reset_running = 1'b0;

  function automatic realtime time_of(input longint target);
    return edge_time + real'(target - edges) * HCLK_PERIOD;
  endfunction

  // The second edge after a rise of hresetn at the given time
  function automatic longint release_edge(input realtime rise);
    longint target;
    target = edges;
    while (time_of(target) <= rise) target++;
    return target + 1;
  endfunction

  // The edge count moves at the same edge, so each wait steps past it
  task automatic wait_edge(input longint target);
    while (edges < target) begin
      @(posedge hclk);
      #0.01;
    end
  endtask

  // Queued just after edge - 1, so that the first item's address phase ends
  // at that edge when the bus is free
  task automatic queue_at(input longint target, input item_t items[$]);
    if (edges < target - 1) begin
      wait_edge(target - 1);
      #0.5;
    end
    foreach (items[index]) bus_queue.push_back(items[index]);
  endtask

  task automatic bus_idle(output bit hung);
    int waited;
    waited = 0;
    hung   = 1'b0;
    while (bus_queue.size() > 0 || address_item.trans[1] || data_ours || reset_running) begin
      @(negedge hclk);
      waited++;
      if (waited > BUS_TIMEOUT) begin
        hung = 1'b1;
        return;
      end
    end
    repeat (2) @(negedge hclk);
  endtask

  task automatic run_bus(input item_t items[$]);
    bit hung;
    foreach (items[index]) bus_queue.push_back(items[index]);
    bus_idle(hung);
    if (hung) fail("the bus did not become idle");
  endtask

  task automatic pulse_reset(input realtime fall, input realtime rise);
    reset_running = 1'b1;
    #(fall - $realtime);
    hresetn = 1'b0;
    #(rise - fall);
    hresetn = 1'b1;
    wait_edge(release_edge(rise));
    reset_running = 1'b0;
  endtask

  // Registers away from their reset values, every sticky bit but ABORT set,
  // and the figures of a DONE, so that an ignored write of ones would show
  task automatic load_registers();
    item_t items[$];
    items = '{write_item(ADDR_REPS, 32'h5), write_item(ADDR_ROOTS, 32'h0203), write_item(ADDR_ZONE, 32'h1),
              write_item(ADDR_CTRL, 32'h1), write_item(ADDR_ZONE, 32'h7), write_item(ADDR_SCALE, 32'h9),
              write_item(ADDR_THRESH, 32'h1357), write_item(ADDR_TAG, 32'hA), write_item(ADDR_CTRL, 32'h5)};
    run_bus(items);
    status_known = 1'b0;
    core_events();
    repeat (12) @(negedge hclk);
    model_sticky      |= ST_DONE | ST_LEN_ERR | ST_MARK_ERR;
    model_correlation  = CORE_CORRELATION;
    model_sweep        = CORE_SWEEP;
    model_detections   = CORE_DETECTIONS;
    status_known       = 1'b1;
    irq_valid          = 1'b0;
  endtask

  task automatic read_registers();
    item_t items[$];
    for (int word = 0; word <= int'(LAST_WORD); word++) items.push_back(read_item(12'(4 * word)));
    run_bus(items);
  endtask

  task automatic open_case(input string name, input bit changed, input bit load = 1'b1);
    case_name          = name;
    case_changed       = changed;
    case_errors_before = errors;
    if (load) load_registers();
    planned.delete();
    first_swap.delete();
    second_swap.delete();
    done_id.delete();
    done_response.delete();
    done_edge.delete();
    done_address.delete();
    done_write.delete();
    swaps_made = 0;
  endtask

  // Every planned transfer completes once, with ERROR exactly outside the
  // map, and every other is never taken. The registers must then read as
  // the model has them.
  task automatic close_case();
    bit    hung;
    int    count;
    string transcript;

    bus_idle(hung);
    if (hung) fail("the bus did not become idle");
    foreach (planned[id]) begin
      count = 0;
      foreach (done_id[index]) begin
        if (done_id[index] == id) count++;
      end
      if (planned[id] && count != 1) fail($sformatf("transfer %0d completed %0d times, expected once", id, count));
      if (!planned[id] && count != 0) fail($sformatf("transfer %0d was taken, although never held at an edge with ahb_hready high", id));
    end
    planned.delete();
    transcript = "";
    foreach (done_id[index]) begin
      transcript = {transcript, $sformatf(" %s 0x%03h %s at edge %0d;", done_write[index] ? "write" : "read",
                                          done_address[index], done_response[index] ? "ERROR" : "OKAY",
                                          done_edge[index] - done_edge[0])};
    end
    $display("%s:%s", case_name, transcript);
    read_registers();

    cases++;
    if (errors != case_errors_before) begin
      cases_failed++;
      recover();
    end
    $display("CASE %s %s %s", case_name, case_changed ? "changed" : "same", (errors == case_errors_before) ? "PASS" : "FAIL");
    case_name = "between cases";
  endtask

  // After a failed case the bus and the block are brought back to a known
  // state with a full AHB reset
  task automatic recover();
    bit hung;
    bus_queue.delete();
    first_swap.delete();
    second_swap.delete();
    @(negedge hclk);
    present('0);
    pulse_reset($realtime + 1.0, $realtime + 1.0 + RESET_NS + 4.0);
    bus_idle(hung);
  endtask

  // Responses of the case's own transfers
  task automatic check_responses(input item_t items[$]);
    foreach (items[index]) begin
      foreach (done_id[entry]) begin
        if (done_id[entry] == int'(items[index].id) && done_response[entry] !== (!items[index].other && unmapped(items[index].address))) begin
          fail($sformatf("transfer at 0x%03h ended with ahb_hresp %b", items[index].address, done_response[entry]));
        end
      end
    end
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // Power-up: the bus and ahb_hready are unknown up to the first edge that
  // the rule needs. hresetn rises after the second, 20.9 ns after its fall.
  task automatic power_up();
    item_t items[$];
    case_changed       = 1'b0;
    case_errors_before = errors;
    #0.1;
    hresetn = 1'b0;
    wait_edge(3);
    @(negedge hclk);
    master_on     = 1'b1;
    present(idle_item());
    ready_unknown = 1'b0;
    ready_forced  = 1'b1;
    wait_edge(5);
    #0.1;
    model_on   = 1'b1;
    no_unknown = 1'b1;
    model_reset();
    #(21.0 - $realtime);
    hresetn = 1'b1;
    ready_forced = 1'b0;
    rst_n = 1'b1;

    // A register access in the first cycle after the release
    items = '{read_item(ADDR_ID), write_item(ADDR_TAG, 32'h6), read_item(ADDR_TAG), read_item(ADDR_CTRL)};
    queue_at(release_edge(21.0), items);
    run_bus('{});
    repeat (16) @(negedge hclk);
    cases++;
    if (errors != case_errors_before) cases_failed++;
    $display("CASE power_up same %s", (errors == case_errors_before) ? "PASS" : "FAIL");
  endtask

  // One transfer outside the map, or one per byte lane or halfword
  task automatic single_case(input bit write, input logic [11:0] word, input logic [2:0] size);
    item_t items[$];
    int    lanes;
    string size_name;
    lanes     = (size == SIZE_BYTE) ? 4 : (size == SIZE_HALF) ? 2 : 1;
    size_name = (size == SIZE_BYTE) ? "byte" : (size == SIZE_HALF) ? "halfword" : "word";
    open_case($sformatf("%s_%s_0x%03h", write ? "write" : "read", size_name, word), 1'b1);
    for (int lane = 0; lane < lanes; lane++) begin
      if (write) items.push_back(write_item(word + 12'(lane * 4 / lanes), 32'hFFFF_FFFF, size));
      else items.push_back(read_item(word + 12'(lane * 4 / lanes), size));
    end
    items.push_back(read_item(ADDR_REPS));
    run_bus(items);
    check_responses(items);
    close_case();
  endtask

  // Transfers given as a list, with optional replacements in the ERROR
  // cycles of the transfer before them
  task automatic list_case(input string name, input bit changed, input item_t items[$]);
    open_case(name, changed);
    foreach (items[index]) planned[int'(items[index].id)] = items[index].trans[1] && !items[index].other;
    run_bus(items);
    check_responses(items);
    close_case();
  endtask

  // Each writable register at one word-address bit above the map. A decode
  // that drops the bit would write the register, so every write is read back
  // from the register, which must keep its value. Its data differs from the
  // register in every writable bit, and STATUS gets ones, since its bits are
  // cleared by writing 1.
  task automatic fold_case(input logic [11:0] lone_bit);
    logic [11:0] writable[8];
    item_t       items[$];
    logic [31:0] word;

    open_case($sformatf("write_fold_bit_0x%03h", lone_bit), 1'b1);
    writable = '{ADDR_CTRL, ADDR_STATUS, ADDR_REPS, ADDR_ROOTS, ADDR_ZONE, ADDR_SCALE, ADDR_THRESH, ADDR_TAG};
    foreach (writable[index]) begin
      void'(model_read(writable[index], word));
      items.push_back(write_item(lone_bit | writable[index], (writable[index] == ADDR_STATUS) ? 32'hFFFF_FFFF : ~word));
      items.push_back(read_item(writable[index]));
    end
    run_bus(items);
    check_responses(items);
    close_case();
  endtask

  task automatic check_swaps(input int expected);
    if (swaps_made != expected) fail($sformatf("the master replaced %0d pending items in ERROR cycles, expected %0d", swaps_made, expected));
  endtask

  // Back-to-back cases with replacements in the first or second ERROR cycle
  task automatic swap_cases();
    item_t items[$];
    item_t pending;
    item_t first;
    item_t second;

    open_case("cancelled_in_first_error_cycle", 1'b1);
    pending = make_item(NONSEQ, 1'b1, ADDR_REPS, SIZE_WORD, 32'hC, 1'b0, 0, 1'b0);
    first_swap[int'(pending.id)] = idle_item(ADDR_REPS);
    items = '{read_item(12'h034), pending, read_item(ADDR_REPS)};
    run_bus(items);
    check_swaps(1);
    close_case();

    open_case("issued_in_first_error_cycle", 1'b1);
    pending = idle_item(ADDR_REPS);
    first_swap[int'(pending.id)] = write_item(ADDR_REPS, 32'hB);
    items = '{read_item(12'h034), pending, read_item(ADDR_REPS)};
    run_bus(items);
    check_swaps(1);
    close_case();

    open_case("issued_in_first_error_cycle_only", 1'b1);
    pending = idle_item(ADDR_TAG);
    first   = make_item(NONSEQ, 1'b1, ADDR_TAG, SIZE_WORD, 32'h3, 1'b0, 0, 1'b0);
    first_swap[int'(pending.id)]  = first;
    second_swap[int'(first.id)]   = idle_item(ADDR_TAG);
    items = '{read_item(12'h03C), pending, read_item(ADDR_TAG)};
    run_bus(items);
    check_swaps(2);
    close_case();

    open_case("changed_in_first_error_cycle", 1'b1);
    pending = make_item(NONSEQ, 1'b1, ADDR_TAG, SIZE_WORD, 32'h5, 1'b0, 0, 1'b0);
    first_swap[int'(pending.id)] = write_item(ADDR_SCALE, 32'h11);
    items = '{write_item(12'hFFC), pending, read_item(ADDR_TAG), read_item(ADDR_SCALE)};
    run_bus(items);
    check_swaps(1);
    close_case();

    open_case("unmapped_issued_in_first_error_cycle", 1'b1);
    pending = idle_item(12'h040);
    first   = read_item(12'h034);
    first_swap[int'(pending.id)] = first;
    items = '{read_item(12'h040), pending, read_item(ADDR_REPS)};
    run_bus(items);
    check_swaps(1);
    check_responses('{first});
    close_case();

    open_case("unmapped_cancelled_in_first_error_cycle", 1'b1);
    pending = make_item(NONSEQ, 1'b1, 12'hFFC, SIZE_WORD, 32'hFFFF_FFFF, 1'b0, 0, 1'b0);
    first_swap[int'(pending.id)] = idle_item(12'hFFC);
    items = '{read_item(12'h034), pending, read_item(ADDR_ZONE)};
    run_bus(items);
    check_swaps(1);
    close_case();

    open_case("changed_in_second_error_cycle", 1'b1);
    pending = make_item(NONSEQ, 1'b1, ADDR_TAG, SIZE_WORD, 32'h5, 1'b0, 0, 1'b0);
    second  = write_item(ADDR_ROOTS, 32'h0A09);
    second_swap[int'(pending.id)] = second;
    items = '{read_item(12'h040), pending, read_item(ADDR_TAG), read_item(ADDR_ROOTS)};
    run_bus(items);
    check_swaps(1);
    close_case();
  endtask

  // hresetn falls at offset ns from the edge at which the address phase of
  // the transfer outside the map ends, and is held for the minimum length.
  // Ahead of it is a zero-wait transfer to the second slave, or a read of a
  // register. A register write is addressed in the second ERROR cycle. The
  // release is followed by transfers from its first edge.
  task automatic fall_case(input real offset, input bit register_ahead, input logic [11:0] address, input bit write);
    item_t  items[$];
    item_t  after[$];
    longint base;
    realtime fall;

    open_case($sformatf("fall_%s_%s_0x%03h_at_%s%0.1fns", register_ahead ? "behind_register" : "behind_other",
                        write ? "write" : "read", address, (offset < 0.0) ? "" : "+", offset), 1'b1);
    base = edges + 10;
    fall = time_of(base + 1) + offset;
    items = '{register_ahead ? read_item(ADDR_THRESH) : other_item(1'b1, 0),
              write ? write_item(address) : read_item(address),
              write_item(ADDR_THRESH, 32'h2468), read_item(ADDR_THRESH), read_item(ADDR_REPS)};
    after = '{write_item(12'h03C), write_item(ADDR_REPS, 32'h9), read_item(ADDR_REPS), read_item(ADDR_THRESH)};
    fork
      pulse_reset(fall, fall + RESET_NS);
    join_none
    queue_at(base, items);
    queue_at(release_edge(fall + RESET_NS), after);
    close_case();
  endtask

  // hresetn rises at offset ns from the edge at which the address phase of
  // the transfer outside the map ends, after the minimum length low
  task automatic rise_case(input real offset);
    item_t  items[$];
    item_t  after[$];
    longint base;
    realtime rise;

    open_case($sformatf("rise_at_%s%0.1fns", (offset < 0.0) ? "" : "+", offset), 1'b1);
    base = edges + 12;
    rise = time_of(base) + offset;
    items = '{read_item(12'h040), write_item(ADDR_THRESH, 32'h4321), read_item(ADDR_THRESH), write_item(12'hFFC),
              read_item(ADDR_THRESH)};
    after = '{read_item(12'h034), write_item(ADDR_REPS, 32'hC), read_item(ADDR_REPS)};
    fork
      pulse_reset(rise - RESET_NS - 1.0, rise);
    join_none
    queue_at(base, items);
    queue_at(release_edge(rise), after);
    close_case();
  endtask

  // The second slave holds ahb_hready low while the transfer outside the
  // map waits, and hresetn falls during those wait states
  task automatic fall_during_other_wait();
    item_t   items[$];
    longint  base;
    realtime fall;

    open_case("fall_during_wait_of_other_slave", 1'b1);
    base = edges + 10;
    fall = time_of(base) + 6.0;
    items = '{other_item(1'b1, 4), read_item(12'h034), write_item(ADDR_THRESH, 32'h0246), read_item(ADDR_THRESH)};
    fork
      pulse_reset(fall, fall + RESET_NS);
    join_none
    queue_at(base, items);
    queue_at(release_edge(fall + RESET_NS), '{read_item(ADDR_REPS)});
    close_case();
  endtask

  // Register transfers alone in the AHB reset keep their wait states
  task automatic register_reset_case(input string name, input real offset, input bit other_ahead);
    item_t   items[$];
    longint  base;
    realtime fall;

    open_case(name, 1'b0);
    base = edges + 10;
    fall = time_of(base + 1) + offset;
    items = '{other_ahead ? other_item(1'b0, 3) : read_item(ADDR_TAG), write_item(ADDR_THRESH, 32'h1111),
              read_item(ADDR_THRESH), write_item(ADDR_REPS, 32'h3, SIZE_HALF), read_item(ADDR_REPS)};
    fork
      pulse_reset(fall, fall + RESET_NS);
    join_none
    queue_at(base, items);
    queue_at(release_edge(fall + RESET_NS), '{write_item(ADDR_SCALE, 32'h1F), read_item(ADDR_SCALE)});
    close_case();
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    logic [11:0] words[4];
    logic [11:0] lone_bits[6];
    real         offsets[$];

    $display("clk period %0.4f ns", clk_period);
    model_reset();
    power_up();
    repeat (20) @(negedge hclk);

    // The first transfer outside the map after power-up
    list_case("first_error_after_power_up", 1'b1, '{read_item(12'hFFC), read_item(ADDR_REPS)});

    // VERSION
    version_checked = 1'b1;
    list_case("version", 1'b1, '{read_item(ADDR_VERSION), write_item(ADDR_VERSION, 32'h0), read_item(ADDR_VERSION)});
    version_checked = 1'b0;

    // Each class of word outside the map, each size, both directions
    words = '{12'h034, 12'h03C, 12'h040, 12'hFFC};
    foreach (words[index]) begin
      for (int write = 0; write < 2; write++) begin
        single_case(write[0], words[index], SIZE_BYTE);
        single_case(write[0], words[index], SIZE_HALF);
        single_case(write[0], words[index], SIZE_WORD);
      end
    end

    // Words that a partial decode would take for a register
    list_case("write_aliases", 1'b1, '{write_item(12'h048), write_item(12'h04C), write_item(12'h050),
                                       write_item(12'h054), write_item(12'h058), write_item(12'h05C),
                                       write_item(12'h060), write_item(12'h064), write_item(12'h408),
                                       write_item(12'h40C), write_item(12'h410), write_item(12'h808),
                                       write_item(12'h80C), write_item(12'hC20), write_item(12'h0C8, 32'hFFFF_FFFF, SIZE_BYTE)});
    list_case("read_aliases", 1'b1, '{read_item(12'h040), read_item(12'h044), read_item(12'h400), read_item(12'h404),
                                      read_item(12'h800), read_item(12'hC04), read_item(12'h07C)});

    // Each word-address bit above the map alone, over the ID word
    lone_bits = '{12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800};
    foreach (lone_bits[index]) begin
      list_case($sformatf("read_lone_bit_0x%03h", lone_bits[index]), 1'b1, '{read_item(lone_bits[index]), read_item(ADDR_REPS)});
      list_case($sformatf("write_lone_bit_0x%03h", lone_bits[index]), 1'b1, '{write_item(lone_bits[index]), read_item(ADDR_REPS)});
    end

    // The same bits over the writable registers
    foreach (lone_bits[index]) fold_case(lone_bits[index]);

    // Back to back
    list_case("register_then_unmapped", 1'b1, '{write_item(ADDR_REPS, 32'h7), read_item(12'h034), read_item(ADDR_REPS)});
    list_case("unmapped_then_register", 1'b1, '{read_item(12'hFFC), write_item(ADDR_THRESH, 32'h2468), read_item(ADDR_THRESH)});
    list_case("unmapped_then_unmapped", 1'b1, '{write_item(12'h040), read_item(12'h034), write_item(12'hFFC),
                                                read_item(12'h03C), read_item(ADDR_TAG)});
    list_case("burst_across_map_end", 1'b1, '{make_item(NONSEQ, 1'b0, ADDR_PERF_CORR), make_item(SEQ, 1'b0, ADDR_PERF_SWEEP),
                                              make_item(SEQ, 1'b0, ADDR_DETECTIONS), make_item(SEQ, 1'b0, 12'h034),
                                              make_item(SEQ, 1'b0, 12'h038), make_item(NONSEQ, 1'b1, ADDR_TAG, SIZE_WORD, 32'h2),
                                              make_item(SEQ, 1'b1, 12'h028), make_item(SEQ, 1'b1, 12'h02C),
                                              make_item(SEQ, 1'b1, 12'h030), make_item(SEQ, 1'b1, 12'h034),
                                              make_item(SEQ, 1'b1, 12'h038), read_item(ADDR_TAG)});
    list_case("busy_then_seq_outside_map", 1'b1, '{make_item(NONSEQ, 1'b0, ADDR_DETECTIONS), make_item(BUSY, 1'b0, 12'h034),
                                                   make_item(BUSY, 1'b1, 12'h034), make_item(SEQ, 1'b0, 12'h034),
                                                   read_item(ADDR_REPS)});
    swap_cases();
    list_case("wait_of_other_slave_before", 1'b1, '{other_item(1'b1, 3), read_item(12'h034), other_item(1'b0, 2),
                                                    write_item(12'h040), read_item(ADDR_REPS)});
    list_case("other_slave_in_error_cycles", 1'b1, '{read_item(12'hFFC), other_item(1'b0, 2), write_item(12'h03C),
                                                     other_item(1'b1, 0), write_item(12'hFFC), read_item(ADDR_ZONE)});

    // Outcomes that release 1.7 keeps
    list_case("idle_and_busy_outside_map", 1'b0, '{idle_item(12'h034), make_item(BUSY, 1'b0, 12'h034, SIZE_WORD, 32'h0, 1'b0, 0, 1'b0),
                                                   make_item(IDLE, 1'b1, 12'hFFC, SIZE_WORD, 32'hFFFF_FFFF, 1'b0, 0, 1'b0),
                                                   make_item(BUSY, 1'b1, 12'h040, SIZE_WORD, 32'hFFFF_FFFF, 1'b0, 0, 1'b0),
                                                   read_item(ADDR_REPS),
                                                   make_item(BUSY, 1'b1, ADDR_REPS, SIZE_WORD, 32'hFFFF_FFFF, 1'b0, 0, 1'b0),
                                                   read_item(ADDR_REPS)});
    list_case("register_sizes", 1'b0, '{write_item(ADDR_REPS, 32'h3, SIZE_BYTE), write_item(ADDR_REPS, 32'h4, SIZE_HALF),
                                        write_item(ADDR_CTRL, 32'h1, SIZE_BYTE), write_item(ADDR_STATUS, 32'hFF, SIZE_HALF),
                                        write_item(ADDR_THRESH, 32'hFFFF, SIZE_DOUBLE), read_item(ADDR_REPS, SIZE_BYTE),
                                        read_item(12'h012, SIZE_HALF), read_item(12'h023, SIZE_BYTE), read_item(ADDR_REPS)});
    list_case("other_slave_outside_map", 1'b0, '{other_item(1'b1, 0, 12'h034), other_item(1'b0, 2, 12'hFFC),
                                                 other_item(1'b1, 1, 12'h040), read_item(ADDR_REPS)});
    register_reset_case("register_reset_in_data_phase", 2.0, 1'b0);
    register_reset_case("register_reset_before_address", -2.0, 1'b0);
    register_reset_case("register_reset_behind_other_slave", -3.0, 1'b1);

    // hresetn falling around and inside each ERROR cycle
    offsets = '{-4.1, -2.0, -0.1, 0.1, 2.0, 3.9, 4.1, 6.0, 7.9, 8.1, 10.0};
    foreach (offsets[index]) fall_case(offsets[index], 1'b0, 12'h034, index % 2);
    offsets = '{-0.1, 0.1, 3.9, 4.1, 7.9};
    foreach (offsets[index]) fall_case(offsets[index], 1'b1, 12'hFFC, index % 2);
    fall_during_other_wait();

    // hresetn rising so that the release lands before, inside and after
    // each ERROR cycle
    offsets = '{-8.1, -4.1, -2.0, -0.1, 0.1, 2.0, 3.9, 4.1, 6.0, 7.9, 8.1};
    foreach (offsets[index]) rise_case(offsets[index]);

    $display("SUMMARY %0d cases, %0d failed, %0d errors", cases, cases_failed, errors);
    if (errors == 0) begin
      $display("PASS prach_ahb_error_tb");
      $finish;
    end
    else begin
      $fatal(1, "FAIL prach_ahb_error_tb: %0d errors", errors);
    end
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL prach_ahb_error_tb: watchdog");
  end

endmodule
