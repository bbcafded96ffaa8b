// -----------------------------------------------------------------------------
// kagu_rau_tb.sv  Self-checking top-level testbench of kagu_rau
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module kagu_rau_tb;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic         clk = 1'b0;
  logic         csr_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;

  logic         req_valid = 1'b0;
  logic [255:0] req_data = '0;
  logic         req_ready;
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic         rsp_ready = 1'b0;
  logic         evt_valid;
  logic [127:0] evt_data;
  logic         evt_ready = 1'b0;

  logic         miss_valid;
  logic [39:0]  miss_addr;
  logic [3:0]   miss_id;
  logic         miss_credit = 1'b0;
  logic         fill_valid = 1'b0;
  logic [3:0]   fill_id = '0;
  logic [511:0] fill_data = '0;
  logic         fill_credit;
  logic         wb_valid;
  logic [39:0]  wb_addr;
  logic [511:0] wb_data;
  logic         wb_credit = 1'b0;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kagu_rau dut (
    .clk          (clk),
    .csr_clk      (csr_clk),
    .rst_n        (rst_n),
    .csr_rst_n    (csr_rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_ready    (rsp_ready),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .evt_ready    (evt_ready),
    .miss_valid   (miss_valid),
    .miss_addr    (miss_addr),
    .miss_id      (miss_id),
    .miss_credit  (miss_credit),
    .fill_valid   (fill_valid),
    .fill_id      (fill_id),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .wb_valid     (wb_valid),
    .wb_addr      (wb_addr),
    .wb_data      (wb_data),
    .wb_credit    (wb_credit),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam bit [11:0] ID_ADDRESS              = 12'h000;
  localparam bit [11:0] STATUS_ADDRESS          = 12'h004;
  localparam bit [11:0] WINDOW_BASE_LO_ADDRESS  = 12'h010;
  localparam bit [11:0] WINDOW_BASE_HI_ADDRESS  = 12'h014;
  localparam bit [11:0] WINDOW_LIMIT_LO_ADDRESS = 12'h018;
  localparam bit [11:0] WINDOW_LIMIT_HI_ADDRESS = 12'h01C;
  localparam bit [11:0] EVENT_AGE_ADDRESS       = 12'h020;
  localparam bit [11:0] COUNTER_CLEAR_ADDRESS   = 12'h030;
  localparam bit [11:0] REQUESTS_ADDRESS        = 12'h040;
  localparam bit [11:0] HITS_ADDRESS            = 12'h044;
  localparam bit [11:0] MISSES_ADDRESS          = 12'h048;
  localparam bit [11:0] WINDOW_ERRORS_ADDRESS   = 12'h04C;
  localparam bit [11:0] EVENTS_ADDRESS          = 12'h050;
  localparam bit [11:0] WRITEBACKS_ADDRESS      = 12'h054;
  localparam bit [11:0] STRAY_FILLS_ADDRESS     = 12'h058;
  localparam bit [11:0] EXCESS_CREDITS_ADDRESS  = 12'h05C;
  localparam bit [31:0] ID_VALUE                = 32'h4B52_0002;

  localparam bit [1:0]  OKAY   = 2'd0;
  localparam bit [1:0]  SLVERR = 2'd2;

  // bench counts, in the order of the counters they bound
  localparam int ACCEPTED        = 0;
  localparam int INSIDE_ACCEPTED = 1;
  localparam int INSIDE_ANSWERED = 2;
  localparam int ERROR_ACCEPTED  = 3;
  localparam int ERROR_ANSWERED  = 4;
  localparam int EVENT_COUNT     = 5;
  localparam int WRITEBACK_COUNT = 6;
  localparam int MISS_COUNT      = 7;
  localparam int STRAY_COUNT     = 8;
  localparam int EXCESS_COUNT    = 9;
  localparam int COUNTS          = 10;

  localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;

  typedef longint counts_t [COUNTS];

  typedef kr_tb_stimulus::request_t request_t;

  // ===========================================================================
  // Run state
  // ===========================================================================
  realtime     period = 0.888889;
  string       test_name = "workload";
  bit          trace = 1'b0;
  int          seed = 1;
  longint      cycle = 0;
  longint      watchdog_limit = 120000;
  kr_tb_model  model;
  kr_tb_fabric fabric;
  kr_tb_stimulus stimulus;

  // core reset tracking
  int          core_low_edges = 0;
  int          core_high_edges = 0;
  bit          core_live = 1'b0;
  bit          core_in_reset = 1'b0;
  longint      core_reset_first_edge = NEVER;
  longint      core_resume_edge = NEVER;
  longint      reset_end_edge = -1;
  bit          awaiting_ready = 1'b0;
  longint      init_done_cycle = NEVER;
  longint      axil_blocked_from = NEVER;
  bit          reset_garbage = 1'b0;
  bit          resume_probe = 1'b0;
  bit          reset_keep_valid = 1'b0;

  // register reset tracking
  int          csr_low_edges = 0;
  int          csr_high_edges = 0;
  bit          csr_live = 1'b0;
  bit          csr_in_reset = 1'b0;
  int          csr_accesses = 0;

  // request generator
  request_t    presented;
  int          presented_id = 0;
  int unsigned request_sequence = 0;
  bit          req_taken = 1'b0;

  // receivers
  int          rsp_ready_rate = 100;
  int          evt_ready_rate = 100;
  bit          rsp_stall = 1'b0;
  bit          evt_stall = 1'b0;

  // fabric injections
  bit          fill_is_stray = 1'b0;
  int          inject_miss_credits = 0;
  int          inject_wb_credits = 0;

  // response, event and link bookkeeping
  bit          rsp_waiting = 1'b0;
  bit [127:0]  rsp_waiting_data = '0;
  bit          evt_waiting = 1'b0;
  bit [127:0]  evt_waiting_data = '0;
  longint      accept_total = 0;
  longint      response_total = 0;
  longint      last_accept = 0;
  bit          no_miss_expected = 1'b0;
  bit          latency_on = 1'b0;
  longint      latency_max = 0;
  bit          probe_on = 1'b0;
  int          probe_bank = 0;
  longint      probe_accept[bit [42:0]];
  bit [42:0]   probe_event_word[$];
  longint      probe_event_cycle[$];

  // counters: running bench counts, one snapshot per cycle, and the last clear
  counts_t     counts;
  counts_t     totals;
  bit [63:0]   digest = 64'd0;
  counts_t     count_ring [64];
  counts_t     clear_low;
  counts_t     clear_high;
  bit          clear_idle = 1'b1;

  // register model
  bit [31:0]   base_low = 32'h0000_0000;
  bit [31:0]   base_high = 32'h0000_0000;
  bit [31:0]   limit_low = 32'hFFFF_FFFF;
  bit [31:0]   limit_high = 32'h0000_00FF;
  bit [31:0]   event_age = 32'h0000_0100;
  bit          event_age_either = 1'b0;
  bit [31:0]   event_age_other = 32'h0;

  // register access slots
  int          response_delay_limit = 3;
  bit          write_taken_by_thread = 1'b0;
  bit          read_taken_by_thread = 1'b0;
  longint      clear_started = -1;
  longint      clear_answered = -1;
  bit          write_busy = 1'b0;
  bit [11:0]   write_slot_address = '0;
  bit [31:0]   write_slot_data = '0;
  bit [3:0]    write_slot_strobes = '0;
  bit          read_busy = 1'b0;
  bit [11:0]   read_slot_address = '0;
  bit [31:0]   read_slot_value = '0;

  // AXI4-Lite monitor
  bit          write_address_taken = 1'b0;
  bit          write_data_taken = 1'b0;
  bit          read_open = 1'b0;
  longint      write_taken_cycle = 0;
  longint      read_taken_cycle = 0;
  bit          write_in_core_reset = 1'b0;
  bit          read_in_core_reset = 1'b0;
  bit          b_waiting = 1'b0;
  bit [1:0]    b_waiting_response = 2'd0;
  bit          r_waiting = 1'b0;
  bit [33:0]   r_waiting_data = '0;
  longint      aw_count = 0;
  longint      w_count = 0;
  longint      b_count = 0;
  longint      ar_count = 0;
  longint      r_count = 0;
  bit [1:0]    last_b_response = 2'd0;
  bit [31:0]   last_r_data = 32'd0;
  bit [1:0]    last_r_response = 2'd0;
  longint      last_b_cycle = 0;
  longint      last_r_cycle = 0;
  bit          last_b_core_reset = 1'b0;
  bit          last_r_core_reset = 1'b0;

  // ===========================================================================
  // Common functions
  // ===========================================================================
  function automatic bit [63:0] random64();
    return stimulus.random64();
  endfunction

  function automatic int below(int limit);
    return stimulus.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  function automatic void bump(int index);
    counts[index]++;
    totals[index]++;
  endfunction

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, text);
    $fatal(1, "BENCH FAIL");
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      csr_clk = ~csr_clk;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Drivers (falling clk edge)
  // ===========================================================================
  function automatic void present(request_t request);
    bit [63:0] filler;
    int        identifier;
    forever begin
      request_sequence++;
      identifier = int'((request_sequence * 32'd40503) & 32'hFFFF);
      if (!model.operations.exists(identifier)) break;
    end
    filler = random64();
    req_data = {random64(), request.mask, request.operand, filler[2:0], request.word,
                identifier[15:0], request.opcode};
    req_valid = 1'b1;
    presented = request;
    presented_id = identifier;
  endfunction

  function automatic void drive_request();
    request_t request;
    if (req_valid && !req_taken) begin
      if (rst_n || reset_keep_valid) return;
      req_valid = 1'b0;
      return;
    end
    req_taken = 1'b0;
    req_valid = 1'b0;
    if (!rst_n || cycle + 1 < core_resume_edge) return;
    if (stimulus.next_request(cycle + 1, request)) present(request);
  endfunction

  function automatic void drive_receivers();
    rsp_ready = !rsp_stall && chance(rsp_ready_rate);
    evt_ready = !evt_stall && chance(evt_ready_rate);
  endfunction

  function automatic void drive_fabric();
    bit         valid;
    bit [3:0]   identifier;
    bit [511:0] data;
    bit         stray;
    bit         miss_pulse;
    bit         wb_pulse;
    bit [63:0]  bits;
    fill_valid = 1'b0;
    fill_is_stray = 1'b0;
    miss_credit = 1'b0;
    wb_credit = 1'b0;

    // Inputs while the core is in reset must be ignored, so some runs
    // drive random traffic there.
    if (!rst_n || cycle + 1 < core_resume_edge) begin
      if (reset_garbage && cycle + 1 >= core_reset_first_edge + 3) begin
        bits = random64();
        fill_valid = bits[0];
        fill_id = bits[7:4];
        fill_data = {8{random64()}};
        miss_credit = bits[1];
        wb_credit = bits[2];
      end
      return;
    end

    // First edge after the reset: a stray fill and an excess credit on each link.
    if (resume_probe && cycle + 1 == core_resume_edge) begin
      bits = random64();
      fill_valid = 1'b1;
      fill_id = bits[3:0];
      fill_data = {8{random64()}};
      fill_is_stray = 1'b1;
      fabric.fill_credits--;
      miss_credit = 1'b1;
      wb_credit = 1'b1;
      return;
    end

    fabric.drive(cycle + 1, valid, identifier, data, stray, miss_pulse, wb_pulse);
    fill_valid = valid;
    fill_id = identifier;
    fill_data = data;
    fill_is_stray = stray;
    miss_credit = miss_pulse;
    wb_credit = wb_pulse;
    if (!miss_pulse && inject_miss_credits > 0) begin
      miss_credit = 1'b1;
      inject_miss_credits--;
    end
    if (!wb_pulse && inject_wb_credits > 0) begin
      wb_credit = 1'b1;
      inject_wb_credits--;
    end
  endfunction

  always @(negedge clk) begin
    if (model != null) begin
      drive_request();
      drive_receivers();
      drive_fabric();
    end
  end

  // ===========================================================================
  // Core monitor (rising clk edge)
  // ===========================================================================
  function automatic void accept_presented(bit discard);
    bit in_window;
    req_taken = 1'b1;
    if (discard) return;
    in_window = stimulus.inside_window(presented.word[42:3], stimulus.window_base, stimulus.window_limit);
    if (!model.accept(presented_id, presented.opcode, presented.word, presented.operand,
                      presented.mask, in_window, cycle))
      fail(model.message);
    bump(ACCEPTED);
    if (trace) $display("trace %0d accept %04h %011h %0d", cycle, presented_id, presented.word, presented.opcode);
    digest = (digest ^ {presented.word, presented.opcode, 3'd0, 16'(presented_id)}) * 64'h0000_0100_0000_01B3 + 64'(cycle);
    if (in_window) bump(INSIDE_ACCEPTED);
    else bump(ERROR_ACCEPTED);
    accept_total++;
    last_accept = cycle;
    if (probe_on && in_window && presented.word[2:0] == 3'(probe_bank)) probe_accept[presented.word] = cycle;
  endfunction

  function automatic void observe_response();
    longint accepted_at;
    bit     in_window;
    if (rsp_valid !== 1'b1) begin
      if (rsp_valid !== 1'b0) fail("rsp_valid unknown");
      if (rsp_waiting) fail("rsp_valid fell before its transfer");
      return;
    end
    if ($isunknown(rsp_data)) fail("rsp_data unknown while rsp_valid is high");
    if (rsp_data[127:82] != '0) fail($sformatf("rsp_data bits 127:82 not zero: %032h", rsp_data));
    if (rsp_data[81:80] > 2'd1) fail($sformatf("response status %0d", rsp_data[81:80]));
    if (rsp_data[81:80] == 2'd1 && rsp_data[63:0] != 64'd0)
      fail($sformatf("window error with old word %016h", rsp_data[63:0]));
    if (rsp_waiting && rsp_data != rsp_waiting_data)
      fail($sformatf("rsp_data changed while waiting: %032h to %032h", rsp_waiting_data, rsp_data));
    if (!rsp_ready) begin
      rsp_waiting = 1'b1;
      rsp_waiting_data = rsp_data;
      return;
    end
    rsp_waiting = 1'b0;
    if (!model.respond(int'(rsp_data[79:64]), rsp_data[81:80], rsp_data[63:0], accepted_at, in_window))
      fail(model.message);
    if (in_window) begin
      // window errors leave in acceptance order with hits
      if (model.oldest_error() >= 0 && model.oldest_error() < accepted_at)
        fail($sformatf("response to the request of cycle %0d overtook a window error of cycle %0d",
                       accepted_at, model.oldest_error()));
      if (accepted_at < model.last_error_answered &&
          !(fabric.last_fill.exists(model.answered_line) && fabric.last_fill[model.answered_line] > accepted_at - 40))
        fail($sformatf("request of cycle %0d answered after a later window error without waiting for a fill",
                       accepted_at));
      bump(INSIDE_ANSWERED);
    end else begin
      bump(ERROR_ANSWERED);
    end
    response_total++;
    if (trace) $display("trace %0d response %032h", cycle, rsp_data);
    digest = (digest ^ rsp_data[63:0] ^ {rsp_data[81:64], 46'd0}) * 64'h0000_0100_0000_01B3 + 64'(cycle);
    if (latency_on && cycle - accepted_at > latency_max) latency_max = cycle - accepted_at;
  endfunction

  function automatic void observe_event();
    if (evt_valid !== 1'b1) begin
      if (evt_valid !== 1'b0) fail("evt_valid unknown");
      if (evt_waiting) fail("evt_valid fell before its transfer");
      return;
    end
    if ($isunknown(evt_data)) fail("evt_data unknown while evt_valid is high");
    if (evt_data[127:107] != '0) fail($sformatf("evt_data bits 127:107 not zero: %032h", evt_data));
    if (evt_data[63:0] == 64'd0) fail($sformatf("event with no bits for word %011h", evt_data[106:64]));
    if (evt_waiting && evt_data != evt_waiting_data)
      fail($sformatf("evt_data changed while waiting: %032h to %032h", evt_waiting_data, evt_data));
    if (!evt_ready) begin
      evt_waiting = 1'b1;
      evt_waiting_data = evt_data;
      return;
    end
    evt_waiting = 1'b0;
    if (trace) $display("trace %0d event %032h", cycle, evt_data);
    if (!model.take_event(evt_data[106:64], evt_data[63:0], cycle)) fail(model.message);
    bump(EVENT_COUNT);
    if (probe_on && evt_data[66:64] == 3'(probe_bank)) begin
      probe_event_word.push_back(evt_data[106:64]);
      probe_event_cycle.push_back(cycle);
    end
  endfunction

  function automatic void observe_links();
    // miss
    if (miss_valid === 1'b1) begin
      if ($isunknown({miss_addr, miss_id})) fail("miss_addr or miss_id unknown while miss_valid is high");
      if (trace) $display("trace %0d miss %0d %010h", cycle, miss_id, miss_addr);
      if (no_miss_expected) fail($sformatf("miss for line %010h on a cache-resident workload", miss_addr));
      if (!fabric.take_miss(miss_id, miss_addr, model.fabric_line(miss_addr), cycle)) fail(fabric.message);
      if (!model.line_wanted(miss_addr))
        fail($sformatf("miss for line %010h that no outstanding request in_window the window needs", miss_addr));
      bump(MISS_COUNT);
    end else if (miss_valid !== 1'b0) fail("miss_valid unknown");

    // writeback
    if (wb_valid === 1'b1) begin
      if ($isunknown({wb_addr, wb_data})) fail("wb_addr or wb_data unknown while wb_valid is high");
      if (trace) $display("trace %0d writeback %010h", cycle, wb_addr);
      if (!fabric.take_writeback(wb_addr, cycle)) fail(fabric.message);
      if (!model.take_writeback(wb_addr, wb_data)) fail(model.message);
      bump(WRITEBACK_COUNT);
    end else if (wb_valid !== 1'b0) fail("wb_valid unknown");

    // fill credit
    if (fill_credit === 1'b1) begin
      if (trace) $display("trace %0d fill credit", cycle);
      if (!fabric.take_fill_credit()) fail(fabric.message);
    end else if (fill_credit !== 1'b0) fail("fill_credit unknown");

    // inputs taken at this edge
    if (fill_valid && fill_is_stray) begin
      bump(STRAY_COUNT);
      model.fabric_error(cycle);
    end
    if (miss_credit && fabric.miss_credit_pulse()) begin
      bump(EXCESS_COUNT);
      model.fabric_error(cycle);
    end
    if (wb_credit && fabric.wb_credit_pulse()) begin
      bump(EXCESS_COUNT);
      model.fabric_error(cycle);
    end
  endfunction

  function automatic void observe_core(bit discard_request);
    if ($isunknown(req_ready)) fail("req_ready unknown");
    if (req_valid && req_ready === 1'b1) accept_presented(discard_request);
    if (awaiting_ready) begin
      if (req_ready === 1'b1) begin
        if (cycle - reset_end_edge < 256)
          fail($sformatf("req_ready high %0d cycles after the core reset, before tag clearing ends",
                         cycle - reset_end_edge));
        awaiting_ready = 1'b0;
        init_done_cycle = cycle;
      end else if (cycle - reset_end_edge > 301) begin
        fail("req_ready still low 300 cycles after the core reset");
      end
    end
    observe_response();
    observe_event();
    observe_links();
  endfunction

  function automatic void check_core_quiet();
    if ({req_ready, rsp_valid, evt_valid, miss_valid, wb_valid, fill_credit} !== 6'd0)
      fail($sformatf("core outputs not idle in reset: ready %b rsp %b evt %b miss %b wb %b fill_credit %b",
                     req_ready, rsp_valid, evt_valid, miss_valid, wb_valid, fill_credit));
  endfunction

  // Edge 3 of a core reset: everything in flight is lost, the fabric resets
  // with the block and the registers return to their reset values.
  function automatic void enter_core_reset();
    core_in_reset = 1'b1;
    core_live = 1'b0;
    axil_blocked_from = cycle[0] ? cycle : cycle + 1;
    model.reset();
    fabric.reset();
    rsp_waiting = 1'b0;
    evt_waiting = 1'b0;
    awaiting_ready = 1'b0;
    init_done_cycle = NEVER;
    for (int index = 0; index < COUNTS; index++) counts[index] = 0;
    clear_low = counts;
    clear_high = counts;
    clear_idle = 1'b1;
    base_low = 32'h0000_0000;
    base_high = 32'h0000_0000;
    limit_low = 32'hFFFF_FFFF;
    limit_high = 32'h0000_00FF;
    event_age = 32'h0000_0100;
    event_age_either = 1'b0;
    stimulus.window_base = 40'h00_0000_0000;
    stimulus.window_limit = 40'hFF_FFFF_FFFF;
    stimulus.window_changing = 1'b0;
    if (write_address_taken || write_data_taken) write_in_core_reset = 1'b1;
    if (read_open) read_in_core_reset = 1'b1;
  endfunction

  function automatic void core_edge();
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    // edges 1 to 3 of a reset still carry ordinary transfers
    if (core_low_edges == 1) axil_blocked_from = NEVER;
    if (core_low_edges >= 1 && core_low_edges <= 3) begin
      if (core_live) observe_core(core_low_edges == 3);
      if (core_low_edges == 3) enter_core_reset();
      return;
    end

    if (core_in_reset) begin
      check_core_quiet();
      if (core_high_edges == 3) begin
        core_in_reset = 1'b0;
        core_live = 1'b1;
        reset_end_edge = cycle;
        awaiting_ready = 1'b1;
        observe_core(1'b0);
      end
      return;
    end

    if (core_live) observe_core(1'b0);
  endfunction

  // ===========================================================================
  // AXI4-Lite monitor (rising csr_clk edge)
  // ===========================================================================
  function automatic void check_csr_quiet();
    if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'd0)
      fail($sformatf("register port not idle in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
  endfunction

  function automatic void observe_axil(bit discard);
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit blocked;

    if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
      fail("AXI4-Lite ready or valid unknown");

    // The port refuses handshakes from the first csr_clk edge after the
    // core domain enters reset until it leaves it.
    blocked = cycle > axil_blocked_from && cycle < core_resume_edge;
    if (blocked && {axil_awready, axil_wready, axil_arready} != 3'd0)
      fail($sformatf("AXI4-Lite ready high while the core domain is in reset (blocked from %0d, core edges low %0d high %0d)",
                     axil_blocked_from, core_low_edges, core_high_edges));

    // write response
    if (axil_bvalid) begin
      if (!(write_address_taken && write_data_taken)) fail("axil_bvalid without a write in progress");
      if ($isunknown(axil_bresp) || (axil_bresp != OKAY && axil_bresp != SLVERR))
        fail($sformatf("axil_bresp %b", axil_bresp));
      if (b_waiting && axil_bresp != b_waiting_response) fail("axil_bresp changed while waiting");
      if (axil_bready) begin
        if (trace) $display("trace %0d axi write response %0d", cycle, axil_bresp);
        b_waiting = 1'b0;
        write_address_taken = 1'b0;
        write_data_taken = 1'b0;
        last_b_response = axil_bresp;
        last_b_cycle = cycle;
        last_b_core_reset = write_in_core_reset;
        b_count++;
        csr_accesses++;
      end else begin
        b_waiting = 1'b1;
        b_waiting_response = axil_bresp;
      end
    end else begin
      if (b_waiting) fail("axil_bvalid fell before its handshake");
      if (write_address_taken && write_data_taken && !write_in_core_reset && core_live &&
          cycle - write_taken_cycle > 18)
        fail("write response not valid within 8 csr_clk cycles");
    end

    // read response
    if (axil_rvalid) begin
      if (!read_open) fail("axil_rvalid without a read in progress");
      if ($isunknown({axil_rresp, axil_rdata}) || (axil_rresp != OKAY && axil_rresp != SLVERR))
        fail($sformatf("axil_rresp %b", axil_rresp));
      if (axil_rresp == SLVERR && axil_rdata != 32'd0) fail($sformatf("SLVERR read with data %08h", axil_rdata));
      if (r_waiting && {axil_rresp, axil_rdata} != r_waiting_data) fail("read response changed while waiting");
      if (axil_rready) begin
        if (trace) $display("trace %0d axi read response %0d %08h", cycle, axil_rresp, axil_rdata);
        r_waiting = 1'b0;
        read_open = 1'b0;
        last_r_data = axil_rdata;
        last_r_response = axil_rresp;
        last_r_cycle = cycle;
        last_r_core_reset = read_in_core_reset;
        r_count++;
        csr_accesses++;
      end else begin
        r_waiting = 1'b1;
        r_waiting_data = {axil_rresp, axil_rdata};
      end
    end else begin
      if (r_waiting) fail("axil_rvalid fell before its handshake");
      if (read_open && !read_in_core_reset && core_live && cycle - read_taken_cycle > 18)
        fail("read response not valid within 8 csr_clk cycles");
    end

    // address and data handshakes
    aw_handshake = axil_awvalid && axil_awready;
    w_handshake = axil_wvalid && axil_wready;
    ar_handshake = axil_arvalid && axil_arready;
    if (discard) return;
    if ((aw_handshake || w_handshake) && read_open) fail("write handshake while a read is in progress");
    if (ar_handshake && (write_address_taken || write_data_taken))
      fail("read handshake while a write is in progress");
    if (aw_handshake) begin
      if (write_address_taken) fail("second write address taken before the response");
      write_address_taken = 1'b1;
      aw_count++;
    end
    if (w_handshake) begin
      if (write_data_taken) fail("second write data taken before the response");
      write_data_taken = 1'b1;
      w_count++;
    end
    if ((aw_handshake || w_handshake) && write_address_taken && write_data_taken) begin
      write_taken_cycle = cycle;
      write_in_core_reset = !core_live;
    end
    if (ar_handshake) begin
      read_open = 1'b1;
      read_taken_cycle = cycle;
      read_in_core_reset = !core_live;
      ar_count++;
    end
  endfunction

  // Edge 3 of a register reset abandons the access in progress.
  function automatic void enter_csr_reset();
    csr_in_reset = 1'b1;
    csr_live = 1'b0;
    write_address_taken = 1'b0;
    write_data_taken = 1'b0;
    read_open = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    csr_accesses = 0;
  endfunction

  function automatic void csr_edge();
    if (csr_rst_n === 1'b0) begin
      csr_low_edges++;
      csr_high_edges = 0;
    end else begin
      csr_high_edges++;
      csr_low_edges = 0;
    end

    if (csr_low_edges >= 1 && csr_low_edges <= 3) begin
      if (csr_live) observe_axil(csr_low_edges == 3);
      if (csr_low_edges == 3) enter_csr_reset();
      return;
    end

    if (csr_in_reset) begin
      check_csr_quiet();
      if (csr_high_edges == 3) begin
        csr_in_reset = 1'b0;
        csr_live = 1'b1;
      end
      return;
    end

    if (csr_live) observe_axil(1'b0);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (model != null) begin
      core_edge();
      if (cycle[0]) csr_edge();
      count_ring[int'(cycle % 64)] = counts;
      if (cycle > watchdog_limit) fail("watchdog: run did not finish");
    end
  end

  // ===========================================================================
  // Test thread timing
  // ===========================================================================
  // The register servers act a little later in the cycle than the test
  // thread, so a request posted by the test thread is seen in the same cycle.
  task automatic server_tick();
    @(posedge clk);
    #(period * 0.3);
  endtask

  task automatic server_csr_tick();
    server_tick();
    while (!cycle[0]) server_tick();
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================
  task automatic axil_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobes,
                            output bit [1:0] response, output bit done, output longint taken,
                            output longint answered, output bit in_reset);
    int     order;
    int     gap;
    int     delay;
    longint aw_start;
    longint w_start;
    longint b_start;
    longint start;
    order = below(3);
    gap = below(3);
    delay = below(response_delay_limit);
    done = 1'b0;
    response = 2'd0;
    taken = 0;
    answered = 0;
    in_reset = 1'b0;
    server_csr_tick();
    aw_start = aw_count;
    w_start = w_count;
    b_start = b_count;
    // A channel that is not yet valid, or already taken, carries noise, so
    // that only the payload of the handshake edge can reach a register.
    axil_awaddr = (order != 2) ? address : 12'($urandom);
    axil_wdata = (order != 1) ? data : $urandom;
    axil_wstrb = (order != 1) ? strobes : 4'($urandom);
    axil_awvalid = (order != 2);
    axil_wvalid = (order != 1);
    axil_bready = (delay == 0) && chance(50);
    start = cycle;
    forever begin
      server_csr_tick();
      if (!csr_rst_n) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        return;
      end
      if (aw_count != aw_start && axil_awvalid) begin
        axil_awvalid = 1'b0;
        axil_awaddr = 12'($urandom);
      end
      if (w_count != w_start && axil_wvalid) begin
        axil_wvalid = 1'b0;
        axil_wdata = $urandom;
        axil_wstrb = 4'($urandom);
      end
      if (order == 1 && aw_count != aw_start && w_count == w_start && !axil_wvalid) begin
        if (gap == 0) begin
          axil_wvalid = 1'b1;
          axil_wdata = data;
          axil_wstrb = strobes;
        end else begin
          gap--;
        end
      end
      if (order == 2 && w_count != w_start && aw_count == aw_start && !axil_awvalid) begin
        if (gap == 0) begin
          axil_awvalid = 1'b1;
          axil_awaddr = address;
        end else begin
          gap--;
        end
      end
      if (aw_count != aw_start && w_count != w_start) begin
        taken = write_taken_cycle;
        if (delay == 0) axil_bready = 1'b1;
        else delay--;
      end
      if (b_count != b_start) begin
        axil_bready = 1'b0;
        response = last_b_response;
        answered = last_b_cycle;
        in_reset = last_b_core_reset;
        done = 1'b1;
        return;
      end
      if (cycle - start > 800) fail($sformatf("AXI4-Lite write to %03h did not complete", address));
    end
  endtask

  task automatic axil_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                           output bit done, output longint taken, output longint answered,
                           output bit in_reset);
    int     delay;
    longint ar_start;
    longint r_start;
    longint start;
    delay = below(response_delay_limit);
    done = 1'b0;
    data = 32'd0;
    response = 2'd0;
    taken = 0;
    answered = 0;
    in_reset = 1'b0;
    server_csr_tick();
    ar_start = ar_count;
    r_start = r_count;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = (delay == 0) && chance(50);
    start = cycle;
    forever begin
      server_csr_tick();
      if (!csr_rst_n) begin
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        return;
      end
      if (ar_count != ar_start) begin
        if (axil_arvalid) axil_araddr = 12'($urandom);
        axil_arvalid = 1'b0;
        taken = read_taken_cycle;
        if (delay == 0) axil_rready = 1'b1;
        else delay--;
      end
      if (r_count != r_start) begin
        axil_rready = 1'b0;
        data = last_r_data;
        response = last_r_response;
        answered = last_r_cycle;
        in_reset = last_r_core_reset;
        done = 1'b1;
        return;
      end
      if (cycle - start > 800) fail($sformatf("AXI4-Lite read of %03h did not complete", address));
    end
  endtask

  // ===========================================================================
  // Register model and checks
  // ===========================================================================
  function automatic bit mapped(bit [11:0] address);
    case (address & 12'hFFC)
      ID_ADDRESS, STATUS_ADDRESS, WINDOW_BASE_LO_ADDRESS, WINDOW_BASE_HI_ADDRESS,
      WINDOW_LIMIT_LO_ADDRESS, WINDOW_LIMIT_HI_ADDRESS, EVENT_AGE_ADDRESS, COUNTER_CLEAR_ADDRESS,
      REQUESTS_ADDRESS, HITS_ADDRESS, MISSES_ADDRESS, WINDOW_ERRORS_ADDRESS, EVENTS_ADDRESS,
      WRITEBACKS_ADDRESS, STRAY_FILLS_ADDRESS, EXCESS_CREDITS_ADDRESS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobes);
    bit [31:0] value;
    value = old_value;
    for (int index = 0; index < 4; index++) begin
      if (strobes[index]) value[8*index +: 8] = data[8*index +: 8];
    end
    return value;
  endfunction

  function automatic void apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes);
    case (address & 12'hFFC)
      WINDOW_BASE_LO_ADDRESS:  base_low = merge(base_low, data, strobes);
      WINDOW_BASE_HI_ADDRESS:  base_high = merge(base_high, data, strobes) & 32'hFF;
      WINDOW_LIMIT_LO_ADDRESS: limit_low = merge(limit_low, data, strobes);
      WINDOW_LIMIT_HI_ADDRESS: limit_high = merge(limit_high, data, strobes) & 32'hFF;
      EVENT_AGE_ADDRESS:       event_age = merge(event_age, data, strobes) & 32'hFFFF;
      default: ;
    endcase
  endfunction

  function automatic bit window_register(bit [11:0] address);
    return (address & 12'hFF0) == 12'h010;
  endfunction

  function automatic bit block_idle_now();
    return model.outstanding() == 0 && !(req_valid && !req_taken);
  endfunction

  task automatic perform_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes);
    bit [1:0] response;
    bit       done;
    longint   taken;
    longint   answered;
    bit       in_reset;
    bit       idle_before;
    bit [31:0] saved[4];
    longint   wait_start;

    // announce a window change, then wait for a presented request that it could affect
    if (window_register(address)) begin
      saved = '{base_low, base_high, limit_low, limit_high};
      apply_write(address, data, strobes);
      stimulus.next_base = {base_high[7:0], base_low};
      stimulus.next_limit = {limit_high[7:0], limit_low};
      {base_low, base_high, limit_low, limit_high} = {saved[0], saved[1], saved[2], saved[3]};
      stimulus.window_changing = 1'b1;
      wait_start = cycle;
      while (req_valid && !req_taken && !stimulus.unambiguous(presented.word[42:3])) begin
        server_tick();
        if (cycle - wait_start > 5000) fail("request ahead of a window write never accepted");
      end
    end

    idle_before = block_idle_now();
    if ((address & 12'hFFC) == COUNTER_CLEAR_ADDRESS) clear_started = cycle;
    if ((address & 12'hFFC) == COUNTER_CLEAR_ADDRESS && strobes[0] && data[0]) model.fabric_clear_started();
    axil_write(address, data, strobes, response, done, taken, answered, in_reset);
    if ((address & 12'hFFC) == COUNTER_CLEAR_ADDRESS) clear_answered = cycle;

    // A write abandoned by a register reset takes effect once or not at all.
    if (!done && (address & 12'hFFC) == EVENT_AGE_ADDRESS) begin
      event_age_either = 1'b1;
      event_age_other = merge(event_age, data, strobes) & 32'hFFFF;
    end
    if (!done || in_reset) begin
      if (trace && done) $display("trace %0d write to %03h across a core reset answered %0d", cycle, address, response);
      stimulus.window_changing = 1'b0;
      return;
    end
    if (response != (mapped(address) ? OKAY : SLVERR))
      fail($sformatf("write to %03h answered %0d", address, response));
    apply_write(address, data, strobes);
    stimulus.window_base = {base_high[7:0], base_low};
    stimulus.window_limit = {limit_high[7:0], limit_low};
    stimulus.window_changing = 1'b0;
    if ((address & 12'hFFC) == EVENT_AGE_ADDRESS) event_age_either = 1'b0;
    if ((address & 12'hFFC) == COUNTER_CLEAR_ADDRESS && strobes[0] && data[0]) begin
      clear_low = count_ring[int'((taken - 4) % 64)];
      clear_high = counts;
      clear_idle = idle_before && block_idle_now();
      model.fabric_clear(taken - 4, cycle);
    end
  endtask

  function automatic void check_range(string name, longint value, longint low, longint high);
    if (low < 0) low = 0;
    if (value < low || value > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endfunction

  function automatic void check_status(bit [31:0] value, longint taken, longint answered, bit clear_overlaps);
    longint oldest;
    bit     init_done;
    bit     idle;
    int     expected_flag;
    init_done = value[0];
    idle = value[1];
    if (value[31:3] != 29'd0) fail($sformatf("STATUS reads %08h", value));
    expected_flag = model.fabric_flag(taken, clear_overlaps);
    if (expected_flag >= 0 && value[2] != expected_flag[0])
      fail($sformatf("STATUS.FABRIC_ERROR reads %0d, expected %0d", value[2], expected_flag));
    if (value[2] && !clear_overlaps) model.fabric_flag_seen(answered);
    if (init_done_cycle != NEVER && taken > init_done_cycle + 4 && !init_done)
      fail("STATUS.INIT_DONE is 0 after req_ready rose");
    if (reset_end_edge >= 0 && answered < reset_end_edge + 256 && init_done)
      fail("STATUS.INIT_DONE is 1 before tag clearing can have finished");
    if (idle && !init_done) fail("STATUS.IDLE is 1 before tag clearing finished");
    if (idle) begin
      oldest = model.oldest_outstanding();
      if (oldest >= 0 && oldest <= taken - 4)
        fail($sformatf("STATUS.IDLE is 1 while the request accepted at cycle %0d is outstanding", oldest));
      oldest = model.oldest_unreported();
      if (oldest >= 0 && oldest <= taken - 4)
        fail($sformatf("STATUS.IDLE is 1 while newly set bits of cycle %0d are unreported", oldest));
    end
  endfunction

  function automatic void check_read(bit [11:0] address, bit [31:0] value, bit [1:0] response,
                                     longint taken, longint answered);
    counts_t low;
    counts_t high;
    bit      idle_read;
    bit      clear_overlaps;
    if (!mapped(address)) begin
      if (response != SLVERR || value != 32'd0)
        fail($sformatf("read of unmapped %03h gave %08h response %0d", address, value, response));
      return;
    end
    if (response != OKAY) fail($sformatf("read of %03h answered %0d", address, response));
    low = count_ring[int'((taken - 4) % 64)];
    high = counts;

    // a read overlapping a counter clear may see either side of it
    clear_overlaps = clear_started > clear_answered || clear_answered + 2 >= taken;
    if ((address & 12'hFFC) >= REQUESTS_ADDRESS && clear_overlaps) return;
    idle_read = clear_idle && model.outstanding() == 0 && counts[ACCEPTED] == low[ACCEPTED];
    case (address & 12'hFFC)
      ID_ADDRESS:              if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
      STATUS_ADDRESS:          check_status(value, taken, answered, clear_overlaps);
      WINDOW_BASE_LO_ADDRESS:  if (value != base_low) fail($sformatf("WINDOW_BASE_LO reads %08h, expected %08h", value, base_low));
      WINDOW_BASE_HI_ADDRESS:  if (value != base_high) fail($sformatf("WINDOW_BASE_HI reads %08h, expected %08h", value, base_high));
      WINDOW_LIMIT_LO_ADDRESS: if (value != limit_low) fail($sformatf("WINDOW_LIMIT_LO reads %08h, expected %08h", value, limit_low));
      WINDOW_LIMIT_HI_ADDRESS: if (value != limit_high) fail($sformatf("WINDOW_LIMIT_HI reads %08h, expected %08h", value, limit_high));
      EVENT_AGE_ADDRESS: begin
        if (event_age_either && value == event_age_other) event_age = value;
        if (value != event_age) fail($sformatf("EVENT_AGE reads %08h, expected %08h", value, event_age));
        event_age_either = 1'b0;
      end
      COUNTER_CLEAR_ADDRESS:   if (value != 32'd0) fail($sformatf("COUNTER_CLEAR reads %08h", value));
      REQUESTS_ADDRESS:
        check_range("REQUESTS", value, low[ACCEPTED] - clear_high[ACCEPTED], high[ACCEPTED] - clear_low[ACCEPTED]);
      HITS_ADDRESS:
        check_range("HITS", value, low[INSIDE_ANSWERED] - clear_high[INSIDE_ACCEPTED],
                    high[INSIDE_ACCEPTED] - clear_low[INSIDE_ANSWERED]);
      MISSES_ADDRESS:
        check_range("MISSES", value, idle_read ? high[MISS_COUNT] - clear_high[MISS_COUNT] : 0,
                    high[INSIDE_ACCEPTED] - clear_low[INSIDE_ANSWERED]);
      WINDOW_ERRORS_ADDRESS:
        check_range("WINDOW_ERRORS", value, low[ERROR_ANSWERED] - clear_high[ERROR_ACCEPTED],
                    high[ERROR_ACCEPTED] - clear_low[ERROR_ANSWERED]);
      EVENTS_ADDRESS:
        check_range("EVENTS", value, low[EVENT_COUNT] - clear_high[EVENT_COUNT], high[EVENT_COUNT] - clear_low[EVENT_COUNT]);
      WRITEBACKS_ADDRESS:
        check_range("WRITEBACKS", value, low[WRITEBACK_COUNT] - clear_high[WRITEBACK_COUNT],
                    high[WRITEBACK_COUNT] - clear_low[WRITEBACK_COUNT]);
      STRAY_FILLS_ADDRESS: begin
        check_range("STRAY_FILLS", value, low[STRAY_COUNT] - clear_high[STRAY_COUNT], high[STRAY_COUNT] - clear_low[STRAY_COUNT]);
        if (!model.fabric_counter_read(1'b1, value, taken, answered)) fail(model.message);
      end
      EXCESS_CREDITS_ADDRESS: begin
        check_range("EXCESS_CREDITS", value, low[EXCESS_COUNT] - clear_high[EXCESS_COUNT],
                    high[EXCESS_COUNT] - clear_low[EXCESS_COUNT]);
        if (!model.fabric_counter_read(1'b0, value, taken, answered)) fail(model.message);
      end
      default: ;
    endcase
  endfunction

  task automatic perform_read(bit [11:0] address, output bit [31:0] value);
    bit [1:0] response;
    bit       done;
    longint   taken;
    longint   answered;
    bit       in_reset;
    axil_read(address, value, response, done, taken, answered, in_reset);
    if (!done) return;
    if (in_reset) begin
      if (trace) $display("trace %0d read of %03h across a core reset answered %0d", cycle, address, response);
      if (response == OKAY && (address & 12'hFFC) == ID_ADDRESS && value != ID_VALUE)
        fail($sformatf("ID reads %08h", value));
      return;
    end
    check_read(address, value, response, taken, answered);
  endtask

  initial begin
    forever begin
      server_tick();
      if (write_busy) begin
        perform_write(write_slot_address, write_slot_data, write_slot_strobes);
        write_busy = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      server_tick();
      if (read_busy) begin
        perform_read(read_slot_address, read_slot_value);
        read_busy = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Traffic control
  // ===========================================================================
  function automatic longint activity_deadline();
    longint latest;
    latest = last_accept;
    if (fabric.last_activity > latest) latest = fabric.last_activity;
    return latest + 1000;
  endfunction

  // ===========================================================================
  // Test thread
  // ===========================================================================
  // The test thread lives in a class so that its tasks stay single copies
  // instead of being expanded at every call.
  class test_steps;

    // The test thread acts a quarter period after each rising clk edge, so it
    // never races the monitor or the drivers.
    task automatic tick(int count = 1);
      repeat (count) begin
        @(posedge clk);
        #(period / 4.0);
      end
    endtask

    task automatic csr_tick();
      tick();
      while (!cycle[0]) tick();
    endtask

    // Register accesses are posted to one server process per direction, so
    // that a read and a write can be offered together.
    task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobes = 4'hF);
      while (write_taken_by_thread) tick();
      write_taken_by_thread = 1'b1;
      write_slot_address = address;
      write_slot_data = data;
      write_slot_strobes = strobes;
      write_busy = 1'b1;
      while (write_busy) tick();
      write_taken_by_thread = 1'b0;
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] value);
      while (read_taken_by_thread) tick();
      read_taken_by_thread = 1'b1;
      read_slot_address = address;
      read_busy = 1'b1;
      while (read_busy) tick();
      value = read_slot_value;
      read_taken_by_thread = 1'b0;
    endtask

    task automatic read_check(bit [11:0] address);
      bit [31:0] value;
      read_register(address, value);
    endtask

    task automatic read_counters();
      for (bit [11:0] address = REQUESTS_ADDRESS; address <= EXCESS_CREDITS_ADDRESS; address += 4)
        read_check(address);
    endtask

    task automatic read_all_registers();
      read_check(ID_ADDRESS);
      read_check(STATUS_ADDRESS);
      for (bit [11:0] address = WINDOW_BASE_LO_ADDRESS; address <= EVENT_AGE_ADDRESS; address += 4)
        read_check(address);
      read_check(COUNTER_CLEAR_ADDRESS);
      read_counters();
    endtask

    task automatic set_window(bit [39:0] base, bit [39:0] limit);
      write_register(WINDOW_BASE_LO_ADDRESS, base[31:0]);
      write_register(WINDOW_BASE_HI_ADDRESS, {24'd0, base[39:32]});
      write_register(WINDOW_LIMIT_LO_ADDRESS, limit[31:0]);
      write_register(WINDOW_LIMIT_HI_ADDRESS, {24'd0, limit[39:32]});
    endtask

    task automatic clear_counters();
      write_register(COUNTER_CLEAR_ADDRESS, 32'd1);
    endtask

    // every queued request taken and every outstanding one answered
    task automatic wait_answers();
      longint deadline;
      deadline = cycle + 20000;
      while (stimulus.directed.size() > 0 || (req_valid && !req_taken) || model.outstanding() > 0) begin
        tick();
        if (cycle > deadline || (stimulus.directed.size() == 0 && cycle > activity_deadline() + 1000))
          fail($sformatf("%0d requests never answered (%0d still queued)", model.outstanding(), stimulus.directed.size()));
      end
    endtask

    // Stop traffic and wait until STATUS.IDLE reads 1, which must happen
    // within 1,000 cycles of the last request or fabric transfer.
    task automatic drain();
      bit [31:0] status;
      stimulus.traffic_on = 1'b0;
      fabric.hold_fills = 1'b0;
      fabric.hold_wb_credits = 1'b0;
      fabric.held_lines.delete();
      foreach (fabric.reads[index]) begin
        if (fabric.reads[index].due > cycle + 2000) fabric.reads[index].due = cycle + 10;
      end
      rsp_stall = 1'b0;
      evt_stall = 1'b0;
      rsp_ready_rate = 100;
      evt_ready_rate = 100;
      wait_answers();
      while (!model.events_complete() || fabric.busy()) begin
        tick();
        if (cycle > activity_deadline()) begin
          void'(model.events_complete());
          fail($sformatf("not idle 1,000 cycles after the last transfer: %s", model.message));
        end
      end
      forever begin
        axil_read_status(status);
        if (status[1]) break;
        if (cycle > activity_deadline()) fail("STATUS.IDLE still 0 1,000 cycles after the last transfer");
      end
      if (!model.events_complete()) fail($sformatf("idle with unreported bits: %s", model.message));
      if (fabric.fill_credits != 2) fail($sformatf("idle with %0d of 2 fill credits returned", fabric.fill_credits));
    endtask

    task automatic axil_read_status(output bit [31:0] status);
      read_register(STATUS_ADDRESS, status);
    endtask

    task automatic preload(bit [39:0] lines[$]);
      foreach (lines[index]) stimulus.queue_word(stimulus.random_word(lines[index]), 0);
      wait_answers();
    endtask

    // Every word touched since the reset is read back with a zero mask, which
    // leaves it unchanged, and its old word is checked.
    task automatic readback();
      bit [42:0] words[$];
      bit [1:0]  opcode;
      bit [63:0] operand;
      if (stimulus.window_base != 40'd0 || stimulus.window_limit != '1) set_window(40'd0, '1);
      foreach (model.words[word]) words.push_back(word);
      foreach (words[index]) begin
        opcode = 2'(below(4));
        operand = random64();
        stimulus.queue_exact(opcode, words[index], operand, 64'd0, 0);
      end
      drain();
    endtask

    task automatic expect_accepts(int expected, int cycles, string what);
      longint accepted_before;
      accepted_before = accept_total;
      tick(cycles);
      if (accept_total - accepted_before != expected)
        fail($sformatf("%s: %0d requests accepted, expected exactly %0d", what, accept_total - accepted_before, expected));
    endtask

    // With fills held, exactly 64 requests park (replay buffer) and exactly
    // 16 distinct lines miss (miss entries) before the input stops.
    task automatic capacity_probe();
      bit [39:0] lines[$];
      bit [42:0] words[$];
      bit [42:0] word;
      int        slot;
      fabric.hold_fills = 1'b1;
      for (int index = 0; index < 8; index++) lines.push_back(stimulus.fresh_line(index * 31 + 3));
      for (int index = 0; index < 64; index++) words.push_back(stimulus.random_word(lines[index % 8]));
      for (int index = words.size() - 1; index > 0; index--) begin
        slot = below(index + 1);
        word = words[slot];
        words[slot] = words[index];
        words[index] = word;
      end
      foreach (words[index]) stimulus.queue_word(words[index], 0);
      stimulus.queue_word(stimulus.random_word(stimulus.fresh_line(250)), 0);
      expect_accepts(64, 300, "requests parked with every fill held");
      fabric.hold_fills = 1'b0;
      wait_answers();

      fabric.hold_fills = 1'b1;
      lines.delete();
      for (int index = 0; index < 17; index++) lines.push_back(stimulus.fresh_line(index * 13 + 5));
      foreach (lines[index]) stimulus.queue_word(stimulus.random_word(lines[index]), 0);
      expect_accepts(16, 200, "distinct missing lines with every fill held");
      fabric.hold_fills = 1'b0;
      wait_answers();
    endtask

    task automatic core_reset(int length);
      rst_n = 1'b0;
      core_reset_first_edge = cycle + 1;
      core_resume_edge = NEVER;
      tick(length);
      rst_n = 1'b1;
      core_resume_edge = cycle + 3;
    endtask

    task automatic csr_reset(int length);
      csr_tick();
      csr_rst_n = 1'b0;
      repeat (length) csr_tick();
      csr_rst_n = 1'b1;
    endtask

    task automatic wait_ready();
      while (awaiting_ready || core_in_reset) tick();
    endtask

    task automatic finish_run();
      drain();
      read_all_registers();
      $display("kagu_rau_tb: %0d requests (%0d outside the window), %0d events, %0d misses, %0d writebacks, %0d stray fills, %0d excess credits",
               totals[ACCEPTED], totals[ERROR_ACCEPTED], totals[EVENT_COUNT], totals[MISS_COUNT],
               totals[WRITEBACK_COUNT], totals[STRAY_COUNT], totals[EXCESS_COUNT]);
      $display("kagu_rau_tb: trace digest %016h", digest);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    // ===========================================================================
    // Tests
    // ===========================================================================
    function automatic bit [63:0] unset_bits(bit [42:0] word);
      bit [63:0] value;
      bit [63:0] mask;
      bit [63:0] positions;
      value = model.current_word(word);
      positions = random64();
      mask = 64'd0;
      for (int index = 0; index < 3; index++) begin
        if (!value[positions[6*index +: 6]]) mask[positions[6*index +: 6]] = 1'b1;
      end
      for (int index = 0; index < 64; index++) begin
        if (mask == 64'd0 && !value[index]) mask[index] = 1'b1;
      end
      return mask;
    endfunction

    task automatic read_expect(bit [11:0] address, bit [31:0] expected);
      bit [31:0] value;
      read_register(address, value);
      if (value != expected) fail($sformatf("register %03h reads %0d, expected %0d", address, value, expected));
    endtask

    // ---------------------------------------------------------------------------
    // Fabric errors and STATUS.FABRIC_ERROR
    // ---------------------------------------------------------------------------
    task automatic expect_fabric_error(bit expected, string when);
      bit [31:0] status;
      read_register(STATUS_ADDRESS, status);
      if (status[2] != expected)
        fail($sformatf("STATUS.FABRIC_ERROR reads %0d %s, expected %0d", status[2], when, expected));
    endtask

    // One fabric error at the next edge of an idle block: 0 a stray fill,
    // 1 an excess miss credit, 2 an excess writeback credit, 3 both credits.
    function automatic void inject_fabric_error(int kind);
      case (kind)
        0:       fabric.add_stray(4'(below(16)), NEVER);
        1:       inject_miss_credits = 1;
        2:       inject_wb_credits = 1;
        default: begin
                   inject_miss_credits = 1;
                   inject_wb_credits = 1;
                 end
      endcase
    endfunction

    // A fill that the fabric repeats in mid-traffic is stray, because its
    // entry has already received its fill.
    task automatic stray_in_traffic();
      longint strays_before;
      longint start;
      strays_before = totals[STRAY_COUNT];
      start = cycle;
      fabric.duplicate_rate = 100;
      while (totals[STRAY_COUNT] == strays_before) begin
        tick();
        if (cycle - start > 3000) fail("no duplicated fill within 3,000 cycles of traffic");
      end
      fabric.duplicate_rate = 0;
      tick(8);
    endtask

    // A counter clear of fixed timing, driven by the test thread itself. Both
    // write channels are offered after edge base + 4 and the response is
    // taken at once, and one fabric error falls at edge base + pulse.
    task automatic clear_near_error(int kind, int pulse, output bit kept, output longint lead);
      bit [31:0] value;
      bit [31:0] status;
      bit        idle_before;
      longint    base;
      longint    aw_start;
      longint    w_start;
      longint    b_start;

      csr_tick();
      base = cycle;
      aw_start = aw_count;
      w_start = w_count;
      b_start = b_count;
      idle_before = block_idle_now();
      while (b_count == b_start || cycle < base + pulse) begin
        if (cycle == base + pulse - 1) inject_fabric_error(kind);
        if (cycle == base + 4) begin
          clear_started = cycle;
          model.fabric_clear_started();
          axil_awaddr = COUNTER_CLEAR_ADDRESS;
          axil_wdata = 32'd1;
          axil_wstrb = 4'hF;
          axil_awvalid = 1'b1;
          axil_wvalid = 1'b1;
          axil_bready = 1'b1;
        end
        tick();
        if (aw_count != aw_start) axil_awvalid = 1'b0;
        if (w_count != w_start) axil_wvalid = 1'b0;
        if (b_count != b_start) axil_bready = 1'b0;
        if (cycle - base > 200) fail("counter clear of fixed timing not answered within 200 cycles");
      end
      if (last_b_response != OKAY) fail($sformatf("counter clear answered %0d", last_b_response));
      clear_answered = cycle;
      clear_low = count_ring[int'((write_taken_cycle - 4) % 64)];
      clear_high = counts;
      clear_idle = idle_before && block_idle_now();
      model.fabric_clear(write_taken_cycle - 4, cycle);
      lead = write_taken_cycle - (base + pulse);

      // the counter keeps a count of its clear edge, and the flag moves with it
      tick(8);
      read_register(kind == 0 ? STRAY_FILLS_ADDRESS : EXCESS_CREDITS_ADDRESS, value);
      read_register(STATUS_ADDRESS, status);
      if (value != 0 && value != ((kind == 3) ? 2 : 1))
        fail($sformatf("counter reads %0d after one fabric error of kind %0d near its clear", value, kind));
      if (status[2] != (value != 0))
        fail($sformatf("STATUS.FABRIC_ERROR reads %0d with the counter at %0d, error %0d edges before the clear handshake",
                       status[2], value, lead));
      kept = value != 0;
      if (trace) $display("trace %0d clear near error kind %0d edge %0d handshake %0d kept %0d",
                          cycle, kind, base + pulse, write_taken_cycle, kept);
    endtask

    task automatic wait_line_read(bit [39:0] line);
      longint start;
      start = cycle;
      while (!fabric.line_read(line)) begin
        tick();
        if (cycle - start > 3000) fail($sformatf("no miss for line %010h", line));
      end
    endtask

    // With one line of a set still waiting for its fill, the set holds a
    // single reserved way, so hits to other sets are taken and answered.
    task automatic set_release_probe();
      bit [39:0] held[$];
      bit [39:0] members[$];
      bit [39:0] present[$];
      int        set;
      int        ahead;
      int        which;
      longint    start;

      set = below(256);
      for (int index = 0; index < 4; index++) present.push_back(stimulus.fresh_line((set + 128 + index) % 256));
      preload(present);
      for (int entry = 0; entry < 16; entry++) begin
        ahead = (entry < 12) ? entry : 12;
        which = entry - ahead;
        tick(8);
        held.delete();
        members.delete();
        for (int index = 0; index < ahead; index++) held.push_back(stimulus.fresh_line((set + 1 + index) % 256));
        for (int index = 0; index < 4; index++) members.push_back(stimulus.fresh_line(set));
        held.push_back(members[which]);
        foreach (held[index]) fabric.held_lines[held[index]] = 1'b1;
        for (int index = 0; index < ahead; index++) stimulus.queue_word(stimulus.random_word(held[index]), 0);
        foreach (members[index]) stimulus.queue_word(stimulus.random_word(members[index]), 0);

        // the three later lines of the set complete
        start = cycle;
        while (stimulus.directed.size() > 0 || (req_valid && !req_taken) || model.outstanding() > ahead + 1) begin
          tick();
          if (cycle - start > 600)
            fail($sformatf("three fills of set %0d not answered behind %0d held misses", set, ahead));
        end

        // hits to other sets overtake the held lines
        for (int index = 0; index < 8; index++) stimulus.queue_word(stimulus.random_word(present[index % 4]), 0);
        start = cycle;
        while (stimulus.directed.size() > 0 || (req_valid && !req_taken) || model.outstanding() > ahead + 1) begin
          tick();
          if (cycle - start > 200)
            fail($sformatf("hits stalled with %0d held misses and one line of set %0d waiting for its fill",
                           ahead, set));
        end
        foreach (held[index]) fabric.release_line(held[index], cycle + 2 + index);
        wait_answers();
      end
    endtask

    // ---------------------------------------------------------------------------
    // Cache-resident random workload and its throughput
    // ---------------------------------------------------------------------------
    task automatic test_workload();
      bit [39:0] lines[$];
      longint    first_cycle;
      longint    first_count;
      real       rate;

      // two lines in every set, all present and dirty
      for (int set = 0; set < 256; set++) begin
        lines.push_back(stimulus.fresh_line(set));
        lines.push_back(stimulus.fresh_line(set));
      end
      fabric.fill_delay_min = 10;
      fabric.fill_delay_max = 40;
      preload(lines);
      drain();
      clear_counters();

      // measured window after warm-up
      stimulus.work_lines = lines;
      stimulus.traffic_rate = 100;
      no_miss_expected = 1'b1;
      stimulus.traffic_on = 1'b1;
      tick(500);
      first_cycle = cycle;
      first_count = response_total;
      tick(16000);
      rate = real'(response_total - first_count) / real'(cycle - first_cycle);
      $display("FIGURE atomics_per_cycle %0.3f", rate);
      if (rate < 0.95) fail($sformatf("%0.3f requests per cycle on a cache-resident workload, below 0.95", rate));
      drain();
      no_miss_expected = 1'b0;
      read_expect(MISSES_ADDRESS, 0);
      read_expect(WRITEBACKS_ADDRESS, 0);
      read_counters();
      readback();
    endtask

    // ---------------------------------------------------------------------------
    // Isolated hits and their latency
    // ---------------------------------------------------------------------------
    task automatic test_latency();
      bit [39:0] lines[$];
      bit [42:0] word;
      for (int index = 0; index < 32; index++) lines.push_back(stimulus.fresh_line(index * 8));
      preload(lines);
      drain();

      latency_on = 1'b1;
      repeat (200) begin
        stimulus.queue_word(stimulus.random_word(lines[below(32)]), 0);
        wait_answers();
        tick(12);
      end
      latency_on = 1'b0;
      $display("FIGURE hit_latency_cycles %0d", latency_max);

      // back-to-back operations on one word, for the record
      latency_max = 0;
      latency_on = 1'b1;
      word = stimulus.random_word(lines[0]);
      repeat (8) stimulus.queue_word(word, 0);
      wait_answers();
      latency_on = 1'b0;
      $display("kagu_rau_tb: back-to-back latency on one word %0d cycles", latency_max);

      // window errors, for the record
      tick(12);
      set_window(lines[0] + 40'd1, '1);
      latency_max = 0;
      latency_on = 1'b1;
      repeat (4) begin
        stimulus.queue_word(stimulus.random_word(lines[0]), 0);
        wait_answers();
        tick(12);
      end
      latency_on = 1'b0;
      $display("kagu_rau_tb: window error latency %0d cycles", latency_max);
      readback();
    endtask

    // ---------------------------------------------------------------------------
    // Misses, miss entries, replays and fill timing
    // ---------------------------------------------------------------------------
    task automatic test_misses();
      bit [39:0] lines[$];
      bit [42:0] words[$];
      bit [42:0] word;
      int        slot;
      bit [39:0] line;
      bit [39:0] other;
      longint    due;
      longint    start;

      // cold burst over 40 lines with slow fills: exactly 16 miss entries
      fabric.fill_delay_min = 250;
      fabric.fill_delay_max = 400;
      for (int index = 0; index < 40; index++) lines.push_back(stimulus.fresh_line(index * 6));
      foreach (lines[index]) stimulus.queue_word(stimulus.random_word(lines[index]), 0);
      expect_accepts(16, 150, "cold burst over 40 lines");
      read_check(STATUS_ADDRESS);
      read_counters();
      wait_answers();

      // six missing lines of one set: exactly four ways
      fabric.fill_delay_min = 5;
      fabric.fill_delay_max = 60;
      fabric.hold_fills = 1'b1;
      lines.delete();
      for (int index = 0; index < 6; index++) lines.push_back(stimulus.fresh_line(77));
      foreach (lines[index]) stimulus.queue_word(stimulus.random_word(lines[index]), 0);
      expect_accepts(4, 120, "six missing lines of one set");
      fabric.hold_fills = 1'b0;
      wait_answers();

      // four lines of one set behind held misses, so that one of the four
      // takes each miss entry in turn; its fill is held while the other
      // three complete, and hits must then go on
      set_release_probe();

      // more than 64 requests parked on eight lines
      fabric.hold_fills = 1'b1;
      lines.delete();
      for (int index = 0; index < 8; index++) lines.push_back(stimulus.fresh_line(index * 29 + 11));
      for (int index = 0; index < 72; index++) words.push_back(stimulus.random_word(lines[index % 8]));
      for (int index = words.size() - 1; index > 0; index--) begin
        slot = below(index + 1);
        word = words[slot];
        words[slot] = words[index];
        words[index] = word;
      end
      foreach (words[index]) stimulus.queue_word(words[index], 0);
      expect_accepts(64, 300, "72 requests parked on eight lines");
      read_check(STATUS_ADDRESS);
      fabric.hold_fills = 1'b0;
      wait_answers();

      // back-to-back and spaced requests to one missing line and to two lines of one set
      fabric.fill_delay_min = 20;
      fabric.fill_delay_max = 60;
      for (int spacing = 0; spacing <= 4; spacing++) begin
        start = cycle + 2;
        line = stimulus.fresh_line(-1);
        for (int index = 0; index < 4; index++) stimulus.queue_word(stimulus.random_word(line), start + index * spacing);
        wait_answers();
        start = cycle + 2;
        line = stimulus.fresh_line(-1);
        other = stimulus.fresh_line(int'(line[7:0]));
        for (int index = 0; index < 6; index++)
          stimulus.queue_word(stimulus.random_word(index % 2 == 0 ? line : other), start + index * spacing);
        wait_answers();
      end

      // requests arriving 0 to 4 cycles before the fill of their line
      for (int round = 0; round < 3; round++) begin
        for (int lead = 0; lead <= 4; lead++) begin
          line = stimulus.fresh_line(-1);
          fabric.held_lines[line] = 1'b1;
          stimulus.queue_word(stimulus.random_word(line), 0);
          wait_line_read(line);
          due = cycle + 12;
          fabric.release_line(line, due);
          for (int index = 0; index < 2 + round; index++) stimulus.queue_word(stimulus.random_word(line), due - lead + index);
          wait_answers();
        end
      end

      // eight lines per set over eight sets, out-of-order fills and duplicated fills
      lines.delete();
      for (int set = 0; set < 8; set++) begin
        for (int index = 0; index < 8; index++) lines.push_back(stimulus.fresh_line(set * 32 + 1));
      end
      stimulus.work_lines = lines;
      fabric.fill_delay_min = 1;
      fabric.fill_delay_max = 300;
      fabric.duplicate_rate = 30;
      stimulus.traffic_rate = 60;
      rsp_ready_rate = 80;
      evt_ready_rate = 80;
      stimulus.traffic_on = 1'b1;
      tick(1500);
      read_counters();
      tick(1500);
      drain();
      fabric.duplicate_rate = 0;

      // hits overtake a request that waits for its fill
      lines.delete();
      for (int index = 0; index < 4; index++) lines.push_back(stimulus.fresh_line(index * 50 + 7));
      preload(lines);
      line = stimulus.fresh_line(-1);
      fabric.held_lines[line] = 1'b1;
      stimulus.queue_word(stimulus.random_word(line), 0);
      wait_line_read(line);
      for (int index = 0; index < 12; index++) stimulus.queue_word(stimulus.random_word(lines[index % 4]), 0);
      start = cycle;
      while ((stimulus.directed.size() > 0 || model.outstanding() > 1) && cycle - start < 200) tick();
      if (model.outstanding() != 1) fail("hits did not overtake a request waiting for its fill");
      fabric.release_line(line, cycle + 3);
      wait_answers();

      // a window error behind a request parked on its own line
      line = stimulus.fresh_line(-1);
      fabric.held_lines[line] = 1'b1;
      stimulus.queue_word(stimulus.random_word(line), 0);
      wait_line_read(line);
      set_window('1, 40'd0);
      stimulus.queue_word(stimulus.random_word(line), 0);
      tick(40);
      fabric.release_line(line, cycle + 3);
      wait_answers();
      set_window(40'd0, '1);

      // a stray fill to every miss entry
      clear_counters();
      tick(8);
      expect_fabric_error(1'b0, "after a counter clear");
      for (int identifier = 0; identifier < 16; identifier++) fabric.add_stray(4'(identifier), NEVER);
      tick(60);
      read_expect(STRAY_FILLS_ADDRESS, 16);
      expect_fabric_error(1'b1, "after stray fills");
      capacity_probe();
      readback();
    endtask

    // ---------------------------------------------------------------------------
    // Victim lines, write buffers and withheld writeback credits
    // ---------------------------------------------------------------------------
    task automatic test_victim();
      bit [39:0] members[$];
      bit [39:0] neighbours[$];
      bit [39:0] line;
      int        set;
      int        bank;
      int        offset;
      longint    due;

      set = 33 + below(100);
      bank = below(8);
      fabric.fill_delay_min = 5;
      fabric.fill_delay_max = 30;
      for (int index = 0; index < 4; index++) begin
        members.push_back(stimulus.fresh_line(set));
        stimulus.queue_word(stimulus.random_word(members[index]), 0);
        wait_answers();
      end
      for (int index = 1; index <= 8; index++) neighbours.push_back(stimulus.fresh_line(set + index));
      preload(neighbours);

      // operations on the lines of the set in every cycle around a fill
      for (int trial = 0; trial < 24; trial++) begin
        line = stimulus.fresh_line(set);
        fabric.held_lines[line] = 1'b1;
        stimulus.queue_word(stimulus.random_word(line), 0);
        wait_line_read(line);
        due = cycle + 30;
        fabric.release_line(line, due);
        if (trial < 12) begin
          for (offset = -14; offset <= 14; offset++) begin
            if (chance(60)) stimulus.queue_word({members[below(members.size())], 3'(bank)}, due + offset);
            else if (chance(50)) stimulus.queue_word({neighbours[below(8)], 3'(bank)}, due + offset);
            else stimulus.queue_word(stimulus.random_word(members[below(members.size())]), due + offset);
          end
        end else begin
          offset = trial - 18;
          for (int index = -3; index <= 3; index++) begin
            if (index == 0) stimulus.queue_word({members[below(members.size())], 3'(bank)}, due + offset);
            else stimulus.queue_word({neighbours[below(8)], 3'(bank)}, due + offset + index);
          end
        end
        stimulus.queue_word(stimulus.random_word(line), due + 16);
        members.push_back(line);
        wait_answers();
      end

      // writeback credits withheld while fills keep evicting dirty lines
      fabric.hold_wb_credits = 1'b1;
      for (int index = 0; index < 10; index++) begin
        line = stimulus.fresh_line(set);
        stimulus.queue_word(stimulus.random_word(line), 0);
        stimulus.queue_word(stimulus.random_word(members[below(members.size())]), 0);
        members.push_back(line);
      end
      tick(600);
      read_check(STATUS_ADDRESS);
      fabric.hold_wb_credits = 1'b0;
      wait_answers();

      // random conflict traffic on the set and its neighbours
      stimulus.work_lines = members;
      foreach (neighbours[index]) stimulus.work_lines.push_back(neighbours[index]);
      fabric.fill_delay_min = 1;
      fabric.fill_delay_max = 80;
      fabric.wb_credit_delay_min = 1;
      fabric.wb_credit_delay_max = 60;
      stimulus.traffic_rate = 80;
      stimulus.traffic_on = 1'b1;
      tick(2000);
      drain();
      capacity_probe();
      readback();
    endtask

    // ---------------------------------------------------------------------------
    // Forwarding inside a bank
    // ---------------------------------------------------------------------------
    task automatic test_forwarding();
      longint    accepted_before;
      bit [39:0] lines[8];
      bit [39:0] others[$];
      bit [39:0] all_lines[$];
      bit [39:0] base;
      bit [42:0] word;
      int        bank;
      longint    start;

      // eight consecutive lines (stride 64 bytes) and a second line in each of their sets
      forever begin
        base = stimulus.fresh_line(below(248));
        if (!stimulus.used_line.exists(base + 40'd1) && !stimulus.used_line.exists(base + 40'd7)) break;
      end
      for (int index = 0; index < 8; index++) begin
        lines[index] = base + 40'(index);
        stimulus.used_line[lines[index]] = 1'b1;
        all_lines.push_back(lines[index]);
      end
      for (int index = 0; index < 8; index++) others.push_back(stimulus.fresh_line(int'(lines[index][7:0])));
      foreach (others[index]) all_lines.push_back(others[index]);
      preload(all_lines);
      drain();

      // one word at spacings of 1 to 6 cycles, alone and among other traffic,
      // with the bank changing so that every bank sees each kind
      for (int variant = 0; variant < 4; variant++) begin
        for (int spacing = 1; spacing <= 6; spacing++) begin
          bank = (variant * 6 + spacing) % 8;
          word = {lines[0], 3'(bank)};
          start = cycle + 4;
          if (variant == 3) begin
            stimulus.work_lines = all_lines;
            stimulus.directed_exclusive = 1'b0;
            stimulus.traffic_rate = 100;
            stimulus.traffic_on = 1'b1;
          end
          for (int step = 0; step < 16 * spacing; step++) begin
            if (step % spacing == 0) stimulus.queue_word(word, start + step);
            else if (variant == 1) stimulus.queue_word({all_lines[1 + below(15)], 3'(bank)}, start + step);
            else if (variant == 2) stimulus.queue_word({lines[0], 3'(bank + 1 + below(7))}, start + step);
          end
          while (stimulus.directed.size() > 0) tick();
          stimulus.traffic_on = 1'b0;
          stimulus.directed_exclusive = 1'b1;
          wait_answers();
        end
      end

      // Six words of one bank from an idle block claim at most the six
      // write-buffer entries, so they are taken in consecutive cycles.
      for (bank = 0; bank < 8; bank++) begin
        tick(16);
        accepted_before = accept_total;
        start = cycle + 2;
        for (int index = 0; index < 6; index++) stimulus.queue_word({lines[index], 3'(bank)}, start + index);
        while (cycle < start + 5) tick();
        if (accept_total - accepted_before != 6)
          fail($sformatf("%0d of six requests to bank %0d accepted in six cycles from idle",
                         accept_total - accepted_before, bank));
        wait_answers();
      end

      // stride-64 burst to one bank and way, then one word and one line at
      // full rate, in every bank
      for (bank = 0; bank < 8; bank++) begin
        word = {lines[0], 3'(bank)};
        for (int index = 0; index < 48; index++) stimulus.queue_word({lines[index % 8], 3'(bank)}, 0);
        wait_answers();
        for (int index = 0; index < 48; index++) begin
          if (chance(50)) stimulus.queue_word(word, 0);
          else if (chance(50)) stimulus.queue_word({lines[0], 3'(below(8))}, 0);
          else stimulus.queue_word({lines[below(8)], 3'(bank)}, 0);
        end
        wait_answers();
      end
      bank = below(8);

      // The input takes one request per cycle on present lines; a loose bound
      // here catches stalls that have no business on such traffic.
      stimulus.work_lines = all_lines;
      stimulus.traffic_rate = 100;
      stimulus.traffic_on = 1'b1;
      tick(100);
      accepted_before = accept_total;
      tick(1500);
      if (accept_total - accepted_before < 1125)
        fail($sformatf("%0d requests accepted in 1,500 cycles on present lines", accept_total - accepted_before));
      stimulus.traffic_on = 1'b0;
      wait_answers();

      // hot words with backpressure
      stimulus.work_lines.delete();
      stimulus.work_lines.push_back(lines[0]);
      stimulus.work_lines.push_back(lines[1]);
      stimulus.traffic_rate = 100;
      rsp_ready_rate = 90;
      evt_ready_rate = 90;
      stimulus.traffic_on = 1'b1;
      tick(2000);
      stimulus.bank_focus = bank;
      tick(1000);
      stimulus.bank_focus = -1;
      drain();
      readback();
    endtask

    // ---------------------------------------------------------------------------
    // Response and event backpressure
    // ---------------------------------------------------------------------------
    task automatic test_backpressure();
      longint    events_before;
      bit [39:0] lines[$];
      for (int index = 0; index < 48; index++) lines.push_back(stimulus.fresh_line((index / 2) * 9));
      preload(lines);
      for (int index = 0; index < 16; index++) lines.push_back(stimulus.fresh_line(-1));
      stimulus.work_lines = lines;
      stimulus.opcode_style = 1;
      stimulus.mask_style = 1;
      fabric.fill_delay_min = 10;
      fabric.fill_delay_max = 120;
      stimulus.traffic_rate = 100;
      rsp_ready_rate = 70;
      evt_ready_rate = 70;
      stimulus.traffic_on = 1'b1;
      tick(1500);

      // both links held for 1,000 cycles: the input must stop
      rsp_stall = 1'b1;
      evt_stall = 1'b1;
      tick(500);
      expect_accepts(0, 500, "requests accepted with rsp_ready low for 500 cycles");
      rsp_stall = 1'b0;
      evt_stall = 1'b0;
      tick(600);

      // responses alone, then events alone
      for (int index = 0; index < 8; index++) stimulus.work_lines.push_back(stimulus.fresh_line(-1));
      rsp_stall = 1'b1;
      tick(500);
      expect_accepts(0, 500, "requests accepted with rsp_ready low for 500 cycles");
      rsp_stall = 1'b0;
      tick(600);
      stimulus.opcode_style = 1;
      rsp_ready_rate = 100;
      evt_ready_rate = 100;
      evt_stall = 1'b1;
      tick(1200);
      expect_accepts(0, 300, "requests accepted with evt_ready low for 1,200 cycles");
      events_before = totals[EVENT_COUNT];
      evt_stall = 1'b0;
      tick(262);
      if (totals[EVENT_COUNT] - events_before < 240)
        fail($sformatf("%0d events in the 262 cycles after a full event queue", totals[EVENT_COUNT] - events_before));
      tick(600);

      // sparse readiness
      for (int index = 0; index < 8; index++) stimulus.work_lines.push_back(stimulus.fresh_line(-1));
      rsp_ready_rate = 30;
      evt_ready_rate = 30;
      stimulus.opcode_style = 0;
      stimulus.mask_style = 0;
      tick(1500);
      drain();
      readback();
    endtask

    // ---------------------------------------------------------------------------
    // Coalescing windows and event ages
    // ---------------------------------------------------------------------------
    task automatic test_events();
      bit [39:0] lines[$];
      bit [42:0] words[$];
      bit [42:0] word;
      bit [63:0] bits;
      bit [63:0] mask;
      bit [1:0]  opcode;
      int        bank;
      int        other_bank;
      int        entries;
      int        held;
      int        reported[$];
      int        expected;
      int        found;
      int        ages[6];

      bank = below(8);
      other_bank = (bank + 1 + below(7)) % 8;
      for (int index = 0; index < 24; index++) lines.push_back(stimulus.fresh_line(index * 10 + 1));
      preload(lines);
      drain();

      // short ages on one bank with more words than a window holds
      ages = '{1, 2, 0, 5, 3, 12};
      for (int index = 0; index < 10; index++) stimulus.work_lines.push_back(lines[index]);
      stimulus.bank_focus = bank;
      stimulus.opcode_style = 1;
      stimulus.mask_style = 1;
      evt_ready_rate = 85;
      foreach (ages[index]) begin
        write_register(EVENT_AGE_ADDRESS, ages[index]);
        stimulus.traffic_rate = 40 + below(61);
        stimulus.traffic_on = 1'b1;
        tick(1000);
      end
      drain();

      // Background AND operations on another bank keep the block busy without
      // events, so entries leave only by age or by force.
      stimulus.work_lines = lines;
      stimulus.bank_focus = other_bank;
      stimulus.opcode_style = 2;
      stimulus.mask_style = 0;
      stimulus.directed_exclusive = 1'b0;
      stimulus.traffic_rate = 100;
      probe_on = 1'b1;
      probe_bank = bank;

      // forced departures: each word beyond the window pushes out the oldest
      write_register(EVENT_AGE_ADDRESS, 32'hFFFF);
      stimulus.traffic_on = 1'b1;
      tick(20);
      probe_event_word.delete();
      probe_event_cycle.delete();
      for (int index = 0; index < 18; index++) begin
        word = {lines[index + 6], 3'(bank)};
        words.push_back(word);
        bits = unset_bits(word);
        stimulus.queue_exact(2'd1, word, bits, bits, 0);
        tick(24);
        reported.push_back(probe_event_word.size());
      end
      entries = -1;
      foreach (reported[index]) begin
        if (entries < 0 && reported[index] > 0) entries = index;
        expected = (entries < 0) ? 0 : index - entries + 1;
        if (reported[index] != expected)
          fail($sformatf("%0d events after %0d new words in one bank, expected %0d", reported[index], index + 1, expected));
      end
      if (entries < 1) fail("no forced departure within 18 new words of one bank");
      foreach (probe_event_word[index]) begin
        if (probe_event_word[index] != words[index])
          fail($sformatf("forced departure %0d for word %011h, expected the oldest %011h",
                         index, probe_event_word[index], words[index]));
      end
      $display("kagu_rau_tb: coalescing window of %0d entries", entries);

      // aging: each event leaves about EVENT_AGE cycles after its operation,
      // in every bank and with several entries held at once
      held = (entries > 5) ? 5 : entries - 1;
      if (held < 1) held = 1;
      write_register(EVENT_AGE_ADDRESS, 24);
      for (int probe = 0; probe < 8; probe++) begin
        stimulus.bank_focus = (probe + 4) % 8;
        probe_bank = probe;
        tick(80);
        probe_event_word.delete();
        probe_event_cycle.delete();
        probe_accept.delete();
        words.delete();
        for (int index = 0; index < held; index++) begin
          word = {lines[(probe * 3 + index) % 24], 3'(probe)};
          words.push_back(word);
          bits = unset_bits(word);
          opcode = 2'(1 + below(3));
          stimulus.queue_exact(opcode, word, bits, bits, 0);
          tick(3);
        end
        tick(90);
        foreach (words[index]) begin
          found = -1;
          foreach (probe_event_word[slot]) begin
            if (probe_event_word[slot] == words[index]) found = slot;
          end
          if (found < 0 || !probe_accept.exists(words[index]))
            fail($sformatf("no event for word %011h with EVENT_AGE 24", words[index]));
          if (probe_event_cycle[found] - probe_accept[words[index]] < 24 ||
              probe_event_cycle[found] - probe_accept[words[index]] > 64)
            fail($sformatf("event for word %011h left %0d cycles after its operation with EVENT_AGE 24",
                           words[index], probe_event_cycle[found] - probe_accept[words[index]]));
        end
      end

      // merging: operations on words held in their window leave as one event
      // each once the block falls idle
      write_register(EVENT_AGE_ADDRESS, 32'hFFFF);
      for (int probe = 0; probe < 8; probe++) begin
        stimulus.bank_focus = (probe + 4) % 8;
        probe_bank = probe;
        stimulus.traffic_on = 1'b1;
        tick(20);
        probe_event_word.delete();
        probe_event_cycle.delete();
        words.delete();
        for (int index = 0; index < held; index++) words.push_back({lines[(probe * 5 + index) % 24], 3'(probe)});
        repeat (3) begin
          foreach (words[index]) begin
            bits = unset_bits(words[index]);
            stimulus.queue_exact(2'd1, words[index], bits, bits, 0);
          end
          tick(10);
        end
        tick(30);
        if (probe_event_word.size() != 0)
          fail($sformatf("event for word %011h left a window that was neither full nor aged", probe_event_word[0]));
        stimulus.traffic_on = 1'b0;
        wait_answers();
        tick(150);
        foreach (words[index]) begin
          found = 0;
          foreach (probe_event_word[slot]) begin
            if (probe_event_word[slot] == words[index]) found++;
          end
          if (found != 1)
            fail($sformatf("%0d events for word %011h, whose operations all found its entry in the window",
                           found, words[index]));
        end
      end
      stimulus.bank_focus = other_bank;
      probe_bank = bank;
      stimulus.traffic_on = 1'b1;

      // second operations on a word around the cycle its entry ages out
      write_register(EVENT_AGE_ADDRESS, 6);
      for (int spacing = 2; spacing <= 18; spacing++) begin
        word = {lines[below(24)], 3'(bank)};
        stimulus.queue_exact(2'd1, word, '1, stimulus.random_mask(), 0);
        opcode = 2'(1 + below(3));
        bits = random64();
        mask = stimulus.random_mask();
        stimulus.queue_exact(opcode, word, bits, mask, cycle + 1 + spacing);
        tick(spacing + 20);
      end

      // operations on the oldest word around the cycle it is forced out
      write_register(EVENT_AGE_ADDRESS, 32'hFFFF);
      for (int lead = -2; lead <= 3; lead++) begin
        words.delete();
        for (int index = 0; index <= entries; index++) words.push_back({lines[below(24)], 3'(bank)});
        for (int index = 0; index < entries; index++) begin
          bits = random64();
          mask = stimulus.random_mask();
          stimulus.queue_exact(2'd1, words[index], bits, mask, 0);
        end
        tick(10);
        stimulus.queue_exact(2'd1, words[entries], '1, stimulus.random_mask(), cycle + 6);
        bits = random64();
        mask = stimulus.random_mask();
        stimulus.queue_exact(2'd2, words[0], bits, mask, cycle + 6 + lead);
        tick(40);
      end
      stimulus.traffic_on = 1'b0;
      stimulus.directed_exclusive = 1'b1;
      probe_on = 1'b0;
      drain();

      // random traffic with event stalls and changing ages
      stimulus.work_lines = lines;
      stimulus.bank_focus = -1;
      stimulus.opcode_style = 1;
      for (int index = 0; index < 4; index++) begin
        write_register(EVENT_AGE_ADDRESS, below(40));
        evt_ready_rate = 30 + below(70);
        stimulus.traffic_rate = 50 + below(51);
        stimulus.traffic_on = 1'b1;
        tick(600);
        evt_stall = 1'b1;
        tick(300);
        evt_stall = 1'b0;
      end
      stimulus.opcode_style = 0;
      drain();
      readback();
    endtask

    // ---------------------------------------------------------------------------
    // Registers, window and counters
    // ---------------------------------------------------------------------------
    task automatic test_csr();
      bit [11:0] unmapped[$];
      bit [11:0] writable[5];
      bit [11:0] address;
      bit [39:0] lines[$];
      bit [39:0] line;
      bit [39:0] base;
      bit [39:0] limit;
      bit [63:0] bits;
      bit [31:0] data;
      bit [3:0]  strobes;
      bit        kept;
      bit        previous;
      bit        kept_seen;
      bit        cleared_seen;
      longint    lead;

      // reset values, and the two low address bits ignored
      read_all_registers();
      read_check(12'h001);
      read_check(12'h006);
      read_check(12'h01B);
      read_check(12'h043);

      // unmapped addresses
      unmapped = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h02C, 12'h034, 12'h038, 12'h03C, 12'h060,
                   12'h064, 12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
      foreach (unmapped[index]) begin
        read_check(unmapped[index]);
        data = $urandom;
        strobes = 4'(below(16));
        write_register(unmapped[index], data, strobes);
      end
      repeat (8) begin
        address = 12'(12'h060 + below(32'hFA0));
        read_check(address);
        write_register(address, $urandom, 4'hF);
      end
      read_all_registers();

      // writable registers with every strobe pattern, unused bits read 0
      writable = '{WINDOW_BASE_LO_ADDRESS, WINDOW_BASE_HI_ADDRESS, WINDOW_LIMIT_LO_ADDRESS,
                   WINDOW_LIMIT_HI_ADDRESS, EVENT_AGE_ADDRESS};
      for (int strobe_pattern = 0; strobe_pattern < 16; strobe_pattern++) begin
        foreach (writable[index]) begin
          address = writable[index] | 12'(below(4));
          data = $urandom;
          write_register(address, data, 4'(strobe_pattern));
          read_check(writable[index]);
        end
      end
      set_window(40'd0, '1);
      write_register(EVENT_AGE_ADDRESS, 32'h100);

      // read-only registers ignore writes
      write_register(ID_ADDRESS, $urandom);
      write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
      for (address = REQUESTS_ADDRESS; address <= EXCESS_CREDITS_ADDRESS; address += 4)
        write_register(address, $urandom);
      read_all_registers();

      // a read and a write offered together
      repeat (12) begin
        fork
          data = 32'(below(65536));
          strobes = 4'(below(16));
          write_register(EVENT_AGE_ADDRESS, data, strobes);
          read_check(below(2) == 0 ? ID_ADDRESS : WINDOW_LIMIT_HI_ADDRESS);
        join
      end
      read_check(EVENT_AGE_ADDRESS);

      // exact counts from an idle clear
      write_register(EVENT_AGE_ADDRESS, 32'h20);
      set_window(40'd1, '1);
      clear_counters();
      for (int index = 0; index < 20; index++) begin
        lines.push_back(stimulus.fresh_line(index * 12 + 2));
        stimulus.queue_word(stimulus.random_word(lines[index]), 0);
        wait_answers();
      end
      for (int index = 0; index < 30; index++) stimulus.queue_word(stimulus.random_word(lines[below(20)]), 0);
      for (int index = 0; index < 10; index++) stimulus.queue_word({40'd0, 3'(below(8))}, 0);
      drain();
      read_expect(REQUESTS_ADDRESS, 60);
      read_expect(HITS_ADDRESS, 50);
      read_expect(MISSES_ADDRESS, 20);
      read_expect(WINDOW_ERRORS_ADDRESS, 10);
      read_counters();

      // a clear whose strobes miss byte 0, and a write of 0, clear nothing
      write_register(COUNTER_CLEAR_ADDRESS, 32'h0000_0001, 4'b1110);
      write_register(COUNTER_CLEAR_ADDRESS, 32'hFFFF_FFFE);
      read_expect(REQUESTS_ADDRESS, 60);
      read_counters();

      // each fabric error at idle sets STATUS.FABRIC_ERROR, and a clear resets it
      for (int kind = 0; kind < 4; kind++) begin
        clear_counters();
        tick(8);
        expect_fabric_error(1'b0, "after a counter clear");
        inject_fabric_error(kind);
        tick(8);
        read_expect(kind == 0 ? STRAY_FILLS_ADDRESS : EXCESS_CREDITS_ADDRESS, (kind == 3) ? 2 : 1);
        expect_fabric_error(1'b1, $sformatf("after a fabric error of kind %0d", kind));
        read_counters();
        expect_fabric_error(1'b1, "after further reads");
      end
      write_register(STATUS_ADDRESS, 32'd0);
      write_register(COUNTER_CLEAR_ADDRESS, 32'h0000_0001, 4'b1110);
      write_register(COUNTER_CLEAR_ADDRESS, 32'hFFFF_FFFE);
      expect_fabric_error(1'b1, "after writes that clear nothing");
      read_expect(EXCESS_CREDITS_ADDRESS, 2);

      // one fabric error at every edge around a clear edge
      for (int kind = 0; kind < 4; kind++) begin
        cleared_seen = 1'b0;
        kept_seen = 1'b0;
        previous = 1'b0;
        for (int pulse = 1; pulse <= 14; pulse++) begin
          clear_near_error(kind, pulse, kept, lead);
          if (kept && !previous)
            $display("kagu_rau_tb: fabric error of kind %0d kept from %0d edges before the clear handshake", kind, lead);
          previous = kept;
          if (kept) kept_seen = 1'b1;
          else cleared_seen = 1'b1;
        end
        if (!(kept_seen && cleared_seen))
          fail($sformatf("fabric errors of kind %0d around a clear were all %s", kind, kept_seen ? "kept" : "cleared"));
      end
      expect_fabric_error(1'b1, "after a fabric error after the clear");

      // STATUS with a fill held
      line = stimulus.fresh_line(-1);
      fabric.held_lines[line] = 1'b1;
      stimulus.queue_word(stimulus.random_word(line), 0);
      wait_line_read(line);
      tick(10);
      read_check(STATUS_ADDRESS);
      fabric.release_line(line, cycle + 5);
      wait_answers();

      // a small window with its edges, hits, misses and window errors
      bits = random64();
      base = {bits[39:32] | 8'h01, bits[31:0]};
      limit = base + 40'd2000;
      set_window(base, limit);
      lines.delete();
      lines = '{base, base + 40'd1, limit - 40'd1, limit, base + 40'd700, base + 40'd1300};
      for (int index = 0; index < 10; index++) lines.push_back(base + 40'(below(2001)));
      foreach (lines[index]) stimulus.used_line[lines[index]] = 1'b1;
      stimulus.work_lines = lines;
      stimulus.outside_rate = 12;
      stimulus.traffic_rate = 60;
      rsp_ready_rate = 80;
      evt_ready_rate = 80;
      stimulus.traffic_on = 1'b1;
      tick(1200);
      read_counters();
      expect_fabric_error(1'b1, "across traffic");

      // counter clear, window changes and counter reads in mid-traffic
      clear_counters();
      tick(600);
      read_counters();
      expect_fabric_error(1'b0, "after a counter clear in mid-traffic");
      set_window(base + 40'd100, limit - 40'd100);
      tick(600);
      read_check(WINDOW_BASE_LO_ADDRESS);
      set_window(limit, base);
      tick(300);
      set_window(base, limit);
      write_register(EVENT_AGE_ADDRESS, 32'd0);
      tick(400);
      write_register(EVENT_AGE_ADDRESS, 32'hFFFF_FFFF);
      read_check(EVENT_AGE_ADDRESS);
      tick(400);
      clear_counters();
      tick(300);
      stimulus.traffic_on = 1'b0;
      stimulus.outside_rate = 0;
      drain();
      read_counters();
      set_window(40'd0, '1);
      readback();
    endtask

    // ---------------------------------------------------------------------------
    // Core and register resets in mid-traffic
    // ---------------------------------------------------------------------------
    // wait, at most 2,000 cycles, for an AXI4-Lite condition a test watches
    task automatic wait_axil(string name);
      longint start;
      start = cycle;
      forever begin
        case (name)
          "arvalid":     if (axil_arvalid) return;
          "rvalid":      if (axil_rvalid === 1'b1) return;
          "bvalid":      if (axil_bvalid === 1'b1) return;
          "offered":     if (axil_awvalid || axil_wvalid) return;
          "write taken": if (write_address_taken && write_data_taken) return;
          default:       fail($sformatf("unknown condition %s", name));
        endcase
        tick();
        if (cycle - start > 2000) fail($sformatf("AXI4-Lite %s not seen within 2,000 cycles", name));
      end
    endtask

    task automatic reset_with_read(int lead);
      fork
        read_check(REQUESTS_ADDRESS);
        begin
          wait_axil("arvalid");
          tick(lead);
          core_reset(20);
        end
      join
    endtask

    task automatic test_resets();
      bit [39:0] lines[$];
      bit [31:0] age;
      bit [31:0] status;
      longint    offered;

      for (int index = 0; index < 64; index++) lines.push_back(stimulus.fresh_line((index / 2) * 7));
      for (int index = 0; index < 16; index++) lines.push_back(stimulus.fresh_line(3 + 7 * (index % 2)));
      stimulus.work_lines = lines;
      fabric.fill_delay_min = 10;
      fabric.fill_delay_max = 200;
      stimulus.traffic_rate = 70;
      rsp_ready_rate = 80;
      evt_ready_rate = 80;
      reset_garbage = 1'b1;
      resume_probe = 1'b1;

      // a stray fill and both excess credits before the traffic starts
      inject_fabric_error(0);
      tick(4);
      inject_fabric_error(3);
      tick(8);
      expect_fabric_error(1'b1, "after a stray fill and two excess credits");

      for (int round = 0; round < 2; round++) begin
        // core reset alone in mid-traffic, after an odd and then an even number of accesses
        stimulus.traffic_on = 1'b1;
        tick(500);
        write_register(WINDOW_LIMIT_LO_ADDRESS, 32'hFFFF_FF00 | 32'(below(256)));
        write_register(EVENT_AGE_ADDRESS, 32'(below(200)));
        expect_fabric_error(1'b1, "in mid-traffic before a core reset");
        if (csr_accesses % 2 != 1 - round) read_check(ID_ADDRESS);
        reset_keep_valid = (round == 1);
        resume_probe = (round == 1);
        reset_with_read(round * 2);
        reset_keep_valid = 1'b0;

        // The first access after the reset reads STATUS. In the first round
        // no fabric error follows the reset, so the flag must read 0.
        read_register(STATUS_ADDRESS, status);
        if (read_taken_cycle > core_resume_edge + 6)
          fail($sformatf("read taken %0d cycles after the core reset ended", read_taken_cycle - core_resume_edge));
        if (round == 0 && status[2]) fail("STATUS.FABRIC_ERROR reads 1 after a core reset");
        resume_probe = 1'b1;

        // registers read their reset values, and INIT_DONE is 0 during tag clearing
        read_all_registers();
        wait_ready();
        tick(400);
        read_counters();

        // an access offered during the reset resumes within two csr_clk cycles of its end
        fork
          core_reset(20);
          begin
            tick(8);
            read_check(ID_ADDRESS);
            if (read_taken_cycle > core_resume_edge + 6)
              fail($sformatf("read taken %0d cycles after the core reset ended", read_taken_cycle - core_resume_edge));
          end
        join
        tick(300);

        // register reset alone in mid-traffic, with a write in flight; the
        // flag is set in the first round and clear in the second
        clear_counters();
        tick(200);
        if (round == 0) stray_in_traffic();
        expect_fabric_error(round == 0, "before a register reset");
        if (csr_accesses % 2 != 1 - round) read_check(ID_ADDRESS);
        age = 32'(1 + below(100));
        if (round == 0) begin
          fork
            write_register(EVENT_AGE_ADDRESS, age);
            begin
              wait_axil("write taken");
              csr_reset(10);
            end
          join
          event_age = age;
        end else begin
          fork
            write_register(EVENT_AGE_ADDRESS, age);
            begin
              wait_axil("offered");
              csr_reset(10);
            end
          join
          event_age_either = 1'b1;
          event_age_other = age;
        end

        // the first access after the register reset, offered from edge 3'
        csr_tick();
        offered = cycle;
        read_register(STATUS_ADDRESS, status);
        if (read_taken_cycle > offered + 6)
          fail($sformatf("read offered after a register reset taken after %0d cycles", read_taken_cycle - offered));
        if (status[2] != (round == 0))
          fail($sformatf("STATUS.FABRIC_ERROR reads %0d after a register reset, %0d before it", status[2], round == 0));
        read_check(EVENT_AGE_ADDRESS);
        tick(400);
        read_counters();

        // a write in flight as the core reset arrives, with its response held
        response_delay_limit = 10;
        fork
          write_register(EVENT_AGE_ADDRESS, 32'(1 + below(1000)));
          begin
            wait_axil("offered");
            tick(round * 3);
            core_reset(20);
          end
        join
        response_delay_limit = 3;
        read_check(EVENT_AGE_ADDRESS);
        wait_ready();

        // a register reset with a response waiting for its handshake
        response_delay_limit = 12;
        fork
          read_check(ID_ADDRESS);
          begin
            wait_axil("rvalid");
            csr_reset(9);
          end
        join
        fork
          write_register(WINDOW_LIMIT_HI_ADDRESS, 32'hFF);
          begin
            wait_axil("bvalid");
            csr_reset(9);
          end
        join
        response_delay_limit = 3;
        csr_tick();
        read_check(WINDOW_LIMIT_HI_ADDRESS);
        tick(200);

        // both resets together
        fork
          core_reset(24);
          csr_reset(12);
        join
        csr_tick();
        read_all_registers();
        wait_ready();
        tick(300);
      end

      // stray fills and excess credits at idle are counted exactly
      drain();
      clear_counters();
      tick(8);
      expect_fabric_error(1'b0, "after a counter clear");
      for (int identifier = 0; identifier < 16; identifier++) fabric.add_stray(4'(identifier), NEVER);
      tick(60);
      inject_miss_credits = 3;
      inject_wb_credits = 2;
      tick(20);
      read_expect(STRAY_FILLS_ADDRESS, 16);
      read_expect(EXCESS_CREDITS_ADDRESS, 5);
      expect_fabric_error(1'b1, "after stray fills and excess credits");
      read_counters();
      reset_garbage = 1'b0;
      resume_probe = 1'b0;
      capacity_probe();
      readback();
    endtask

    // ---------------------------------------------------------------------------
    // Random mix of all of the above
    // ---------------------------------------------------------------------------
    // one register access of the kinds that random traffic can take at any time
    task automatic register_access();
      case (below(8))
        0:       write_register(EVENT_AGE_ADDRESS, 32'(below(64)));
        1:       read_check(STATUS_ADDRESS);
        2:       read_check(EVENT_AGE_ADDRESS);
        3:       read_check(ID_ADDRESS);
        default: read_check(REQUESTS_ADDRESS + 12'(4 * below(8)));
      endcase
    endtask

    task automatic test_mix();
      bit        core;
      int        lead;
      bit [39:0] resident[$];
      bit [39:0] conflict[$];
      bit [39:0] cold[$];
      longint    finish;
      int        kind;

      for (int index = 0; index < 128; index++) resident.push_back(stimulus.fresh_line((index / 2) * 4 + seed % 4));
      for (int index = 0; index < 24; index++) conflict.push_back(stimulus.fresh_line(200 + index % 3));
      preload(resident);
      reset_garbage = 1'b1;
      resume_probe = 1'b1;
      finish = cycle + 30000;
      while (cycle < finish) begin
        kind = below(8);
        stimulus.work_lines.delete();
        case (kind)
          0, 1: stimulus.work_lines = resident;
          2:    stimulus.work_lines = conflict;
          3:    begin
                  stimulus.work_lines = resident[0:7];
                  stimulus.bank_focus = below(8);
                end
          4:    begin
                  for (int index = 0; index < 16; index++) cold.push_back(stimulus.fresh_line(-1));
                  stimulus.work_lines = cold;
                end
          default: begin
                  stimulus.work_lines = resident;
                  foreach (conflict[index]) stimulus.work_lines.push_back(conflict[index]);
                end
        endcase
        if (kind != 3) stimulus.bank_focus = chance(20) ? below(8) : -1;
        stimulus.traffic_rate = 30 + below(71);
        stimulus.opcode_style = below(2);
        stimulus.mask_style = below(2);
        rsp_ready_rate = chance(50) ? 100 : 40 + below(61);
        evt_ready_rate = chance(50) ? 100 : 40 + below(61);
        fabric.fill_delay_min = 1 + below(20);
        fabric.fill_delay_max = fabric.fill_delay_min + below(300);
        fabric.miss_credit_delay_max = 1 + below(20);
        fabric.wb_credit_delay_max = 1 + below(100);
        fabric.duplicate_rate = chance(30) ? below(50) : 0;
        stimulus.traffic_on = 1'b1;
        if (chance(30)) write_register(EVENT_AGE_ADDRESS, below(64));
        if (chance(20)) begin
          stimulus.outside_rate = 10;
          set_window(resident[0] - 40'(below(4)), resident[0] + 40'h00_8000_0000);
        end
        response_delay_limit = 1 + below(10);
        repeat (3 + below(6)) begin
          tick(40 + below(80));
          register_access();
        end
        case (below(12))
          0:       read_counters();
          1:       clear_counters();
          2:       begin
                     rsp_stall = 1'b1;
                     evt_stall = chance(50);
                     tick(300);
                     rsp_stall = 1'b0;
                     evt_stall = 1'b0;
                   end
          3:       begin
                     fabric.hold_wb_credits = 1'b1;
                     tick(200);
                     fabric.hold_wb_credits = 1'b0;
                   end
          4:       begin
                     core = chance(50);
                     lead = below(16);
                     fork
                       register_access();
                       begin
                         tick(lead);
                         if (core) core_reset(16 + below(10));
                         else csr_reset(8 + below(4));
                       end
                     join
                     csr_tick();
                     wait_ready();
                   end
          default: read_check(STATUS_ADDRESS);
        endcase
        if (stimulus.outside_rate > 0) begin
          stimulus.outside_rate = 0;
          set_window(40'd0, '1);
        end
      end
      stimulus.traffic_on = 1'b0;
      stimulus.bank_focus = -1;
      response_delay_limit = 3;
      drain();
      read_counters();
      reset_garbage = 1'b0;
      resume_probe = 1'b0;
      capacity_probe();
      readback();
    endtask

    task automatic run();
      bit [63:0] model_seed;
      bit [63:0] fabric_seed;
      void'($value$plusargs("period_ns=%f", period));
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      stimulus = new(64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15));
      for (int index = 0; index < COUNTS; index++) counts[index] = 0;
      clear_low = counts;
      clear_high = counts;
      foreach (count_ring[index]) count_ring[index] = counts;
      totals = counts;
      model_seed = random64();
      fabric_seed = random64();
      model = new(model_seed);
      fabric = new(fabric_seed);
      $display("kagu_rau_tb: test %s seed %0d period %0.6f ns", test_name, seed, period);
      if (trace) $display("trace salt %016h fabric %016h", model.salt, fabric.random_state);

      // both resets from time zero
      rst_n = 1'b0;
      csr_rst_n = 1'b0;
      core_reset_first_edge = 1;
      tick(20);
      rst_n = 1'b1;
      csr_rst_n = 1'b1;
      core_resume_edge = cycle + 3;
      rsp_ready = 1'b1;
      evt_ready = 1'b1;
      wait_ready();

      case (test_name)
        "workload":     test_workload();
        "latency":      test_latency();
        "misses":       test_misses();
        "victim":       test_victim();
        "forwarding":   test_forwarding();
        "backpressure": test_backpressure();
        "events":       test_events();
        "csr":          test_csr();
        "resets":       test_resets();
        "mix":          test_mix();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  test_steps steps;

  initial begin
    steps = new();
    steps.run();
  end

endmodule
