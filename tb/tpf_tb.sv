// Self-checking top-level testbench of lowland_tpf
module tpf_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tpf_ref_pkg::*;

  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int IDLE_TIMEOUT = 15000;

  typedef enum int {CORE_RUN, CORE_RESET, CORE_WALK} core_phase_t;

  // run settings
  real period_ns;
  string test;
  int seed;

  // clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  longint cycle;
  logic judging;

  // lookup
  logic        lookup_req_valid;
  logic        lookup_req_ready;
  logic [31:0] lookup_req_key;
  logic [31:0] lookup_req_page;
  logic [7:0]  lookup_req_tag;
  logic        lookup_rsp_valid;
  logic [7:0]  lookup_rsp_tag;
  logic [63:0] lookup_rsp_entry;
  logic        lookup_rsp_error;

  // hint
  logic        hint_valid;
  logic        hint_ready;
  logic [5:0]  hint_queue;
  logic [31:0] hint_key;
  logic [63:0] hint_addr;
  logic [31:0] hint_length;

  // fetch and fill
  logic         fetch_valid;
  logic         fetch_ready;
  logic [5:0]   fetch_id;
  logic [31:0]  fetch_key;
  logic [29:0]  fetch_line;
  logic         fill_valid;
  logic         fill_ready;
  logic [5:0]   fill_id;
  logic [255:0] fill_data;
  logic         fill_error;

  // AXI4-Lite
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // test
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  lowland_tpf dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_key   (lookup_req_key),
    .lookup_req_page  (lookup_req_page),
    .lookup_req_tag   (lookup_req_tag),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_tag   (lookup_rsp_tag),
    .lookup_rsp_entry (lookup_rsp_entry),
    .lookup_rsp_error (lookup_rsp_error),
    .hint_valid       (hint_valid),
    .hint_ready       (hint_ready),
    .hint_queue       (hint_queue),
    .hint_key         (hint_key),
    .hint_addr        (hint_addr),
    .hint_length      (hint_length),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_id         (fetch_id),
    .fetch_key        (fetch_key),
    .fetch_line       (fetch_line),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_id          (fill_id),
    .fill_data        (fill_data),
    .fill_error       (fill_error),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  tpf_atu atu (
    .clk              (clk),
    .cycle            (cycle),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_key   (lookup_req_key),
    .lookup_req_page  (lookup_req_page),
    .lookup_req_tag   (lookup_req_tag),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_tag   (lookup_rsp_tag)
  );

  tpf_host host (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_id    (fetch_id),
    .fetch_key   (fetch_key),
    .fetch_line  (fetch_line),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_id     (fill_id),
    .fill_data   (fill_data),
    .fill_error  (fill_error)
  );

  tpf_sqe sqe (
    .clk         (clk),
    .cycle       (cycle),
    .hint_valid  (hint_valid),
    .hint_ready  (hint_ready),
    .hint_queue  (hint_queue),
    .hint_key    (hint_key),
    .hint_addr   (hint_addr),
    .hint_length (hint_length)
  );

  tpf_axi_master axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .cycle         (cycle),
    .judging       (judging),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  tpf_ref_model model;
  int miss_entries;

  // ===============================================================================================
  // Clocks: axi_clk rises on every other rising edge of clk, from the same process

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // ===============================================================================================
  // Core reset phases as seen at the ports

  core_phase_t core_phase;
  longint reset_fall_edge;
  longint reset_rise_edge;
  longint walk_end_edge;
  bit walk_late_reported;

  // flush as seen at the ports
  bit flush_pending;
  longint flush_write_cycle;
  longint flushes_done;
  bit candidate_sum_valid;

  // workload hooks
  bit record_fills;
  logic [61:0] recent_fills[$];
  longint recent_fill_cycles[$];
  longint translations;
  longint responses;
  longint translation_cycles[$];
  longint last_activity;

  // ready checks: fill_ready against the east register, lookup_req_ready against the slots owned
  longint flush_end_edge;
  bit flush_write_open;
  bit fill_taken_previous;
  longint east_unknown_until;

  // park rule window: every entry pending, no fill due and only lookups to new lines
  bit park_rule_active;
  int park_rule_edges;
  int park_rule_accepted;
  int park_rule_accepted_before;
  logic park_rule_ready_before;

  // fills that meet the fetch of their id
  longint same_edge_meetings;
  longint next_edge_fills;
  longint fetch_edge_of_id[64];

  // handshake history
  logic previous_fetch_valid;
  logic previous_fetch_ready;
  logic [5:0] previous_fetch_id;
  logic [31:0] previous_fetch_key;
  logic [29:0] previous_fetch_line;

  initial begin
    cycle = 0;
    judging = 0;
    core_phase = CORE_RESET;
    reset_fall_edge = 0;
    reset_rise_edge = 0;
    walk_end_edge = 0;
    walk_late_reported = 0;
    flush_pending = 0;
    flush_write_cycle = 0;
    flushes_done = 0;
    candidate_sum_valid = 1;
    record_fills = 0;
    translations = 0;
    responses = 0;
    last_activity = 0;
    previous_fetch_valid = 0;
    previous_fetch_ready = 0;
    previous_fetch_id = 0;
    previous_fetch_key = 0;
    previous_fetch_line = 0;
    flush_end_edge = 0;
    flush_write_open = 0;
    fill_taken_previous = 0;
    east_unknown_until = 0;
    park_rule_active = 0;
    park_rule_edges = 0;
    park_rule_accepted = 0;
    park_rule_accepted_before = 0;
    park_rule_ready_before = 0;
    same_edge_meetings = 0;
    next_edge_fills = 0;
    foreach (fetch_edge_of_id[k])
      fetch_edge_of_id[k] = -10;
    model = new();
    model.debug = $test$plusargs("debug");
    miss_entries = 32;
  end

  function automatic void fail(input string message);
    model.fail(cycle, message);
  endfunction

  // ===============================================================================================
  // Monitor: every port event goes to the reference model

  always @(posedge clk) begin
    bit real_fill;
    bit reset_quiet;
    line_id_t filled_line;

    // core reset phases
    if (!rst_n) begin
      if (core_phase != CORE_RESET) begin
        core_phase = CORE_RESET;
        reset_fall_edge = cycle;
      end
    end else if (core_phase == CORE_RESET) begin
      core_phase = CORE_WALK;
      reset_rise_edge = cycle;
      walk_late_reported = 0;
    end
    if (cycle == RESET_ACT_CYCLES)
      judging = 1;

    reset_quiet = (core_phase == CORE_RESET && cycle >= reset_fall_edge + RESET_ACT_CYCLES) ||
                  (core_phase == CORE_WALK);

    if (judging && core_phase == CORE_WALK && (lookup_req_ready || hint_ready || fill_ready)) begin
      walk_end_edge = cycle;
      core_phase = CORE_RUN;
      if (cycle - reset_rise_edge < WALK_MIN_CYCLES)
        fail($sformatf("ports open %0d cycles after the reset, before a %0d-cycle walk can have run",
                       cycle - reset_rise_edge, WALK_MIN_CYCLES));
      if (cycle - reset_rise_edge > WALK_MAX_CYCLES + 1)
        fail($sformatf("ports open %0d cycles after the reset, later than %0d", cycle - reset_rise_edge,
                       WALK_MAX_CYCLES));
      reset_quiet = 0;
    end
    if (judging && core_phase == CORE_WALK && cycle - reset_rise_edge > WALK_MAX_CYCLES + 1 && !walk_late_reported) begin
      fail("walk after reset has not ended in time");
      walk_late_reported = 1;
    end

    if (judging && reset_quiet) begin
      if (lookup_req_ready || hint_ready || fill_ready || lookup_rsp_valid || fetch_valid)
        fail($sformatf("port active in core reset or walk: lookup_req_ready %b hint_ready %b fill_ready %b lookup_rsp_valid %b fetch_valid %b",
                       lookup_req_ready, hint_ready, fill_ready, lookup_rsp_valid, fetch_valid));
    end

    if (judging && !reset_quiet && rst_n && core_phase == CORE_RUN && cycle > walk_end_edge + 2) begin
      // The east register holds a fill only in the cycle after it is sampled, unless its slot is late.
      if (fill_taken_previous && fill_ready)
        fail("fill_ready high in the cycle after a fill was sampled");
      if (!fill_taken_previous && !fill_ready && cycle - 1 > east_unknown_until && !flush_pending &&
          !flush_write_open && cycle > flush_end_edge + 2)
        fail("fill_ready low with the east register empty");

      // With nothing parked, ready falls only for the slots of fills and their wake-ups.
      if (!flush_pending && !flush_write_open && cycle > flush_end_edge + 2 && model.parked_possible == 0 &&
          lookup_req_ready == model.slot_reserved(cycle)) begin
        if (lookup_req_ready)
          fail($sformatf("lookup_req_ready high for slot %0d, which a fill or its wake-ups own", cycle));
        else
          fail($sformatf("lookup_req_ready low for slot %0d, which is open to demand", cycle));
      end
    end
    fill_taken_previous = 0;

    // ready for cycle n + 1 from the lookups taken by edge n and ready in cycle n
    if (park_rule_active) begin
      if (park_rule_edges >= 2 &&
          lookup_req_ready != (park_rule_accepted_before + int'(park_rule_ready_before) + 1 <= PARK_DEPTH))
        fail($sformatf("lookup_req_ready %b with %0d lookups parked or in L0 to L2 and ready %b the cycle before",
                       lookup_req_ready, park_rule_accepted_before, park_rule_ready_before));
      park_rule_accepted_before = park_rule_accepted;
      park_rule_ready_before = lookup_req_ready;
      if (lookup_req_valid && lookup_req_ready)
        park_rule_accepted++;
      park_rule_edges++;
    end

    if (judging && !reset_quiet) begin
      // responses, fills, lookups, fetches, hints in this order within one edge
      if (lookup_rsp_valid || (lookup_req_valid && lookup_req_ready) || (fill_valid && fill_ready) ||
          (fetch_valid && fetch_ready) || (hint_valid && hint_ready))
        last_activity = cycle;
      if (lookup_rsp_valid) begin
        responses++;
        if (!lookup_rsp_error) begin
          translations++;
          if (record_fills)
            translation_cycles.push_back(cycle);
        end
        model.lookup_answered(cycle, lookup_rsp_tag, lookup_rsp_entry, lookup_rsp_error);
      end

      if (fill_valid && fill_ready) begin
        if (fetch_valid && fetch_ready && fetch_id == fill_id)
          same_edge_meetings++;
        if (fetch_edge_of_id[fill_id] == cycle - 1)
          next_edge_fills++;
        real_fill = model.fill_sampled(cycle, int'(fill_id), fill_error, filled_line);
        fill_taken_previous = 1;
        if (real_fill && model.last_slot_high != cycle + FILL_SLOT_DELAY)
          east_unknown_until = model.last_slot_high - 1;
        if (real_fill && record_fills && !fill_error) begin
          recent_fills.push_back(filled_line);
          recent_fill_cycles.push_back(cycle);
        end
      end
      if (fetch_valid && fetch_ready)
        fetch_edge_of_id[fetch_id] = cycle;

      if (lookup_req_valid && lookup_req_ready)
        model.lookup_accepted(cycle, lookup_req_tag, lookup_req_key, lookup_req_page);

      if (fetch_valid && fetch_ready)
        model.fetch_sampled(cycle, int'(fetch_id), fetch_key, fetch_line,
                            flush_pending && cycle > flush_write_cycle + FLUSH_CLOSE_CYCLES + 16);

      if (hint_valid && hint_ready)
        model.hint_accepted(cycle, int'(hint_queue), hint_key, hint_addr, hint_length);

      // the fetch link holds its offer
      if (core_phase == CORE_RUN && previous_fetch_valid && !previous_fetch_ready &&
          (!fetch_valid || fetch_id != previous_fetch_id || fetch_key != previous_fetch_key ||
           fetch_line != previous_fetch_line))
        fail("fetch_valid or fetch payload changed before fetch_ready");

      // flush closes the ports
      if (flush_pending && cycle > flush_write_cycle + FLUSH_CLOSE_CYCLES) begin
        if (lookup_req_valid && lookup_req_ready)
          fail("lookup accepted during a flush");
        if (hint_valid && hint_ready)
          fail("hint accepted during a flush");
      end
    end

    // Lookups and fetches are dropped once the reset has acted.
    if (core_phase == CORE_RESET && cycle == reset_fall_edge + RESET_ACT_CYCLES - 1) begin
      model.core_reset();
      atu.forget_outstanding();
      flush_pending = 0;
      candidate_sum_valid = 1;
    end

    if (judging && !reset_quiet)
      model.tick(cycle);
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run did not finish");
      finish_run();
    end

    previous_fetch_valid = fetch_valid;
    previous_fetch_ready = fetch_ready;
    previous_fetch_id = fetch_id;
    previous_fetch_key = fetch_key;
    previous_fetch_line = fetch_line;
    cycle <= cycle + 1;
  end

  // Flush end: the ports reopen after the walk.
  always @(posedge clk) begin
    if (judging && flush_pending && core_phase == CORE_RUN && cycle > flush_write_cycle + FLUSH_CLOSE_CYCLES &&
        (lookup_req_ready || hint_ready)) begin
      flush_pending = 0;
      flush_end_edge = cycle;
      flushes_done++;
      model.flush_done(cycle);
    end
  end

  // ===============================================================================================
  // Helpers

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic until_cycle(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  function automatic logic [29:0] line_in_set(input logic [31:0] key, input int set, input int variant);
    logic [29:0] line;
    line[29:16] = 14'(variant);
    line[15:8] = 8'(variant >> 14);
    line[7:0] = 8'(set) ^ line[15:8] ^ key[7:0];
    return line;
  endfunction

  task automatic lookup(input logic [31:0] key, input logic [29:0] line, input int word, input longint target = 0);
    atu.push(key, {line, 2'(word)}, target);
  endtask

  task automatic lookup_line(input logic [31:0] key, input logic [29:0] line, input longint target = 0);
    for (int w = 0; w < 4; w++)
      atu.push(key, {line, 2'(w)}, target);
  endtask

  // register access checked against the register model
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input int order = 0);
    logic [1:0] response;
    logic [1:0] expected;
    bit done;
    bit flush_request;
    if ({address[11:2], 2'b00} == ADDRESS_CONTROL && data[1] && strobe[0])
      flush_write_open = 1;
    axi.write(address, data, strobe, order, -1, response, done);
    flush_write_open = 0;
    if (!done) begin
      fail($sformatf("write to %h abandoned", address));
      return;
    end
    model.register_write(address, data, strobe, expected, flush_request);
    if (response !== expected)
      fail($sformatf("write to %h answered %b, expected %b", address, response, expected));
    if (flush_request && !flush_pending && core_phase == CORE_RUN) begin
      flush_pending = 1;
      flush_write_cycle = axi.write_taken_cycle;
      candidate_sum_valid = 0;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit done;
    axi.read(address, -1, data, response, done);
    if (!done)
      fail($sformatf("read of %h abandoned", address));
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0] response;
    logic [1:0] expected_response;
    reg_read(address, data, response);
    model.register_read(address, expected, mask, expected_response);
    if (response !== expected_response)
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected_response));
    if (((data ^ expected) & mask) != 0 || $isunknown(data))
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic read_counter(input int k, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] response;
    reg_read(ADDRESS_COUNTERS + 12'(8 * k), low, response);
    if (response !== RESP_OKAY)
      fail($sformatf("counter %0d low read answered %b", k, response));
    reg_read(ADDRESS_COUNTERS + 12'(8 * k + 4), high, response);
    if (response !== RESP_OKAY)
      fail($sformatf("counter %0d high read answered %b", k, response));
    if (high[31:16] != 0)
      fail($sformatf("counter %0d high word %h has bits above 15", k, high));
    value = {16'(high), low};
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    reg_read(ADDRESS_STATUS, status, response);
    if (response !== RESP_OKAY)
      fail($sformatf("STATUS read answered %b", response));
  endtask

  // A setting that the core reads is written only while no hint is on its way.
  task automatic config_write(input logic [11:0] address, input logic [31:0] data);
    reg_write(address, data);
    clocks(8);
  endtask

  task automatic set_prefetch(input bit enable);
    reg_write(ADDRESS_CONTROL, {31'b0, enable});
    clocks(8);
  endtask

  task automatic read_miss_entries();
    logic [31:0] data;
    logic [1:0] response;
    reg_read(ADDRESS_MISS_ENTRIES, data, response);
    if (response !== RESP_OKAY || data < 24 || data > 32)
      fail($sformatf("MISS_ENTRIES reads %0d (%b), outside 24 to 32", data, response));
    else
      miss_entries = int'(data);
    model.miss_entries = miss_entries;
  endtask

  // Waits until every agent is idle, no lookup is outstanding and the fetch port has been quiet for a while.
  // It gives up when nothing has moved at the ports for IDLE_TIMEOUT cycles.
  task automatic wait_idle(input int quiet = 120);
    int calm;
    calm = 0;
    while (calm < quiet) begin
      @(posedge clk);
      if (atu.idle() && sqe.idle() && host.idle() && host.pending() == 0 &&
          (model.lookups.size() == 0 || atu.background_enable) &&
          !fetch_valid && !fill_valid && core_phase == CORE_RUN && !flush_pending)
        calm++;
      else
        calm = 0;
      if (cycle - last_activity > IDLE_TIMEOUT && cycle - axi.write_taken_cycle > IDLE_TIMEOUT) begin
        fail($sformatf("block not idle after %0d cycles: atu %0d outstanding, %0d lookups in model, %0d fetches pending",
                       IDLE_TIMEOUT, atu.timed_outstanding, model.lookups.size(), host.pending()));
        return;
      end
    end
  endtask

  // Counters against the model once the block is idle.
  task automatic check_counters();
    longint value[COUNTERS];
    for (int k = 0; k < COUNTERS; k++)
      read_counter(k, value[k]);
    if (value[COUNT_LOOKUPS] != model.count[COUNT_LOOKUPS])
      fail($sformatf("counter lookups %0d, expected %0d", value[COUNT_LOOKUPS], model.count[COUNT_LOOKUPS]));
    if (value[COUNT_LOOKUPS] != value[COUNT_HITS] + value[COUNT_MISSES] + value[COUNT_MERGES])
      fail($sformatf("counter lookups %0d is not hits %0d + misses %0d + merges %0d", value[COUNT_LOOKUPS],
                     value[COUNT_HITS], value[COUNT_MISSES], value[COUNT_MERGES]));
    if (value[COUNT_MISSES] + value[COUNT_PROBES] != model.fetches)
      fail($sformatf("counters misses %0d + probes %0d, but %0d fetches were sent", value[COUNT_MISSES],
                     value[COUNT_PROBES], model.fetches));
    for (int k = COUNT_FILLS; k <= COUNT_HINTS; k++)
      if (value[k] != model.count[k])
        fail($sformatf("counter %0d reads %0d, expected %0d", k, value[k], model.count[k]));
    if (value[COUNT_HITS] < model.count[COUNT_HITS] || value[COUNT_PARKS] < model.count[COUNT_PARKS] ||
        value[COUNT_MISSES] + value[COUNT_MERGES] < model.count[COUNT_MISSES] + model.count[COUNT_MERGES])
      fail($sformatf("counters hits %0d, misses and merges %0d, parks %0d below the %0d, %0d and %0d seen at the port",
                     value[COUNT_HITS], value[COUNT_MISSES] + value[COUNT_MERGES], value[COUNT_PARKS],
                     model.count[COUNT_HITS], model.count[COUNT_MISSES] + model.count[COUNT_MERGES],
                     model.count[COUNT_PARKS]));
    if (model.outcomes_exact) begin
      for (int k = COUNT_HITS; k <= COUNT_MERGES; k++)
        if (value[k] != model.count[k])
          fail($sformatf("counter %0d reads %0d, expected %0d", k, value[k], model.count[k]));
      if (value[COUNT_PARKS] != 0)
        fail($sformatf("counter parks reads %0d with no lookup parked", value[COUNT_PARKS]));
    end
    if (candidate_sum_valid &&
        value[COUNT_PROBES] + value[COUNT_PROBES_DROPPED] + value[COUNT_CANDIDATES_DROPPED] != model.candidate_total)
      fail($sformatf("probes %0d + dropped %0d + candidates dropped %0d, expected %0d candidates",
                     value[COUNT_PROBES], value[COUNT_PROBES_DROPPED], value[COUNT_CANDIDATES_DROPPED],
                     model.candidate_total));
    $display("counters: lookups %0d hits %0d misses %0d merges %0d parks %0d probes %0d/%0d fills %0d errors %0d strays %0d hints %0d candidates dropped %0d",
             value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9],
             value[10], value[11]);
  endtask

  // ===============================================================================================
  // Resets

  task automatic initial_reset(input int length);
    rst_n = 0;
    axi_rst_n = 0;
    clocks(length);
    #(period_ns * 0.3);
    rst_n = 1;
    axi_rst_n = 1;
    wait_walk();
  endtask

  task automatic wait_walk();
    while (core_phase != CORE_RUN)
      @(posedge clk);
  endtask

  // Asserts rst_n for a number of clk cycles, from a point inside a cycle.
  task automatic core_reset(input int length, input real phase = 0.3);
    #(period_ns * phase);
    rst_n = 0;
    clocks(length);
    #(period_ns * phase);
    rst_n = 1;
  endtask

  task automatic axi_reset(input int length, input real phase = 0.3);
    #(period_ns * phase);
    axi_rst_n = 0;
    fork
      begin
        repeat (4) @(posedge axi_clk);
        model.axi_reset();
      end
    join_none
    clocks(length);
    #(period_ns * phase);
    axi_rst_n = 1;
  endtask

  task automatic finish_run();
    int errors;
    errors = model.errors + atu.errors + host.errors + axi.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("checked: %0d hits, %0d wake-ups at their edge, %0d responses", model.hits_checked,
             model.wakeups_checked, responses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ===============================================================================================
  // Test programs

  task automatic start(input int reset_length);
    initial_reset(reset_length);
    read_miss_entries();
  endtask

  // -----------------------------------------------------------------------------------------------
  // Sustained workload: hints on all 64 queues ahead of the ATU, every page looked up once

  localparam int WORKLOAD_QUEUES = 64;
  localparam int WORKLOAD_LINES = 16;
  localparam int WORKLOAD_FALLBACK = 3000;
  localparam int WORKLOAD_HIT_DELAY = 24;
  localparam int WINDOW_CYCLES = 4096;

  int workload_hint_lines = 8;
  int workload_line_interval = 24;

  function automatic logic [31:0] workload_key(input int queue);
    return {8'h57, 8'(queue), 8'h00, 8'(4 * queue)};
  endfunction

  function automatic logic [29:0] workload_line(input int queue, input int index);
    return {14'(queue + 1), 8'h00, 8'(index)};
  endfunction

  task automatic test_workload();
    longint hint_target[WORKLOAD_QUEUES * WORKLOAD_LINES];
    longint fill_cycle[WORKLOAD_QUEUES * WORKLOAD_LINES];
    int waiting[$];
    int next_hint;
    int looked_up;
    int total;
    int hints;
    longint start_cycle;
    longint window_start;
    longint window_end;
    longint translations_start;
    longint translations_end;
    longint accepted_start;
    longint accepted_end;
    real translations_per_us;
    real lookups_per_cycle;
    int hit_lines;

    void'($value$plusargs("hint_lines=%d", workload_hint_lines));
    void'($value$plusargs("line_interval=%d", workload_line_interval));
    start(16);
    total = WORKLOAD_QUEUES * WORKLOAD_LINES;
    hints = total / workload_hint_lines;
    record_fills = 1;
    start_cycle = cycle + 10;

    // Hint k covers lines of queue k % 64, in rounds over the queues; line n = index * 64 + queue.
    for (int k = 0; k < hints; k++) begin
      int queue;
      int first;
      longint target;
      queue = k % WORKLOAD_QUEUES;
      first = (k / WORKLOAD_QUEUES) * workload_hint_lines;
      target = start_cycle + longint'(k) * workload_hint_lines * workload_line_interval;
      for (int i = first; i < first + workload_hint_lines; i++)
        hint_target[i * WORKLOAD_QUEUES + queue] = target;
      sqe.push(queue, workload_key(queue), {32'b0, workload_line(queue, first), 2'b00} << 12,
               32'(workload_hint_lines * 16384), target);
    end
    for (int n = 0; n < total; n++)
      fill_cycle[n] = -1;

    next_hint = 0;
    looked_up = 0;
    while (looked_up < total) begin
      @(posedge clk);
      while (recent_fills.size() > 0) begin
        line_id_t filled;
        longint when;
        int queue;
        int index;
        filled = recent_fills.pop_front();
        when = recent_fill_cycles.pop_front();
        queue = int'(filled[29:16]) - 1;
        index = int'(filled[7:0]);
        if (queue >= 0 && queue < WORKLOAD_QUEUES && index < WORKLOAD_LINES &&
            filled[61:30] == workload_key(queue) && fill_cycle[index * WORKLOAD_QUEUES + queue] < 0)
          fill_cycle[index * WORKLOAD_QUEUES + queue] = when;
      end
      while (next_hint < hints &&
             start_cycle + longint'(next_hint) * workload_hint_lines * workload_line_interval + 2 <= cycle) begin
        for (int i = 0; i < workload_hint_lines; i++)
          waiting.push_back(((next_hint / WORKLOAD_QUEUES) * workload_hint_lines + i) * WORKLOAD_QUEUES +
                            next_hint % WORKLOAD_QUEUES);
        next_hint++;
      end
      for (int k = 0; k < waiting.size(); k++) begin
        int n;
        n = waiting[k];
        if ((fill_cycle[n] >= 0 && cycle >= fill_cycle[n] + WORKLOAD_HIT_DELAY) ||
            cycle >= hint_target[n] + WORKLOAD_FALLBACK) begin
          lookup_line(workload_key(n % WORKLOAD_QUEUES), workload_line(n % WORKLOAD_QUEUES, n / WORKLOAD_QUEUES));
          waiting.delete(k);
          looked_up++;
          k--;
        end
      end
    end
    wait_idle(400);
    record_fills = 0;

    // The steady window leaves out the first and the last eighth of the translations (ramp and drain).
    translations_start = translation_cycles.size() / 8;
    translations_end = translation_cycles.size() - translation_cycles.size() / 8;
    window_start = translation_cycles[translations_start];
    window_end = translation_cycles[translations_end];

    // back-to-back hits to lines that are surely installed
    hit_lines = 0;
    for (int n = total - 1; n >= 0 && hit_lines < 48; n--) begin
      logic [31:0] key;
      logic [29:0] line;
      key = workload_key(n % WORKLOAD_QUEUES);
      line = workload_line(n % WORKLOAD_QUEUES, n / WORKLOAD_QUEUES);
      if (model.surely_installed(key, line, cycle)) begin
        for (int w = 0; w < 4; w++)
          atu.add_background(key, {line, 2'(w)});
        hit_lines++;
      end
    end
    if (hit_lines < 8)
      fail($sformatf("only %0d lines are surely installed for the hit window", hit_lines));
    atu.background_enable = 1;
    clocks(64);
    accepted_start = atu.accepted;
    clocks(WINDOW_CYCLES);
    accepted_end = atu.accepted;
    atu.clear_background();
    wait_idle();
    check_counters();

    translations_per_us = real'(translations_end - translations_start) /
                          (real'(window_end - window_start) * period_ns / 1000.0);
    lookups_per_cycle = real'(accepted_end - accepted_start) / real'(WINDOW_CYCLES);
    if (model.hits_checked == 0)
      fail("no hit was measured");
    $display("workload: %0d translations in %0d cycles of steady window, %0.3f per entry per us",
             translations_end - translations_start, window_end - window_start, translations_per_us / miss_entries);
    $display("FIGURE translations_per_us %0.2f", translations_per_us);
    $display("FIGURE miss_entries %0d", miss_entries);
    $display("FIGURE lookups_per_cycle %0.4f", lookups_per_cycle);
    $display("FIGURE hit_latency_cycles %0d", model.max_hit_latency);
  endtask

  // -----------------------------------------------------------------------------------------------
  // Races: merges ahead of a fill, hits behind it, back-to-back misses near a full table

  // Finds the edge at which the fetch of a line was sampled, or -1.
  function automatic longint fetch_edge(input logic [31:0] key, input logic [29:0] line);
    line_id_t lid;
    lid = line_id(key, line);
    if (model.fetched_lines.exists(lid))
      return model.fetched_lines[lid];
    return -1;
  endfunction

  task automatic wait_fetch(input logic [31:0] key, input logic [29:0] line, output longint sampled);
    longint start;
    start = cycle;
    sampled = fetch_edge(key, line);
    while (sampled < 0 && cycle - start < 2000) begin
      @(posedge clk);
      sampled = fetch_edge(key, line);
    end
    if (sampled < 0)
      fail($sformatf("no fetch of key %h line %h", key, line));
  endtask

  task automatic warm_lines(input logic [31:0] key, input int first_set, input int count, input int variant,
                            input bit background);
    for (int k = 0; k < count; k++)
      lookup_line(key, line_in_set(key, first_set + k, variant));
    wait_idle();
    if (background)
      for (int k = 0; k < count; k++)
        for (int w = 0; w < 4; w++)
          atu.add_background(key, {line_in_set(key, first_set + k, variant), 2'(w)});
  endtask

  // Fills the miss-status table with demand misses to new lines and waits for their fetches.
  task automatic fill_table(input logic [31:0] key, input int count, input int first_set, input int variant);
    longint start;
    for (int k = 0; k < count; k++)
      lookup(key, line_in_set(key, (first_set + k) % 256, variant), k % 4);
    start = cycle;
    while (host.pending() < count && cycle - start < 400)
      @(posedge clk);
    if (host.pending() < count)
      fail($sformatf("only %0d of %0d entries fetched", host.pending(), count));
    clocks(4);
  endtask

  task automatic test_races();
    logic [31:0] key;
    logic [31:0] other_key;
    longint fetched[12];
    longint slot;
    logic [29:0] line;

    start(8);
    set_prefetch(0);
    key = 32'h7a11_0000;
    other_key = 32'h7a12_0000;

    warm_lines(key, 200, 12, 1, 1);
    atu.background_percent = 60;
    atu.background_enable = 1;

    // merges landing around the fill slot, one line per offset
    for (int j = 0; j < 12; j++) begin
      lookup(key, line_in_set(key, j, 2), 0, cycle + 5);
      clocks(40);
    end
    for (int j = 0; j < 12; j++)
      wait_fetch(key, line_in_set(key, j, 2), fetched[j]);
    for (int j = 0; j < 12; j++) begin
      int offset;
      offset = j - 6;
      slot = fetched[j] + 850 + FILL_SLOT_DELAY;
      line = line_in_set(key, j, 2);
      lookup(key, line, 1, slot - 3 + offset);
      lookup(key, line, 2, slot - 2 + offset);
      lookup(key, line, 3, slot - 1 + offset);
      if (j == 11)
        lookup(key, line, 0, slot - 1 + offset);
    end

    // one key, two lines of one index: each its own line
    lookup(key, line_in_set(key, 60, 4), 0, cycle + 3);
    lookup(other_key, line_in_set(key, 60, 4), 0, cycle + 4);
    lookup(key, line_in_set(key, 60, 4), 1, cycle + 5);
    lookup(other_key, line_in_set(key, 60, 4), 1, cycle + 6);
    wait_idle();
    if (model.late_merge_fills == 0)
      fail("coverage: no fill had merges in each of the three slots ahead of it");
    for (int d = 1; d <= 3; d++)
      if (!model.merges_ahead.exists(d))
        fail($sformatf("coverage: no merge %0d slots ahead of a fill", d));

    // four lines of one set, so every way answers
    for (int v = 0; v < 4; v++)
      lookup_line(key, line_in_set(key, 70, 10 + v));
    wait_idle();
    for (int v = 0; v < 4; v++)
      lookup_line(key, line_in_set(key, 70, 10 + v));
    wait_idle();

    // back-to-back misses to new lines with one free entry, then with two
    for (int free_entries = 1; free_entries <= 2; free_entries++) begin
      fill_table(key, miss_entries - free_entries, 100, 20 + free_entries);
      lookup(key, line_in_set(key, 90, 30 + free_entries), 0, cycle + 3);
      lookup(key, line_in_set(key, 91, 30 + free_entries), 0, cycle + 4);
      lookup(key, line_in_set(key, 92, 30 + free_entries), 0, cycle + 5);
      wait_idle();
    end

    // two misses to one new line back to back with one free entry
    fill_table(key, miss_entries - 1, 100, 40);
    lookup(key, line_in_set(key, 93, 41), 0, cycle + 3);
    lookup(key, line_in_set(key, 93, 41), 2, cycle + 4);
    lookup(key, line_in_set(key, 94, 41), 0, cycle + 5);
    wait_idle();

    // a fifth lookup to a pending line parks
    lookup(key, line_in_set(key, 95, 42), 0, cycle + 3);
    for (int w = 0; w < 4; w++)
      lookup(key, line_in_set(key, 95, 42), w, cycle + 10 + w);
    wait_idle();

    // Lookups sampled at a - 2 to a + 1 around the fill sampled at edge a merge and are answered by the
    // wake-ups. Behind the allocating lookup the one at a + 1 is the fifth, parks and re-enters.
    line = line_in_set(key, 96, 43);
    lookup(key, line, 0, cycle + 3);
    wait_fetch(key, line, fetched[0]);
    merge_around_fill(key, line, fetched[0] + 850, 1, 4);

    atu.clear_background();
    wait_idle();
    check_counters();
    plru_sweep(32'h5151_0000);
    check_counters();
    probe_races(32'h7a13_0000);
    check_counters();
  endtask

  function automatic longint fill_slot_of(input logic [31:0] key, input logic [29:0] line);
    line_id_t lid;
    lid = line_id(key, line);
    if (model.good_slot.exists(lid))
      return model.good_slot[lid];
    return -1;
  endfunction

  // Edge at which the lookup accepted at edge accepted was answered, after the test has waited for it.
  function automatic longint answered_at(input logic [31:0] key, input logic [29:0] line, input int word,
                                         input longint accepted, input string what);
    longint answer;
    answer = model.answer_edge(key, {line, 2'(word)}, accepted);
    if (answer < 0)
      fail($sformatf("%s: no lookup of key %h line %h word %0d answered after being accepted at edge %0d", what, key,
                     line, word, accepted));
    return answer;
  endfunction

  // Lookups to a pending line with "waiting" waiters, sampled from edge a + 2 - count to a + 1 around its
  // fill sampled at edge a. Waiter k is answered at a + 10 + k. A fifth lookup, sampled at a + 1, parks
  // at its L2 in cycle a + 3 while the fill has not reached its own L2, so it is flagged at once. Slots
  // a + 3 (decided before it parked) and a + 4 to a + 7 (wake-ups) are not open to it, so it re-enters
  // in slot a + 8, hits and is answered at a + 14.
  task automatic merge_around_fill(input logic [31:0] key, input logic [29:0] line, input longint fill_edge,
                                   input int waiting, input int count);
    longint first;
    longint answer;
    first = fill_edge + 2 - count;
    for (int k = 0; k < count; k++)
      lookup(key, line, (waiting + k) % 4, first + k);
    wait_idle();
    if (fill_slot_of(key, line) != fill_edge + FILL_SLOT_DELAY)
      fail($sformatf("fill of line %h not in slot %0d: the case around it did not happen", line,
                     fill_edge + FILL_SLOT_DELAY));
    for (int k = 0; k < count; k++) begin
      answer = answered_at(key, line, (waiting + k) % 4, first + k, "lookup around a fill");
      if (waiting + k < WAITERS && answer != fill_edge + 10 + waiting + k)
        fail($sformatf("waiter %0d accepted at edge %0d answered at %0d, expected %0d", waiting + k, first + k, answer,
                       fill_edge + 10 + waiting + k));
      if (waiting + k >= WAITERS && answer != fill_edge + 14)
        fail($sformatf("fifth lookup accepted at edge %0d, parked behind the fill sampled at %0d, answered at %0d, expected %0d",
                       first + k, fill_edge, answer, fill_edge + 14));
    end
  endtask

  // Probe-allocated entries with lookups merging around their fill, then a probe and a demand miss to new
  // lines in back-to-back slots with two and with one free entry.
  task automatic probe_races(input logic [31:0] key);
    logic [29:0] line;
    longint sampled;
    set_prefetch(1);

    line = line_in_set(key, 97, 44);
    hint_lines(60, key, line, 1);
    wait_fetch(key, line, sampled);
    merge_around_fill(key, line, sampled + 850, 0, 4);
    line = line_in_set(key, 98, 44);
    hint_lines(61, key, line, 1);
    wait_fetch(key, line, sampled);
    merge_around_fill(key, line, sampled + 850, 0, 5);

    warm_lines(key, 150, 8, 1, 0);
    for (int free_entries = 2; free_entries >= 1; free_entries--)
      for (int probe_first = 1; probe_first >= 0; probe_first--)
        probe_and_demand(key, free_entries, probe_first);
    set_prefetch(0);
  endtask

  // Hits to installed lines fill every slot, so the probe waits at the head of the candidate queue for a
  // slot left empty next to the slot of a demand miss. The admission rule counts every lookup in L1, hit
  // or not, so with one free entry the probe enters only in the second of two empty slots.
  task automatic probe_and_demand(input logic [31:0] key, input int free_entries, input bit probe_first);
    logic [29:0] probe_line;
    logic [29:0] demand_line;
    longint start;
    longint gap;
    longint demand_slot;
    longint probe_slot;
    longint probe_fetch;
    longint demand_fetch;
    int variant;
    variant = 52 + 2 * free_entries + int'(probe_first);
    probe_line = line_in_set(key, 160, variant);
    demand_line = line_in_set(key, 161, variant);
    fill_table(key, miss_entries - free_entries, 0, variant);
    start = cycle + 6;
    gap = start + 30;
    demand_slot = probe_first ? gap + 3 - free_entries : gap;
    probe_slot = probe_first ? demand_slot - 1 : gap + 1;
    for (longint t = start; t < start + 40; t++)
      if (t == demand_slot)
        lookup(key, demand_line, 0, t);
      else if (t < gap || t > gap + 2 - (probe_first ? free_entries : 1))
        lookup(key, line_in_set(key, 150 + int'(t % 8), 1), int'(t % 4), t);
    hint_lines(40 + variant % 16, key, probe_line, 1, start + 2);
    until_cycle(start + 60);
    probe_fetch = fetch_edge(key, probe_line);
    demand_fetch = fetch_edge(key, demand_line);
    if (probe_first) begin
      if (probe_fetch != probe_slot + 4)
        fail($sformatf("probe expected in slot %0d, ahead of the demand miss, was fetched at edge %0d, not %0d",
                       probe_slot, probe_fetch, probe_slot + 4));
      if (free_entries == 2 && demand_fetch != demand_slot + 4)
        fail($sformatf("demand miss behind the probe was fetched at edge %0d, not %0d", demand_fetch,
                       demand_slot + 4));
      if (free_entries == 1 && demand_fetch >= 0)
        fail("demand miss behind the probe that took the last entry was fetched before a fill");
    end else begin
      if (demand_fetch != demand_slot + 4)
        fail($sformatf("demand miss in slot %0d was fetched at edge %0d, not %0d", demand_slot, demand_fetch,
                       demand_slot + 4));
      if (free_entries == 2 && probe_fetch != probe_slot + 4)
        fail($sformatf("probe in the empty slot %0d was fetched at edge %0d, not %0d", probe_slot, probe_fetch,
                       probe_slot + 4));
      if (free_entries == 1 && probe_fetch >= 0)
        fail("probe behind the demand miss that took the last entry was fetched before a fill");
    end
    wait_idle();
    expect_fetched(key, probe_line, "probe next to a demand miss");
    lookup_line(key, probe_line);
    lookup_line(key, demand_line);
    wait_idle();
  endtask

  // After a flush, four lines into every set, then eight more rounds in which the lines in a chosen order
  // of ways are hit before the next miss to the set, and at the end every line believed installed is looked
  // up. Each set sees every order twice, with the first hit one cycle earlier the second time, so that each
  // pseudo-LRU bit is read after touches in either pair and at either parity of the cycles since. Hits
  // also land two, three or four slots ahead of the miss's fill, where the fill must see them, and one
  // slot ahead, where it must not. The model follows the tags and bits exactly and predicts every victim.
  // Misses are paced to the table's rate, so none parks and every outcome is known.
  localparam int MISS_PACE = 30;
  localparam int MISS_TO_FILL_SLOT = 856;

  typedef struct {
    longint target;
    line_id_t line;
    int word;
  } timed_lookup_t;

  task automatic plru_sweep(input logic [31:0] key);
    int order[4][4] = '{'{2, 0, 1, -1}, '{0, 2, 3, -1}, '{3, 1, 0, -1}, '{1, 3, 2, 0}};
    int ahead[4][2] = '{'{3, 0}, '{2, 0}, '{3, 2}, '{4, 1}};
    timed_lookup_t round_lookups[$];
    longint target;
    longint fill_slot;
    longint unknown_before;
    int fills_behind_before[4];
    int way;
    logic [2:0] state;
    flush_idle();
    unknown_before = model.unknown_outcomes;
    fills_behind_before = model.fills_behind_hit;
    target = cycle + 8;
    for (int round = 0; round < 12; round++) begin
      if (round >= 4) begin
        wait_idle();
        model.apply_tag_events(cycle);
        target = cycle + 8;
      end
      round_lookups.delete();
      for (int set = 0; set < 256; set++) begin
        if (round >= 4) begin
          // hits before the miss, then around its fill, each to the way the fill would take next
          state = model.plru.exists(set) ? model.plru[set] : 3'b000;
          foreach (order[(set + round) % 4][k])
            if (order[(set + round) % 4][k] >= 0) begin
              way = order[(set + round) % 4][k];
              round_lookups.push_back('{target: target - 4 + k - (k == 0 ? ((set + round) / 4) % 2 : 0),
                                        line: model.tag_line[4 * set + way], word: k});
              state = plru_touch(state, way);
            end
          fill_slot = target + MISS_TO_FILL_SLOT;
          foreach (ahead[(set / 2 + round) % 4][k])
            if (ahead[(set / 2 + round) % 4][k] > 0) begin
              way = plru_victim(state);
              round_lookups.push_back('{target: fill_slot - ahead[(set / 2 + round) % 4][k],
                                        line: model.tag_line[4 * set + way], word: k});
              state = plru_touch(state, way);
            end
        end
        round_lookups.push_back('{target: target, line: line_id(key, line_in_set(key, set, 60 + round)),
                                  word: set % 4});
        target += MISS_PACE;
      end
      round_lookups.sort(x) with (x.target);
      foreach (round_lookups[k])
        lookup(round_lookups[k].line[61:30], round_lookups[k].line[29:0], round_lookups[k].word,
               round_lookups[k].target);
    end
    wait_idle();
    model.apply_tag_events(cycle);
    target = cycle + 8;
    foreach (model.tag_line[k]) begin
      lookup(model.tag_line[k][61:30], model.tag_line[k][29:0], k % 4, target);
      target++;
    end
    wait_idle();
    if (model.unknown_outcomes != unknown_before)
      fail($sformatf("%0d lookups of the pseudo-LRU sweep had no known outcome", model.unknown_outcomes - unknown_before));
    for (int d = 2; d <= 3; d++)
      if (model.fills_behind_hit[d] - fills_behind_before[d] < 64)
        fail($sformatf("only %0d fills behind a hit to their set %0d slots ahead", model.fills_behind_hit[d] -
                       fills_behind_before[d], d));
  endtask

  // -----------------------------------------------------------------------------------------------
  // Full table: hits stream while every entry is pending, and the park buffer under pressure

  task automatic test_full_table();
    logic [31:0] key;
    logic [31:0] status;
    int ready_low;
    longint accepted_start;

    start(8);
    set_prefetch(0);
    key = 32'h3c3c_0000;
    warm_lines(key, 180, 16, 1, 1);

    // every entry pending, hits streaming
    fill_table(key, miss_entries, 0, 2);
    read_status(status);
    if (status[13:8] != 6'(miss_entries))
      fail($sformatf("STATUS entries in use %0d with %0d pending", status[13:8], miss_entries));
    atu.background_percent = 100;
    atu.background_enable = 1;
    clocks(4);
    ready_low = 0;
    accepted_start = atu.accepted;
    repeat (300) begin
      @(posedge clk);
      if (!lookup_req_ready)
        ready_low++;
    end
    if (ready_low != 0)
      fail($sformatf("lookup_req_ready low in %0d of 300 cycles with a full table and only hits", ready_low));
    $display("full table: %0d lookups in 300 cycles", atu.accepted - accepted_start);
    atu.background_enable = 0;
    wait_idle();

    // Twelve misses to new lines back to back with every entry pending. Each parks, so ready follows the
    // park rule alone: eight are taken, at one per cycle, and ready falls with four parked.
    fill_table(key, miss_entries, 40, 3);
    park_rule_accepted = 0;
    park_rule_edges = 0;
    park_rule_active = 1;
    for (int k = 0; k < 12; k++)
      lookup(key, line_in_set(key, 120 + k, 4), k % 4, cycle + 3);
    clocks(60);
    read_status(status);
    park_rule_active = 0;
    if (park_rule_accepted != PARK_DEPTH)
      fail($sformatf("%0d of twelve misses to a full table accepted, expected %0d", park_rule_accepted, PARK_DEPTH));
    if (status[19:16] != PARK_DEPTH)
      fail($sformatf("STATUS park slots in use %0d after twelve misses to a full table", status[19:16]));
    if (status[13:8] != 6'(miss_entries))
      fail($sformatf("STATUS entries in use %0d, expected %0d", status[13:8], miss_entries));
    atu.background_enable = 1;
    clocks(200);
    atu.background_enable = 0;
    wait_idle();

    // fetches that wait for the register leave in order of entry index
    host.fetch_hold = 1;
    for (int k = 0; k < 8; k++)
      lookup(key, line_in_set(key, 150 + k, 6), k % 4, cycle + 3 + 2 * k);
    clocks(60);
    begin
      int previous;
      longint fetches_before;
      previous = -1;
      fetches_before = host.fetches;
      host.fetch_hold = 0;
      while (host.fetches < fetches_before + 8) begin
        @(posedge clk);
        if (fetch_valid && fetch_ready) begin
          if (host.fetches > fetches_before && int'(fetch_id) <= previous)
            fail($sformatf("waiting fetch of entry %0d sent after entry %0d", fetch_id, previous));
          if (host.fetches > fetches_before)
            previous = int'(fetch_id);
        end
      end
    end
    wait_idle();

    // merges into a full table do not park
    fill_table(key, miss_entries, 60, 5);
    for (int k = 0; k < 8; k++)
      lookup(key, line_in_set(key, 60 + k, 5), 1 + k % 3, cycle + 3);
    atu.background_enable = 1;
    wait_idle();
    atu.clear_background();
    check_counters();
  endtask
  // -----------------------------------------------------------------------------------------------
  // Fill errors and stray fills

  task automatic test_errors();
    longint meetings;
    logic [31:0] key;
    longint fetched;
    longint slot;
    logic [29:0] line;

    start(8);
    set_prefetch(0);
    key = 32'h5e77_0000;
    warm_lines(key, 220, 8, 1, 1);
    atu.background_percent = 50;
    atu.background_enable = 1;

    // lines that always err, with four waiters each
    for (int k = 0; k < 4; k++) begin
      host.poison(key, line_in_set(key, 30 + k, 2));
      lookup_line(key, line_in_set(key, 30 + k, 2));
    end

    // lines whose first fill errs
    for (int k = 0; k < 6; k++) begin
      host.fail_once(key, line_in_set(key, 40 + k, 2));
      lookup(key, line_in_set(key, 40 + k, 2), k % 4);
    end

    // stray fills at and above MISS_ENTRIES while fetches are outstanding
    for (int id = miss_entries; id < 64; id += 5)
      host.stray(id, id % 2);
    wait_idle();

    // the erred lines are fetched again
    for (int k = 0; k < 4; k++)
      lookup(key, line_in_set(key, 30 + k, 2), k);
    for (int k = 0; k < 6; k++)
      lookup_line(key, line_in_set(key, 40 + k, 2));
    wait_idle();

    // an erring fill with merges in the three slots ahead of it
    for (int k = 0; k < 3; k++) begin
      line = line_in_set(key, 50 + k, 2);
      host.fail_once(key, line);
      lookup(key, line, 0, cycle + 3);
      wait_fetch(key, line, fetched);
      slot = fetched + 850 + FILL_SLOT_DELAY;
      lookup(key, line, 1, slot - 3 + k - 1);
      lookup(key, line, 2, slot - 2 + k - 1);
      lookup(key, line, 3, slot - 1 + k - 1);
      wait_idle();
      lookup_line(key, line);
      wait_idle();
    end

    // stray fills for free entries, for entries just filled, and next to pending ones
    for (int id = 0; id < miss_entries; id += 3)
      host.stray(id, id % 2);
    wait_idle();
    for (int k = 0; k < 4; k++)
      lookup(key, line_in_set(key, 60 + k, 2), 0, cycle + 2 + k);
    clocks(30);
    for (int id = 0; id < miss_entries; id++)
      if (!host.inflight[id])
        host.stray(id, 0);
    wait_idle();
    for (int id = 0; id < 4; id++)
      host.stray(id, 0);
    wait_idle();
    for (int k = 0; k < 4; k++)
      lookup_line(key, line_in_set(key, 60 + k, 2));
    wait_idle();

    // A fill sampled at the same edge as the fetch of its id is stray; the real one follows later.
    for (int k = 0; k < 2; k++) begin
      meetings = same_edge_meetings;
      line = line_in_set(key, 70 + k, 4);
      host.meet_fetch(1);
      lookup(key, line, k, cycle + 3);
      wait_idle();
      if (same_edge_meetings != meetings + 1)
        fail("no stray fill met the fetch of its id at one edge: the case did not happen");
      lookup_line(key, line);
      wait_idle();
    end

    // A fill sampled at the edge after the fetch answers it, erred or not.
    for (int k = 0; k < 2; k++) begin
      meetings = next_edge_fills;
      line = line_in_set(key, 72 + k, 4);
      if (k == 1)
        host.fail_once(key, line);
      host.meet_fetch(2);
      lookup(key, line, 2, cycle + 3);
      lookup(key, line, 3, cycle + 4);
      wait_idle();
      if (next_edge_fills != meetings + 1)
        fail("no fill was sampled at the edge after the fetch of its id: the case did not happen");
      lookup_line(key, line);
      wait_idle();
    end

    // A repeated fill for an id whose fill is in the pipeline is stray, at each edge up to the release
    // and behind a fill that waited for its slot. fill_ready stays low while the east register holds the
    // first, so a repeat cannot meet it there.
    for (int delay = 2; delay <= 6; delay++) begin
      line = line_in_set(key, 74 + delay, 4);
      host.duplicate_next_fill(delay);
      lookup(key, line, delay % 4, cycle + 3);
      wait_idle();
      if (host.duplicate_edge != host.duplicate_base_edge + delay)
        fail($sformatf("repeated fill sampled at edge %0d, %0d after its first, not %0d", host.duplicate_edge,
                       host.duplicate_edge - host.duplicate_base_edge, delay));
      lookup_line(key, line);
      wait_idle();
    end
    line = line_in_set(key, 81, 4);
    host.duplicate_next_fill(2, 1);
    lookup(key, line_in_set(key, 82, 4), 0, cycle + 3);
    lookup(key, line, 1, cycle + 4);
    wait_idle();
    if (host.duplicate_edge < 0 || fill_slot_of(key, line) == host.duplicate_base_edge + FILL_SLOT_DELAY ||
        host.duplicate_edge > fill_slot_of(key, line) + 2)
      fail($sformatf("repeated fill at edge %0d did not meet a delayed first fill (sampled at %0d, slot %0d) before its release",
                     host.duplicate_edge, host.duplicate_base_edge, fill_slot_of(key, line)));
    lookup_line(key, line);
    lookup_line(key, line_in_set(key, 82, 4));
    wait_idle();

    // random errors under load
    host.error_per_mille = 200;
    for (int k = 0; k < 24; k++)
      lookup(key, line_in_set(key, 80 + k, 3), k % 4, cycle + 2 + k);
    wait_idle();
    host.error_per_mille = 0;
    atu.clear_background();
    check_counters();
  endtask

  // -----------------------------------------------------------------------------------------------
  // Flush

  task automatic wait_flush_done(input longint done_before);
    longint start;
    start = cycle;
    while (flushes_done == done_before && cycle - start < 6000)
      @(posedge clk);
    if (flushes_done == done_before)
      fail("flush did not end");
  endtask

  // A flush of the idle block, to start from invalid tags and cleared pseudo-LRU bits.
  task automatic flush_idle();
    longint done_before;
    done_before = flushes_done;
    reg_write(ADDRESS_CONTROL, {30'b0, 1'b1, model.prefetch_enable});
    wait_flush_done(done_before);
  endtask

  // Polls STATUS while a flush runs; returns what was seen.
  task automatic watch_flush(input longint done_before, output bit saw_flush_busy, output bit saw_walk_busy);
    logic [31:0] status;
    logic [31:0] control;
    logic [1:0] response;
    saw_flush_busy = 0;
    saw_walk_busy = 0;
    reg_read(ADDRESS_CONTROL, control, response);
    if (!control[1])
      fail("CONTROL[1] reads 0 right after a flush was written");
    while (flushes_done == done_before && core_phase == CORE_RUN) begin
      read_status(status);
      if (status[1])
        saw_flush_busy = 1;
      if (status[0])
        saw_walk_busy = 1;
      if (!status[1] && flushes_done == done_before && flush_pending && cycle > flush_write_cycle + 40)
        fail("STATUS[1] reads 0 while the flush is still running");
    end
    clocks(4);
    read_status(status);
    if (status[1:0] != 0)
      fail($sformatf("STATUS %h after the flush ended", status));
    reg_read(ADDRESS_CONTROL, control, response);
    if (control[1])
      fail("CONTROL[1] reads 1 after the flush ended");
  endtask

  task automatic test_flush();
    logic [31:0] key;
    longint done_before;
    bit saw_flush_busy;
    bit saw_walk_busy;
    int ready_low_run;
    int in_pipeline;
    logic [31:0] status;

    start(8);
    key = 32'h0f1a_0000;

    // flush of an idle block
    done_before = flushes_done;
    reg_write(ADDRESS_CONTROL, 32'h3);
    watch_flush(done_before, saw_flush_busy, saw_walk_busy);
    wait_flush_done(done_before);
    if (!saw_walk_busy)
      fail("STATUS[0] never read 1 during the walk of a flush");

    // full table with misses parked, lines installed, lookups waiting at the port
    set_prefetch(0);
    warm_lines(key, 200, 8, 1, 0);
    fill_table(key, miss_entries, 0, 2);
    for (int k = 0; k < 5; k++)
      lookup(key, line_in_set(key, 100 + k, 3), k % 4, cycle + 2);
    for (int k = 0; k < 3; k++)
      lookup(key, line_in_set(key, k, 2), 1 + k, cycle + 3);
    clocks(30);
    done_before = flushes_done;
    reg_write(ADDRESS_CONTROL, 32'h2, 4'hf, 1);
    for (int k = 0; k < 8; k++)
      lookup_line(key, line_in_set(key, 200 + k, 1));
    clocks(20);
    reg_write(ADDRESS_CONTROL, 32'h2);
    watch_flush(done_before, saw_flush_busy, saw_walk_busy);
    wait_flush_done(done_before);
    if (!saw_flush_busy)
      fail("STATUS[1] never read 1 during a flush");

    // a flush written during a flush starts no second one
    ready_low_run = 0;
    repeat (400) begin
      @(posedge clk);
      if (lookup_req_ready)
        ready_low_run = 0;
      else if (++ready_low_run > 40)
        fail("ports closed again after the flush: a second flush ran");
    end
    wait_idle();

    // Flush taken with every entry pending, three misses parked and more misses arriving
    fill_table(key, miss_entries, 20, 7);
    for (int k = 0; k < 3; k++)
      lookup(key, line_in_set(key, 110 + k, 7), k % 4, cycle + 2);
    clocks(30);
    read_status(status);
    if (status[19:16] != 3 || status[13:8] != 6'(miss_entries))
      fail($sformatf("STATUS %h before the flush, expected %0d entries in use and 3 park slots", status, miss_entries));
    done_before = flushes_done;
    for (int k = 0; k < 12; k++)
      lookup(key, line_in_set(key, 120 + k, 7), k % 4, cycle + 2 + 3 * k);
    reg_write(ADDRESS_CONTROL, 32'h2);
    watch_flush(done_before, saw_flush_busy, saw_walk_busy);
    wait_flush_done(done_before);
    wait_idle();
    in_pipeline = 0;
    foreach (model.answers[k])
      if (model.answers[k].key == key && model.answers[k].page[31:2] >= line_in_set(key, 120, 7) &&
          model.answers[k].page[31:2] < line_in_set(key, 132, 7) && model.answers[k].accepted >= flush_write_cycle &&
          model.answers[k].accepted <= flush_write_cycle + FLUSH_CLOSE_CYCLES)
        in_pipeline++;
    $display("flush: %0d misses accepted within %0d cycles after the flush was written", in_pipeline,
             FLUSH_CLOSE_CYCLES);
    if (in_pipeline == 0)
      fail("no miss was accepted after the flush was written: the case did not happen");

    // flush with hints flowing and probes in flight
    set_prefetch(1);
    for (int n = 0; n < 48; n++)
      sqe.push(n % 8, key + 32'(n % 8), {32'b0, 30'(32'h1000 + 64 * (n % 8) + n / 8), 2'b00} << 12, 32'h4000,
               cycle + 4 * n);
    for (int k = 0; k < 16; k++)
      lookup(key, line_in_set(key, 140 + k, 5), k % 4, cycle + 10 + 6 * k);
    clocks(120);
    done_before = flushes_done;
    reg_write(ADDRESS_CONTROL, 32'h3, 4'hf, 2);
    watch_flush(done_before, saw_flush_busy, saw_walk_busy);
    wait_flush_done(done_before);
    wait_idle();

    // a flush written during a core reset is ignored
    fork
      core_reset(24);
      begin
        clocks(8);
        reg_write(ADDRESS_CONTROL, 32'h3);
      end
    join
    wait_walk();
    ready_low_run = 0;
    repeat (400) begin
      @(posedge clk);
      if (lookup_req_ready)
        ready_low_run = 0;
      else if (++ready_low_run > 40)
        fail("a flush written during core reset was not ignored");
    end
    reg_check(ADDRESS_CONTROL);
    lookup_line(key, line_in_set(key, 10, 6));
    wait_idle();
    check_counters();
  endtask

  // -----------------------------------------------------------------------------------------------
  // Core reset

  // Random traffic on a small pool of lines, with hints, for the given number of cycles.
  task automatic random_traffic(input logic [31:0] key, input int cycles, input int lookup_percent,
                                input int hint_percent);
    repeat (cycles) begin
      @(posedge clk);
      if ($urandom_range(1, 100) <= lookup_percent && atu.requests.size() < 8)
        lookup(key + 32'($urandom_range(0, 1)), line_in_set(key, $urandom_range(0, 23), $urandom_range(1, 4)),
               $urandom_range(0, 3));
      if ($urandom_range(1, 100) <= hint_percent && sqe.hints.size() < 4)
        sqe.push($urandom_range(0, 7), key, {32'b0, line_in_set(key, $urandom_range(0, 23), $urandom_range(1, 4)),
                 2'b00} << 12, 32'(4096 * $urandom_range(0, 8)));
    end
  endtask

  task automatic check_counters_zero();
    longint value;
    for (int k = 0; k < COUNTERS; k += 3) begin
      read_counter(k, value);
      if (value != 0)
        fail($sformatf("counter %0d reads %0d during core reset", k, value));
    end
  endtask

  task automatic test_resets();
    logic [31:0] key;
    logic [31:0] status;
    logic [29:0] line;
    longint sampled;

    start(8);
    key = 32'h2e5e_0000;

    // registers in axi_clk survive a core reset
    reg_write(ADDRESS_PAGE_SHIFT, 13);
    reg_write(ADDRESS_DISTANCE, 3);
    reg_write(ADDRESS_RESERVE, 4);

    // core reset of minimum length in mid-traffic, ports offered in the first cycle after
    random_traffic(key, 600, 60, 20);
    fork
      core_reset(8, 0.45);
      begin
        clocks(6);
        check_counters_zero();
      end
    join
    lookup(key, line_in_set(key, 3, 1), 1);
    sqe.push(9, key, {32'b0, line_in_set(key, 30, 1), 2'b00} << 12, 32'h4000);
    host.stray(miss_entries, 0);
    clocks(40);
    read_status(status);
    if (status[1:0] != 2'b01)
      fail($sformatf("STATUS[1:0] reads %b during the walk after a core reset, expected 01", status[1:0]));
    reg_check(ADDRESS_CONTROL);
    check_counters_zero();
    wait_walk();
    for (logic [11:0] address = ADDRESS_CONTROL; address <= ADDRESS_RESERVE; address += 4)
      reg_check(address);
    wait_idle();
    check_counters();

    // reset with every group idle: the first lookup misses
    set_prefetch(0);
    line = line_in_set(key, 40, 2);
    lookup_line(key, line);
    wait_idle();
    clocks(300);
    core_reset(8, 0.8);
    wait_walk();
    clocks(100);
    lookup(key, line, 2);
    clocks(20);
    sampled = fetch_edge(key, line);
    if (sampled < 0)
      fail("first lookup after a reset did not miss");
    wait_idle();
    set_prefetch(1);

    // resets from random points of random traffic, random lengths
    for (int k = 0; k < 4; k++) begin
      random_traffic(key, $urandom_range(100, 700), 70, 15);
      core_reset(8 + $urandom_range(0, 8), real'($urandom_range(5, 95)) / 100.0);
      wait_walk();
    end
    random_traffic(key, 300, 50, 10);
    wait_idle();

    // a long reset with register traffic inside it
    fork
      core_reset(60, 0.2);
      begin
        clocks(10);
        check_counters_zero();
        reg_write(ADDRESS_DISTANCE, 6);
        read_status(status);
        if (!status[0])
          fail("STATUS[0] reads 0 during core reset");
      end
    join
    wait_walk();
    reg_check(ADDRESS_DISTANCE);
    random_traffic(key, 400, 60, 20);
    wait_idle();
    check_counters();
  endtask

  // -----------------------------------------------------------------------------------------------
  // AXI reset, both resets, and resets in each cycle of a register access

  task automatic check_defaults();
    for (logic [11:0] address = ADDRESS_ID; address <= ADDRESS_MISS_ENTRIES; address += 4)
      reg_check(address);
  endtask

  task automatic both_reset(input int length, input real phase = 0.3);
    #(period_ns * phase);
    rst_n = 0;
    axi_rst_n = 0;
    fork
      begin
        repeat (4) @(posedge axi_clk);
        model.axi_reset();
      end
    join_none
    clocks(length);
    #(period_ns * phase);
    rst_n = 1;
    axi_rst_n = 1;
  endtask

  // One register access with a reset of minimum length starting a number of clk cycles into it.
  task automatic access_with_reset(input int kind, input bit write, input int offset);
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] expected;
    bit done;
    bit flush_request;
    logic [31:0] shift;
    shift = 32'(12 + offset % 9);
    fork
      begin
        if (write) begin
          axi.write(ADDRESS_PAGE_SHIFT, shift, 4'hf, offset % 3, 1, response, done);
          if (done) begin
            model.register_write(ADDRESS_PAGE_SHIFT, shift, 4'hf, expected, flush_request);
            if (response !== RESP_OKAY)
              fail($sformatf("PAGE_SHIFT write answered %b", response));
          end
        end else begin
          axi.read(ADDRESS_COUNTERS, 1, data, response, done);
          if (done && response !== RESP_OKAY)
            fail($sformatf("counter read answered %b", response));
        end
        if (!done && kind == 1)
          fail("access abandoned by a core reset alone");
      end
      begin
        clocks(offset);
        case (kind)
          0: axi_reset(8, 0.5);
          1: core_reset(8, 0.5);
          default: both_reset(8, 0.5);
        endcase
      end
    join
    if (kind != 0)
      wait_walk();
    clocks(6);
    reg_check(ADDRESS_PAGE_SHIFT);
    reg_check(ADDRESS_CONTROL);
  endtask

  task automatic test_resets_axi();
    logic [31:0] key;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint done_before;
    bit saw_flush_busy;
    bit saw_walk_busy;

    start(8);
    key = 32'h4a4a_0000;

    // AXI reset alone in mid-traffic: the core runs on and sees the defaults
    reg_write(ADDRESS_PAGE_SHIFT, 14);
    reg_write(ADDRESS_DISTANCE, 2);
    reg_write(ADDRESS_RESERVE, 5);
    random_traffic(key, 300, 60, 0);
    fork
      random_traffic(key, 60, 80, 0);
      axi_reset(8, 0.7);
    join
    clocks(8);
    check_defaults();
    random_traffic(key, 400, 50, 25);
    wait_idle();

    // an access in the first axi_clk cycle after the AXI reset ends
    axi_reset(8, 0.4);
    axi.read(ADDRESS_ID, 0, data, response, done);
    if (!done || response !== RESP_OKAY || data != ID_VALUE)
      fail($sformatf("first read after AXI reset: %h %b", data, response));
    axi_reset(8, 0.6);
    reg_write(ADDRESS_DISTANCE, 9);
    reg_check(ADDRESS_DISTANCE);

    // an AXI reset during a flush neither stops it nor starts another
    set_prefetch(0);
    fill_table(key, 8, 0, 5);
    done_before = flushes_done;
    reg_write(ADDRESS_CONTROL, 32'h2);
    clocks(20);
    axi_reset(8, 0.1);
    wait_flush_done(done_before);
    wait_idle();

    // both resets together at minimum length, in mid-traffic
    random_traffic(key, 200, 70, 20);
    both_reset(8, 0.25);
    wait_walk();
    check_defaults();
    random_traffic(key, 300, 60, 20);
    wait_idle();

    // a reset of each kind in each clk cycle of a write and of a read
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < 10; offset++) begin
          if (kind != 0 && offset % 2 == 1)
            lookup(key, line_in_set(key, offset, 7), offset % 4);
          access_with_reset(kind, write[0], offset);
        end
    wait_idle();
    check_counters();
  endtask
  // -----------------------------------------------------------------------------------------------
  // Registers and counters

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                             input int order = 0);
    reg_write(address, data, strobe, order);
    reg_check(address);
  endtask

  task automatic test_axi();
    int shifts[] = '{11, 12, 20, 33, 0, 63, 32, 17, 12};
    int distances[] = '{0, 5, 15, 16, 4};
    int reserves[] = '{0, 7, 31, 32, 33, 2};
    logic [11:0] read_only[] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_MISS_ENTRIES, 12'h100, 12'h15C};
    logic [11:0] unmapped[] = '{12'h01C, 12'h020, 12'h0FC, 12'h160, 12'h164, 12'h800, 12'hFFC, 12'hFFF};
    logic [31:0] key;
    logic [11:0] address;
    longint value;
    logic [31:0] status;

    start(8);
    key = 32'h0a0a_0000;

    // reset values
    for (address = ADDRESS_ID; address <= ADDRESS_MISS_ENTRIES; address += 4)
      reg_check(address);
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, value);
      if (value != 0)
        fail($sformatf("counter %0d reads %0d after reset", k, value));
    end

    // fields, legal ranges, strobes, address bits [1:0], both orders of address and data
    axi.random_delays = 1;
    foreach (shifts[k])
      write_check(ADDRESS_PAGE_SHIFT, shifts[k], 4'hf, k % 3);
    foreach (distances[k])
      write_check(ADDRESS_DISTANCE, distances[k], 4'hf, k % 3);
    foreach (reserves[k])
      write_check(ADDRESS_RESERVE, reserves[k], 4'hf, k % 3);
    write_check(ADDRESS_PAGE_SHIFT, 32'h0000_0010, 4'b1110);
    write_check(ADDRESS_PAGE_SHIFT, 32'hffff_ff0e, 4'b0001);
    write_check(ADDRESS_DISTANCE, 7, 4'b0000);
    write_check(ADDRESS_DISTANCE + 12'h3, 9, 4'b0001, 1);
    reg_check(ADDRESS_DISTANCE + 12'h2);
    write_check(ADDRESS_PAGE_SHIFT + 12'h1, 12, 4'hf, 2);
    write_check(ADDRESS_DISTANCE, 4);
    write_check(ADDRESS_CONTROL, 0);
    write_check(ADDRESS_CONTROL, 1, 4'b0001, 1);

    // read-only registers ignore writes, unmapped addresses answer SLVERR
    foreach (read_only[k])
      write_check(read_only[k], 32'hffff_ffff);
    foreach (unmapped[k])
      write_check(unmapped[k], 32'h1234_5678);
    for (int k = 0; k < 16; k++) begin
      address = 12'($urandom_range(12'h01C, 12'hFFF));
      if (address >= 12'h100 && address < 12'h160)
        address = address + 12'h100;
      reg_check(address);
    end
    for (address = ADDRESS_ID; address <= ADDRESS_MISS_ENTRIES; address += 4)
      reg_check(address);

    // a read and a write at once
    fork
      reg_check(ADDRESS_ID);
      reg_write(ADDRESS_DISTANCE, 3);
    join
    reg_check(ADDRESS_DISTANCE);
    write_check(ADDRESS_DISTANCE, 4);
    axi.random_delays = 0;

    // counters from known traffic: misses, merges, hits, an erred fill, stray fills, hints
    set_prefetch(0);
    host.poison(key, line_in_set(key, 9, 1));
    for (int k = 0; k < 6; k++)
      lookup(key, line_in_set(key, k, 1), k % 4, cycle + 4 + 2 * k);
    for (int k = 0; k < 6; k++)
      lookup(key, line_in_set(key, k, 1), (k + 1) % 4, cycle + 40 + 3 * k);
    lookup_line(key, line_in_set(key, 9, 1));
    clocks(80);
    read_status(status);
    if (status[13:8] != 7)
      fail($sformatf("STATUS entries in use %0d with 7 pending", status[13:8]));
    if (status[19:16] != 0 || status[1:0] != 0)
      fail($sformatf("STATUS %h with nothing parked, walked or flushed", status));
    for (int k = 0; k < 5; k++)
      sqe.push(k, key, 64'h10_0000 * k, 32'h2000);
    host.stray(miss_entries, 1);
    host.stray(63, 0);
    wait_idle();
    for (int k = 0; k < 6; k++)
      lookup_line(key, line_in_set(key, k, 1));
    wait_idle();
    read_status(status);
    if (status[13:8] != 0 || status[19:16] != 0)
      fail($sformatf("STATUS %h when idle", status));
    check_counters();

    // the high word is a snapshot taken by the read of the low word
    read_counter(COUNT_LOOKUPS, value);
    if (value != model.count[COUNT_LOOKUPS])
      fail($sformatf("counter 0 reads %0d, expected %0d", value, model.count[COUNT_LOOKUPS]));
    set_prefetch(1);
    check_counters();
  endtask

  // -----------------------------------------------------------------------------------------------
  // Prefetch: hint lines, sequential and stride detectors, interleaved queues, reserve

  function automatic logic [29:0] line_at(input int variant, input int low);
    return {14'(variant), 8'h00, 8'(low)};
  endfunction

  function automatic logic [63:0] line_address(input logic [29:0] line);
    return {32'b0, line, 2'b00} << 12;
  endfunction

  task automatic expect_fetched(input logic [31:0] key, input logic [29:0] line, input string what);
    if (!model.fetched_lines.exists(line_id(key, line)))
      fail($sformatf("%s: line %h of key %h was not prefetched", what, line, key));
  endtask

  // Candidates that have left the queue or were dropped: probes issued and dropped, candidates dropped.
  task automatic candidate_count(output longint sum);
    longint value;
    sum = 0;
    read_counter(COUNT_PROBES, value);
    sum += value;
    read_counter(COUNT_PROBES_DROPPED, value);
    sum += value;
    read_counter(COUNT_CANDIDATES_DROPPED, value);
    sum += value;
  endtask

  task automatic expect_not_fetched(input logic [31:0] key, input logic [29:0] line, input string what);
    if (model.fetched_lines.exists(line_id(key, line)))
      fail($sformatf("%s: line %h of key %h was prefetched", what, line, key));
  endtask

  task automatic hint_lines(input int queue, input logic [31:0] key, input logic [29:0] line, input int lines,
                            input longint target = 0);
    sqe.push(queue, key, line_address(line), 32'(lines * 16384), target);
  endtask

  task automatic test_prefetch();
    longint candidates_before;
    longint candidates_after;
    longint total_before;
    logic [31:0] key;
    logic [29:0] line;
    logic [29:0] parked_line;
    longint fills_before;
    longint fetches_before;

    start(8);
    key = 32'h9f00_0010;

    // lines of the hint itself, at most eight
    hint_lines(1, key, line_at(1, 0), 3);
    sqe.push(2, key, line_address(line_at(1, 40)), 0);
    hint_lines(3, key, line_at(1, 80), 12);
    wait_idle();
    for (int k = 0; k < 3; k++)
      expect_fetched(key, line_at(1, k), "hint lines");
    for (int k = 0; k < 8; k++)
      expect_fetched(key, line_at(1, 80 + k), "hint lines");

    // sequential: the second hint runs the distance ahead
    hint_lines(4, key, line_at(2, 0), 1);
    hint_lines(4, key, line_at(2, 1), 1);
    wait_idle();
    for (int k = 2; k <= 5; k++)
      expect_fetched(key, line_at(2, k), "sequential");

    // two queues interleaved, and one queue back to back
    for (int k = 0; k < 4; k++) begin
      hint_lines(5, key, line_at(3, k), 1);
      hint_lines(6, key + 32'h10, line_at(4, k), 1);
    end
    for (int k = 0; k < 3; k++)
      hint_lines(7, key + 32'h20, line_at(5, k), 1);
    wait_idle();
    for (int k = 4; k <= 7; k++) begin
      expect_fetched(key, line_at(3, k), "interleaved queue 5");
      expect_fetched(key + 32'h10, line_at(4, k), "interleaved queue 6");
    end
    for (int k = 3; k <= 6; k++)
      expect_fetched(key + 32'h20, line_at(5, k), "back-to-back queue 7");
    for (int k = 0; k <= 7; k++) begin
      lookup_line(key, line_at(3, k));
      lookup_line(key + 32'h10, line_at(4, k));
    end
    wait_idle();

    // stride, alone and interleaved
    for (int k = 0; k < 4; k++)
      hint_lines(8, key, line_at(6, 10 + 3 * k), 1);
    wait_idle();
    expect_fetched(key, line_at(6, 22), "stride 3");
    for (int k = 0; k < 4; k++) begin
      hint_lines(9, key + 32'h30, line_at(7, 10 + 2 * k), 1);
      hint_lines(10, key + 32'h40, line_at(8, 100 - 5 * k), 1);
    end
    wait_idle();
    expect_fetched(key + 32'h30, line_at(7, 18), "interleaved stride 2");
    expect_fetched(key + 32'h40, line_at(8, 80), "interleaved stride -5");

    // page sizes and unaligned hints
    config_write(ADDRESS_PAGE_SHIFT, 16);
    sqe.push(11, key, 64'h0000_0123_4567_0000, 32'h30000);
    wait_idle();
    config_write(ADDRESS_PAGE_SHIFT, 32);
    sqe.push(12, key, 64'h0000_4321_0000_0000, 32'h1);
    sqe.push(13, key, 64'h0000_4400_8000_0000, 32'h8000_0001);
    wait_idle();
    config_write(ADDRESS_PAGE_SHIFT, 12);
    sqe.push(14, key, line_address(line_at(9, 7)) + 64'd100, 32'h2000);
    sqe.push(15, key, line_address(line_at(9, 20)) + 64'h3fff, 32'h2);
    wait_idle();
    expect_fetched(key, 30'(32'h0123_4567 >> 2), "page shift 16");
    expect_fetched(key, 30'(32'h0123_4569 >> 2), "page shift 16");
    expect_fetched(key, 30'(32'h0000_4321 >> 2), "page shift 32");
    expect_fetched(key, 30'(32'h0000_4400 >> 2), "page shift 32");
    expect_fetched(key, line_at(9, 7), "unaligned hint");
    expect_fetched(key, line_at(9, 21), "hint across a line");

    // a shorter distance
    config_write(ADDRESS_DISTANCE, 2);
    hint_lines(16, key, line_at(10, 0), 1);
    hint_lines(16, key, line_at(10, 1), 1);
    wait_idle();
    expect_fetched(key, line_at(10, 3), "distance 2");
    config_write(ADDRESS_DISTANCE, 4);

    // a shorter distance after the detector ran further ahead keeps the old ahead line
    hint_lines(18, key, line_at(12, 0), 1);
    hint_lines(18, key, line_at(12, 1), 1);
    wait_idle();
    config_write(ADDRESS_DISTANCE, 2);
    for (int k = 2; k <= 4; k++)
      hint_lines(18, key, line_at(12, k), 1);
    wait_idle();
    expect_fetched(key, line_at(12, 6), "distance 2 behind an ahead line");
    config_write(ADDRESS_DISTANCE, 4);

    // confidence saturates and the stride keeps issuing
    for (int k = 0; k < 6; k++)
      hint_lines(19, key + 32'hf0, line_at(14, 4 * k), 1);
    wait_idle();
    expect_fetched(key + 32'hf0, line_at(14, 24), "stride 4 at full confidence");

    // The first hint after a clear sets stride 0, so a stride of 5 issues only from the fourth hint.
    for (int k = 1; k <= 3; k++)
      hint_lines(21, key + 32'h100, line_at(13, 5 * k), 1);
    wait_idle();
    expect_not_fetched(key + 32'h100, line_at(13, 20), "stride after a clear, third hint");
    hint_lines(21, key + 32'h100, line_at(13, 20), 1);
    wait_idle();
    expect_fetched(key + 32'h100, line_at(13, 25), "stride after a clear, fourth hint");

    // A jump whose low 16 bits equal the stride does not fit 16 signed bits, so the stride restarts at 0.
    for (int k = 0; k < 4; k++)
      hint_lines(22, key + 32'h110, line_at(15, 7 * k), 1);
    wait_idle();
    expect_fetched(key + 32'h110, line_at(15, 28), "stride 7 before a jump");
    line = line_at(15, 21) + 30'h1_0007;
    for (int k = 0; k < 3; k++)
      hint_lines(22, key + 32'h110, line + 30'(7 * k), 1);
    wait_idle();
    expect_not_fetched(key + 32'h110, line + 30'd21, "stride after a jump beyond 16 bits, third hint");
    hint_lines(22, key + 32'h110, line + 30'd21, 1);
    wait_idle();
    expect_fetched(key + 32'h110, line + 30'd28, "stride after a jump beyond 16 bits, fourth hint");

    // A sequential hint skips its own lines up to ahead_line. Of three hints of four lines the third pushes
    // lines 12 to 15 only, and of hints of one and then eight lines the third pushes lines 13 to 20. Of
    // hints of one and then twenty lines, the second pushes 1 to 8 and 21 to 24, the third 25 to 28 and
    // 41 to 44.
    candidate_count(candidates_before);
    total_before = model.candidate_total;
    for (int k = 0; k < 3; k++)
      hint_lines(24, key + 32'h130, line_at(17, 4 * k), 4);
    hint_lines(23, key + 32'h120, line_at(16, 0), 1);
    hint_lines(23, key + 32'h120, line_at(16, 1), 8);
    hint_lines(23, key + 32'h120, line_at(16, 9), 8);
    wait_idle();
    hint_lines(25, key + 32'h140, line_at(18, 0), 1);
    hint_lines(25, key + 32'h140, line_at(18, 1), 20);
    hint_lines(25, key + 32'h140, line_at(18, 21), 20);
    wait_idle();
    for (int k = 0; k <= 15; k++)
      expect_fetched(key + 32'h130, line_at(17, k), "sequential hints of four lines");
    for (int k = 0; k <= 20; k++)
      expect_fetched(key + 32'h120, line_at(16, k), "sequential hints of eight lines");
    for (int k = 0; k <= 44; k++)
      if (k <= 8 || (k >= 21 && k <= 28) || k >= 41)
        expect_fetched(key + 32'h140, line_at(18, k), "sequential hints of twenty lines");
      else
        expect_not_fetched(key + 32'h140, line_at(18, k), "sequential hints of twenty lines");
    candidate_count(candidates_after);
    if (model.candidate_total - total_before != 58)
      fail($sformatf("model: %0d candidates from nine sequential hints, expected 58", model.candidate_total - total_before));
    if (candidates_after - candidates_before != model.candidate_total - total_before)
      fail($sformatf("%0d candidates from nine sequential hints, expected %0d", candidates_after - candidates_before,
                     model.candidate_total - total_before));

    // no candidates with prefetch off
    set_prefetch(0);
    hint_lines(17, key, line_at(11, 0), 4);
    hint_lines(17, key, line_at(11, 4), 4);
    wait_idle();
    set_prefetch(1);

    // candidate queue overflow behind a full table
    fill_table(key + 32'h50, miss_entries, 0, 12);
    for (int q = 20; q < 28; q++)
      hint_lines(q, key + 32'h60, line_at(q, 0), 8);
    wait_idle();

    // while a demand miss is parked, probes leave prefetch_reserve entries free
    for (int extra = 0; extra < 2; extra++) begin
      int probes;
      fill_table(key + 32'ha0, miss_entries - 3 - extra, 0, 20 + extra);
      line = line_in_set(key + 32'ha0, 250, 20 + extra);
      for (int w = 0; w < 4; w++)
        lookup(key + 32'ha0, line, w, cycle + 2 + w);
      lookup(key + 32'ha0, line, 0, cycle + 8);
      clocks(30);
      for (int k = 0; k < 4; k++)
        hint_lines(40 + 4 * extra + k, key + 32'hb0, line_at(40 + extra, 16 * k), 1);
      clocks(150);
      probes = 0;
      for (int k = 0; k < 4; k++)
        if (fetch_edge(key + 32'hb0, line_at(40 + extra, 16 * k)) >= 0)
          probes++;
      if (probes != extra)
        fail($sformatf("%0d probes allocated with %0d entries free and a demand miss parked, reserve 2",
                       probes, 2 + extra));
      wait_idle();
    end

    // A probe that enters the slot after a demand miss parks finds the park at its L2 and, with no more
    // than prefetch_reserve entries free, is dropped.
    warm_lines(key + 32'hd0, 0, 4, 1, 0);
    fill_table(key + 32'ha0, miss_entries - 3, 0, 30);
    line = line_in_set(key + 32'ha0, 240, 30);
    for (int w = 0; w < 4; w++)
      lookup(key + 32'ha0, line, w, cycle + 2 + w);
    clocks(20);
    begin
      longint stream;
      stream = cycle + 4;
      for (int k = 0; k < 80; k++)
        lookup(key + 32'hd0, line_in_set(key + 32'hd0, k % 4, 1), k % 4, stream + k);
      lookup(key + 32'ha0, line, 1, stream + 80);
      hint_lines(50, key + 32'he0, line_at(50, 0), 1, stream + 10);
      until_cycle(stream + 200);
      if (fetch_edge(key + 32'he0, line_at(50, 0)) >= 0)
        fail("a probe allocated behind a demand miss that parked, with prefetch_reserve entries free");
    end
    wait_idle();

    // a parked demand miss takes the released entry ahead of the probes
    fill_table(key + 32'h70, miss_entries, 100, 13);
    parked_line = line_in_set(key + 32'h70, 200, 14);
    lookup(key + 32'h70, parked_line, 0);
    clocks(20);
    for (int q = 30; q < 34; q++)
      hint_lines(q, key + 32'h80, line_at(q, 0), 4);
    fills_before = host.fills_sent;
    while (host.fills_sent == fills_before)
      @(posedge clk);
    fetches_before = host.fetches;
    while (host.fetches == fetches_before)
      @(posedge clk);
    clocks(1);
    if (fetch_edge(key + 32'h70, parked_line) < 0)
      fail("a probe took the entry that a fill released while a demand miss was parked");
    wait_idle();
    check_counters();
  endtask

  // -----------------------------------------------------------------------------------------------
  // After an idle period: lookup and hint in the same first cycle, and a reset with every group idle

  task automatic test_idle();
    logic [31:0] key;
    longint target;
    longint value;

    start(8);
    key = 32'h1d1e_0000;
    warm_lines(key, 10, 8, 1, 0);

    for (int round = 0; round < 3; round++) begin
      clocks(400);
      target = cycle + 3;
      lookup(key, line_in_set(key, 10 + round, 1), round, target);
      sqe.push(round, key, line_address(line_at(20 + round, 0)), 32'h4000, target);
      if (round == 2)
        host.stray(miss_entries + 1, 0);
      wait_idle();
      expect_fetched(key, line_at(20 + round, 0), "hint after an idle period");
    end

    // a miss and a hint after idle, then counters read after idle
    clocks(400);
    target = cycle + 3;
    lookup(key, line_in_set(key, 50, 2), 3, target);
    sqe.push(5, key + 1, line_address(line_at(30, 0)), 32'h8000, target);
    wait_idle();
    clocks(400);
    read_counter(COUNT_LOOKUPS, value);
    if (value != model.count[COUNT_LOOKUPS])
      fail($sformatf("counter 0 reads %0d after idle, expected %0d", value, model.count[COUNT_LOOKUPS]));
    check_counters();

    // reset with every group idle: the first lookup misses
    set_prefetch(0);
    clocks(400);
    core_reset(8, 0.6);
    wait_walk();
    lookup(key, line_in_set(key, 10, 1), 0, cycle + 2);
    clocks(20);
    if (fetch_edge(key, line_in_set(key, 10, 1)) < 0)
      fail("the first lookup after a reset from idle did not miss");
    wait_idle();
    check_counters();
  endtask

  // -----------------------------------------------------------------------------------------------
  // Random traffic with back-pressure, errors and stray fills

  task automatic test_random();
    logic [31:0] key;
    logic [31:0] data;
    logic [1:0] response;
    int segments;

    start(8 + int'($urandom_range(0, 8)));
    key = 32'h6000_0000 + 32'($urandom_range(0, 255) << 8);
    atu.random_tags = 1;
    atu.offer_percent = 85;
    sqe.offer_percent = 70;
    host.fetch_ready_percent = 75;
    host.fill_hold_percent = 10;
    host.error_per_mille = 30;
    axi.random_delays = 1;
    segments = 24;
    for (int s = 0; s < segments; s++) begin
      while (!sqe.idle())
        @(posedge clk);
      case ($urandom_range(0, 5))
        0: config_write(ADDRESS_DISTANCE, $urandom_range(1, 15));
        1: config_write(ADDRESS_PAGE_SHIFT, $urandom_range(12, 14));
        2: config_write(ADDRESS_RESERVE, $urandom_range(1, 4));
        3: config_write(ADDRESS_CONTROL, $urandom_range(0, 1));
        default: ;
      endcase
      fork
        random_traffic(key, 700, 70, 15);
        begin
          repeat (6) begin
            clocks($urandom_range(20, 100));
            reg_check(12'(4 * $urandom_range(0, 6)));
          end
        end
        begin
          clocks($urandom_range(50, 600));
          host.stray($urandom_range(0, 63), $urandom_range(0, 1));
        end
      join
      if (s == 3 && seed % 2 == 0) begin
        reg_write(ADDRESS_CONTROL, 32'h3);
      end
      if (s == 5 && seed % 2 == 1) begin
        core_reset(8 + $urandom_range(0, 4), real'($urandom_range(5, 95)) / 100.0);
        wait_walk();
      end
    end
    wait_idle();
    host.fetch_ready_percent = 100;
    host.fill_hold_percent = 0;
    check_counters();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "races": test_races();
      "full_table": test_full_table();
      "errors": test_errors();
      "flush": test_flush();
      "resets": test_resets();
      "resets_axi": test_resets_axi();
      "axi": test_axi();
      "prefetch": test_prefetch();
      "idle": test_idle();
      "random": test_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s seed %0d period %0.3f ns", test, seed, period_ns);
    run_test(test);
    finish_run();
  end

endmodule
