// Translation prefetch cache top: instances and wiring
module lowland_tpf
  import tpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      axi_clk,
  input  logic                      rst_n,
  input  logic                      axi_rst_n,

  // demand lookup
  input  logic                      lookup_req_valid,
  output logic                      lookup_req_ready,
  input  logic [KEY_BITS-1:0]       lookup_req_key,
  input  logic [PAGE_BITS-1:0]      lookup_req_page,
  input  logic [TAG_BITS-1:0]       lookup_req_tag,
  output logic                      lookup_rsp_valid,
  output logic [TAG_BITS-1:0]       lookup_rsp_tag,
  output logic [ENTRY_BITS-1:0]     lookup_rsp_entry,
  output logic                      lookup_rsp_error,

  // hints
  input  logic                      hint_valid,
  output logic                      hint_ready,
  input  logic [QUEUE_BITS-1:0]     hint_queue,
  input  logic [KEY_BITS-1:0]       hint_key,
  input  logic [63:0]               hint_addr,
  input  logic [31:0]               hint_length,

  // fetch and fill
  output logic                      fetch_valid,
  input  logic                      fetch_ready,
  output logic [ID_BITS-1:0]        fetch_id,
  output logic [KEY_BITS-1:0]       fetch_key,
  output logic [LINE_BITS-1:0]      fetch_line,
  input  logic                      fill_valid,
  output logic                      fill_ready,
  input  logic [ID_BITS-1:0]        fill_id,
  input  logic [LINE_DATA_BITS-1:0] fill_data,
  input  logic                      fill_error,

  // AXI4-Lite
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic [2:0]                s_axi_awprot,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  input  logic [2:0]                s_axi_arprot,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  // test
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // Scan chains are stitched after synthesis, so until then the outputs are tied low and the inputs unused.
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic axi_reset;

  tpf_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  tpf_reset_sync u_axi_reset (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .reset (axi_reset)
  );

  // control and status
  logic                             prefetch_enable;
  logic                             flush_toggle;
  logic [5:0]                       page_shift;
  logic [3:0]                       prefetch_distance;
  logic [4:0]                       prefetch_reserve;
  logic                             walk_busy;
  logic                             flush_busy;
  logic [ID_BITS-1:0]               entries_free;
  logic [ID_BITS-1:0]               entries_used;
  logic [PARK_COUNT_BITS-1:0]       park_count;
  logic [COUNTERS*COUNTER_BITS-1:0] counter_value;

  // issue and tag store
  logic                        issue_clk;
  logic                        probe_valid;
  logic [KEY_BITS-1:0]         probe_key;
  logic [LINE_BITS-1:0]        probe_line;
  logic                        probe_pop;
  logic                        plan_fill;
  logic [SET_BITS-1:0]         plan_fill_set;
  logic [15:0]                 plan_fill_set_high;
  logic [15:0]                 plan_fill_set_low;
  logic [KEY_BITS-1:0]         plan_fill_key;
  logic [LINE_BITS-1:0]        plan_fill_line;
  logic                        l0_read;
  logic                        l0_lookup;
  logic                        l0_fill;
  logic                        l0_fill_error;
  logic                        l0_walk;
  logic [SET_BITS-1:0]         l0_walk_set;
  logic [SET_BITS-1:0]         l0_fill_set;
  logic [SET_BITS-1:0]         l0_hash_set;
  logic [SET_BITS-1:0]         l0_set;
  logic [WAY_BITS-1:0]         l0_victim;
  logic                        l1_candidate;
  logic [KEY_BITS-1:0]         l1_key;
  logic [LINE_BITS-1:0]        l1_line;
  logic                        l2_hit;
  logic [WAY_BITS-1:0]         l2_hit_way;

  // miss table
  logic                         l2_lookup_miss;
  logic                         l2_probe_miss;
  logic [KEY_BITS-1:0]          l2_key;
  logic [LINE_BITS-1:0]         l2_line;
  logic [TAG_BITS-1:0]          l2_tag;
  logic [WORD_BITS-1:0]         l2_word;
  logic                         l2_fill;
  logic [ENTRY_INDEX_BITS-1:0]  l2_fill_id;
  logic                         l2_park;
  logic                         l2_probe_alloc;
  logic [WAITER_COUNT_BITS-1:0] release_count;
  logic [MISS_ENTRIES-1:0]      entry_pending;
  logic                         fill_accept;
  logic [KEY_BITS-1:0]          fill_entry_key;
  logic [LINE_BITS-1:0]         fill_entry_line;
  logic                         parked_any;
  logic [WAITER_LIST_BITS-1:0]  waiter_word;

  // fill port
  logic                        fill_open;
  logic                        fill_take;
  logic                        fill_stage;
  logic                        east_valid;
  logic [ENTRY_INDEX_BITS-1:0] east_index;
  logic [MISS_ENTRIES-1:0]     east_entry;
  logic                        east_error;
  logic [LINE_DATA_BITS-1:0]   staging_data_low;
  logic [LINE_DATA_BITS-1:0]   staging_data_high;

  // data store and response
  logic                  data_clk;
  logic                  data_busy;
  logic                  response_busy;
  logic                  l2_data_read;
  logic                  l2_data_write;
  logic [WAY_BITS-1:0]   l2_data_way;
  logic [SET_BITS-1:0]   l2_data_set;
  logic                  l2_respond;
  logic                  l2_wake;
  logic [1:0]            l2_wake_index;
  logic                  l2_error;
  logic [WORD_BITS-1:0]  l3_word;
  logic [ENTRY_BITS-1:0] pair_word_low;
  logic [ENTRY_BITS-1:0] pair_word_high;

  // events
  logic event_lookup;
  logic event_hit;
  logic event_miss;
  logic event_merge;
  logic event_park;
  logic event_probe_issued;
  logic event_probe_dropped;
  logic event_fill;
  logic event_fill_error;
  logic event_stray_fill;
  logic event_hint_accepted;
  logic event_candidate_dropped;
  logic [COUNTERS-1:0] event_pulse;

  assign event_pulse[EVENT_LOOKUP] = event_lookup;
  assign event_pulse[EVENT_HIT] = event_hit;
  assign event_pulse[EVENT_MISS] = event_miss;
  assign event_pulse[EVENT_MERGE] = event_merge;
  assign event_pulse[EVENT_PARK] = event_park;
  assign event_pulse[EVENT_PROBE_ISSUED] = event_probe_issued;
  assign event_pulse[EVENT_PROBE_DROPPED] = event_probe_dropped;
  assign event_pulse[EVENT_FILL] = event_fill;
  assign event_pulse[EVENT_FILL_ERROR] = event_fill_error;
  assign event_pulse[EVENT_STRAY_FILL] = event_stray_fill;
  assign event_pulse[EVENT_HINT] = event_hint_accepted;
  assign event_pulse[EVENT_CANDIDATE_DROPPED] = event_candidate_dropped;

  tpf_issue u_issue (
    .clk                 (clk),
    .scan_enable         (scan_en),
    .reset               (core_reset),
    .group_clk           (issue_clk),
    .lookup_req_valid    (lookup_req_valid),
    .lookup_req_ready    (lookup_req_ready),
    .lookup_req_key      (lookup_req_key),
    .lookup_req_page     (lookup_req_page),
    .lookup_req_tag      (lookup_req_tag),
    .probe_valid         (probe_valid),
    .probe_key           (probe_key),
    .probe_line          (probe_line),
    .probe_pop           (probe_pop),
    .east_valid          (east_valid),
    .east_index          (east_index),
    .east_entry          (east_entry),
    .east_error          (east_error),
    .fill_take           (fill_take),
    .fill_stage          (fill_stage),
    .fill_open           (fill_open),
    .entry_pending       (entry_pending),
    .entries_free        (entries_free),
    .fill_accept         (fill_accept),
    .fill_entry_key      (fill_entry_key),
    .fill_entry_line     (fill_entry_line),
    .release_count       (release_count),
    .l2_park             (l2_park),
    .l2_probe_alloc      (l2_probe_alloc),
    .parked_any          (parked_any),
    .flush_toggle        (flush_toggle),
    .prefetch_reserve    (prefetch_reserve),
    .plan_fill           (plan_fill),
    .plan_fill_set       (plan_fill_set),
    .plan_fill_set_high  (plan_fill_set_high),
    .plan_fill_set_low   (plan_fill_set_low),
    .plan_fill_key       (plan_fill_key),
    .plan_fill_line      (plan_fill_line),
    .l0_read             (l0_read),
    .l0_lookup           (l0_lookup),
    .l0_fill             (l0_fill),
    .l0_fill_error       (l0_fill_error),
    .l0_walk             (l0_walk),
    .l0_walk_set         (l0_walk_set),
    .l0_fill_set         (l0_fill_set),
    .l0_hash_set         (l0_hash_set),
    .l0_set              (l0_set),
    .l0_victim           (l0_victim),
    .l1_candidate        (l1_candidate),
    .l1_key              (l1_key),
    .l1_line             (l1_line),
    .l2_hit              (l2_hit),
    .l2_hit_way          (l2_hit_way),
    .l2_lookup_miss      (l2_lookup_miss),
    .l2_probe_miss       (l2_probe_miss),
    .l2_key              (l2_key),
    .l2_line             (l2_line),
    .l2_tag              (l2_tag),
    .l2_word             (l2_word),
    .l2_fill             (l2_fill),
    .l2_fill_id          (l2_fill_id),
    .l2_data_read        (l2_data_read),
    .l2_data_write       (l2_data_write),
    .l2_data_way         (l2_data_way),
    .l2_data_set         (l2_data_set),
    .l2_respond          (l2_respond),
    .l2_wake             (l2_wake),
    .l2_wake_index       (l2_wake_index),
    .l2_error            (l2_error),
    .data_busy           (data_busy),
    .walk_busy           (walk_busy),
    .flush_busy          (flush_busy),
    .park_count          (park_count),
    .event_lookup        (event_lookup),
    .event_hit           (event_hit),
    .event_park          (event_park),
    .event_probe_dropped (event_probe_dropped),
    .event_fill          (event_fill),
    .event_fill_error    (event_fill_error),
    .event_stray_fill    (event_stray_fill)
  );

  tpf_tag_store u_tag_store (
    .clk            (issue_clk),
    .reset          (core_reset),
    .plan_fill      (plan_fill),
    .plan_fill_set      (plan_fill_set),
    .plan_fill_set_high (plan_fill_set_high),
    .plan_fill_set_low  (plan_fill_set_low),
    .plan_fill_key  (plan_fill_key),
    .plan_fill_line (plan_fill_line),
    .l0_read        (l0_read),
    .l0_lookup      (l0_lookup),
    .l0_fill        (l0_fill),
    .l0_fill_error  (l0_fill_error),
    .l0_walk        (l0_walk),
    .l0_walk_set    (l0_walk_set),
    .l0_fill_set    (l0_fill_set),
    .l0_hash_set    (l0_hash_set),
    .l0_set         (l0_set),
    .l0_victim      (l0_victim),
    .l1_key         (l1_key),
    .l1_line        (l1_line),
    .l2_hit         (l2_hit),
    .l2_hit_way     (l2_hit_way)
  );

  tpf_miss_table u_miss_table (
    .clk                (clk),
    .scan_enable        (scan_en),
    .reset              (core_reset),
    .l1_candidate       (l1_candidate),
    .l1_key             (l1_key),
    .l1_line            (l1_line),
    .l2_lookup_miss     (l2_lookup_miss),
    .l2_probe_miss      (l2_probe_miss),
    .l2_key             (l2_key),
    .l2_line            (l2_line),
    .l2_tag             (l2_tag),
    .l2_word            (l2_word),
    .l2_fill            (l2_fill),
    .l2_fill_id         (l2_fill_id),
    .l2_park            (l2_park),
    .l2_probe_alloc     (l2_probe_alloc),
    .release_count      (release_count),
    .east_valid         (east_valid),
    .fill_accept        (fill_accept),
    .fill_entry         (east_entry),
    .fill_entry_key     (fill_entry_key),
    .fill_entry_line    (fill_entry_line),
    .entry_pending      (entry_pending),
    .flush_busy         (flush_busy),
    .parked_any         (parked_any),
    .prefetch_reserve   (prefetch_reserve),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_id           (fetch_id),
    .fetch_key          (fetch_key),
    .fetch_line         (fetch_line),
    .waiter_word        (waiter_word),
    .entries_free       (entries_free),
    .entries_used       (entries_used),
    .event_miss         (event_miss),
    .event_merge        (event_merge),
    .event_probe_issued (event_probe_issued)
  );

  tpf_fill_port u_fill_port (
    .clk               (clk),
    .data_clk          (data_clk),
    .reset             (core_reset),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_id           (fill_id),
    .fill_data         (fill_data),
    .fill_error        (fill_error),
    .fill_open         (fill_open),
    .fill_take         (fill_take),
    .fill_stage        (fill_stage),
    .east_valid        (east_valid),
    .east_index        (east_index),
    .east_entry        (east_entry),
    .east_error        (east_error),
    .staging_data_low  (staging_data_low),
    .staging_data_high (staging_data_high)
  );

  tpf_data_store u_data_store (
    .clk               (clk),
    .scan_enable       (scan_en),
    .reset             (core_reset),
    .group_clk         (data_clk),
    .data_busy         (data_busy),
    .response_busy     (response_busy),
    .l2_data_read      (l2_data_read),
    .l2_data_write     (l2_data_write),
    .l2_data_way       (l2_data_way),
    .l2_data_set       (l2_data_set),
    .staging_data_low  (staging_data_low),
    .staging_data_high (staging_data_high),
    .l3_word           (l3_word),
    .pair_word_low     (pair_word_low),
    .pair_word_high    (pair_word_high)
  );

  tpf_response u_response (
    .clk              (data_clk),
    .reset            (core_reset),
    .l2_respond       (l2_respond),
    .l2_wake          (l2_wake),
    .l2_wake_index    (l2_wake_index),
    .l2_tag           (l2_tag),
    .l2_word          (l2_word),
    .l2_error         (l2_error),
    .l2_data_high     (l2_data_way[1]),
    .l2_fill          (l2_fill),
    .waiter_word      (waiter_word),
    .l3_word          (l3_word),
    .pair_word_low    (pair_word_low),
    .pair_word_high   (pair_word_high),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_tag   (lookup_rsp_tag),
    .lookup_rsp_entry (lookup_rsp_entry),
    .lookup_rsp_error (lookup_rsp_error),
    .response_busy    (response_busy)
  );

  tpf_prefetch u_prefetch (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_enable             (scan_en),
    .hint_valid              (hint_valid),
    .hint_ready              (hint_ready),
    .hint_queue              (hint_queue),
    .hint_key                (hint_key),
    .hint_addr               (hint_addr),
    .hint_length             (hint_length),
    .prefetch_enable         (prefetch_enable),
    .page_shift              (page_shift),
    .prefetch_distance       (prefetch_distance),
    .walk_busy               (walk_busy),
    .flush_busy              (flush_busy),
    .probe_valid             (probe_valid),
    .probe_key               (probe_key),
    .probe_line              (probe_line),
    .probe_pop               (probe_pop),
    .event_hint_accepted     (event_hint_accepted),
    .event_candidate_dropped (event_candidate_dropped)
  );

  tpf_counters u_counters (
    .clk           (clk),
    .reset         (core_reset),
    .scan_enable   (scan_en),
    .event_pulse   (event_pulse),
    .counter_value (counter_value)
  );

  tpf_csr u_csr (
    .axi_clk           (axi_clk),
    .reset             (axi_reset),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .core_in_reset     (core_reset),
    .status_walk_busy  (walk_busy),
    .status_flush_busy (flush_busy),
    .status_entries    (entries_used),
    .status_parked     (park_count),
    .counter_value     (counter_value),
    .prefetch_enable   (prefetch_enable),
    .flush_toggle      (flush_toggle),
    .page_shift        (page_shift),
    .prefetch_distance (prefetch_distance),
    .prefetch_reserve  (prefetch_reserve)
  );

endmodule
