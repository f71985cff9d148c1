// The issue stage decides two cycles ahead what each L0 slot carries, so lookup_req_ready comes straight
// from a register. A slot goes to the walk, a fill, one of its four wake-ups, a parked re-entry or a demand,
// in that order, and a probe rides any slot that leaves the tags and the miss-status compare unused.
// Operations are carried from L0 to L2, where a miss that finds no entry or a full waiter list parks.
// A parked miss keeps its slot and re-enters behind the next fill, which releases an entry before the
// re-entry reaches L2.
module tpf_issue
  import tpf_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_enable,
  input  logic                        reset,
  output logic                        group_clk,

  // lookup request port
  input  logic                        lookup_req_valid,
  output logic                        lookup_req_ready,
  input  logic [KEY_BITS-1:0]         lookup_req_key,
  input  logic [PAGE_BITS-1:0]        lookup_req_page,
  input  logic [TAG_BITS-1:0]         lookup_req_tag,

  // probes from the candidate queue
  input  logic                        probe_valid,
  input  logic [KEY_BITS-1:0]         probe_key,
  input  logic [LINE_BITS-1:0]        probe_line,
  output logic                        probe_pop,

  // fill held in the east register
  input  logic                        east_valid,
  input  logic [ENTRY_INDEX_BITS-1:0] east_index,
  input  logic [MISS_ENTRIES-1:0]     east_entry,
  input  logic                        east_error,
  output logic                        fill_take,
  output logic                        fill_stage,
  output logic                        fill_open,

  // miss table
  input  logic [MISS_ENTRIES-1:0]     entry_pending,
  input  logic [ID_BITS-1:0]          entries_free,
  output logic                        fill_accept,
  input  logic [KEY_BITS-1:0]         fill_entry_key,
  input  logic [LINE_BITS-1:0]        fill_entry_line,
  input  logic [WAITER_COUNT_BITS-1:0] release_count,
  input  logic                        l2_park,
  input  logic                        l2_probe_alloc,
  output logic                        parked_any,

  // control
  input  logic                        flush_toggle,
  input  logic [4:0]                  prefetch_reserve,

  // tag store, a cycle ahead of L0 and at L0 and L1
  output logic                        plan_fill,
  output logic [SET_BITS-1:0]         plan_fill_set,
  output logic [15:0]                 plan_fill_set_high,
  output logic [15:0]                 plan_fill_set_low,
  output logic [KEY_BITS-1:0]         plan_fill_key,
  output logic [LINE_BITS-1:0]        plan_fill_line,
  output logic                        l0_read,
  output logic                        l0_lookup,
  output logic                        l0_fill,
  output logic                        l0_fill_error,
  output logic                        l0_walk,
  output logic [SET_BITS-1:0]         l0_walk_set,
  output logic [SET_BITS-1:0]         l0_fill_set,
  output logic [SET_BITS-1:0]         l0_hash_set,
  input  logic [SET_BITS-1:0]         l0_set,
  input  logic [WAY_BITS-1:0]         l0_victim,
  output logic                        l1_candidate,
  output logic [KEY_BITS-1:0]         l1_key,
  output logic [LINE_BITS-1:0]        l1_line,
  input  logic                        l2_hit,
  input  logic [WAY_BITS-1:0]         l2_hit_way,

  // miss table at L2
  output logic                        l2_lookup_miss,
  output logic                        l2_probe_miss,
  output logic [KEY_BITS-1:0]         l2_key,
  output logic [LINE_BITS-1:0]        l2_line,
  output logic [TAG_BITS-1:0]         l2_tag,
  output logic [WORD_BITS-1:0]        l2_word,
  output logic                        l2_fill,
  output logic [ENTRY_INDEX_BITS-1:0] l2_fill_id,

  // data store and response at L2
  output logic                        l2_data_read,
  output logic                        l2_data_write,
  output logic [WAY_BITS-1:0]         l2_data_way,
  output logic [SET_BITS-1:0]         l2_data_set,
  output logic                        l2_respond,
  output logic                        l2_wake,
  output logic [1:0]                  l2_wake_index,
  output logic                        l2_error,
  output logic                        data_busy,

  // status and events
  output logic                        walk_busy,
  output logic                        flush_busy,
  output logic [PARK_COUNT_BITS-1:0]  park_count,
  output logic                        event_lookup,
  output logic                        event_hit,
  output logic                        event_park,
  output logic                        event_probe_dropped,
  output logic                        event_fill,
  output logic                        event_fill_error,
  output logic                        event_stray_fill
);

  localparam int FILL_SPACING = 6;

  // flush request from the register clock
  // The register side clears its toggle during a core reset, and we follow it here without a request.
  logic flush_last;
  logic flush_request;

  always_ff @(posedge clk) begin
    flush_last <= flush_toggle;
  end

  assign flush_request = (flush_toggle != flush_last) & ~reset;

  // lookup port register
  logic                   port_valid;
  logic [KEY_BITS-1:0]    port_key;
  logic [LINE_BITS-1:0]   port_line;
  logic [WORD_BITS-1:0]   port_word;
  logic [TAG_BITS-1:0]    port_tag;
  logic                   port_accept;

  assign port_accept = lookup_req_valid & lookup_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= port_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (port_accept) begin
      port_key <= lookup_req_key;
      port_line <= lookup_req_page[PAGE_BITS-1:2];
      port_word <= lookup_req_page[1:0];
      port_tag <= lookup_req_tag;
    end
  end

  // schedule state
  slot_kind_t                  plan_kind;
  logic [PARK_INDEX_BITS-1:0]  plan_park_index;
  logic [ENTRY_INDEX_BITS-1:0] plan_fill_id;
  logic                        plan_fill_error;
  logic [1:0]                  plan_wake_index;
  logic [SET_BITS-1:0]         plan_walk_set;
  logic [2:0]                  since_fill;
  logic                        walk_pending;
  logic [SET_BITS-1:0]         walk_count;
  logic                        flush_pending;
  logic                        flush_walk;

  // L0 source register
  slot_kind_t                  l0_kind;
  logic [KEY_BITS-1:0]         source_key;
  logic [LINE_BITS-1:0]        source_line;
  logic [TAG_BITS-1:0]         source_tag;
  logic [WORD_BITS-1:0]        source_word;
  logic [PARK_INDEX_BITS-1:0]  source_park_index;
  logic [ENTRY_INDEX_BITS-1:0] source_fill_id;
  logic                        source_fill_error;
  logic [1:0]                  source_wake_index;
  logic [SET_BITS-1:0]         source_walk_set;
  logic [SET_BITS-1:0]         source_fill_set;

  // L1 and L2 carry
  logic                        l1_lookup;
  logic                        l1_first;
  logic                        l1_probe;
  logic                        l1_fill;
  logic                        l1_wake;
  logic [TAG_BITS-1:0]         l1_tag;
  logic [WORD_BITS-1:0]        l1_word;
  logic [PARK_INDEX_BITS-1:0]  l1_park_index;
  logic [SET_BITS-1:0]         l1_set;
  logic [ENTRY_INDEX_BITS-1:0] l1_fill_id;
  logic                        l1_fill_error;
  logic [WAY_BITS-1:0]         l1_fill_way;
  logic [1:0]                  l1_wake_index;

  logic                        l2_lookup;
  logic                        l2_first;
  logic                        l2_probe;
  logic [PARK_INDEX_BITS-1:0]  l2_park_index;
  logic [SET_BITS-1:0]         l2_set;
  logic                        l2_fill_error;
  logic [WAY_BITS-1:0]         l2_fill_way;

  // wake-up context of the last fill
  logic [WAY_BITS-1:0]          wake_way;
  logic [SET_BITS-1:0]          wake_set;
  logic                         wake_error;
  logic [WAITER_COUNT_BITS-1:0] wake_count;

  // park buffer
  logic [PARK_DEPTH-1:0]  park_occupied;
  logic [PARK_DEPTH-1:0]  park_eligible;
  logic [PARK_DEPTH-1:0]  park_in_flight;
  logic [PARK_DEPTH-1:0][PARK_DEPTH-1:0] park_older;
  logic [PARK_DEPTH-1:0][KEY_BITS-1:0]  park_key;
  logic [PARK_DEPTH-1:0][LINE_BITS-1:0] park_line;
  logic [PARK_DEPTH-1:0][TAG_BITS-1:0]  park_tag;
  logic [PARK_DEPTH-1:0][WORD_BITS-1:0] park_word;

  // stray fill check
  logic fill_stray;

  assign fill_stray = ~|(entry_pending & east_entry);

  // parked re-entry pick, oldest first
  logic [PARK_DEPTH-1:0]      park_ready;
  logic                       park_ready_any;
  logic [PARK_DEPTH-1:0]      park_oldest;
  logic [PARK_INDEX_BITS-1:0] park_pick;

  assign park_ready = park_occupied & park_eligible & ~park_in_flight;
  assign park_ready_any = |park_ready;

  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_park_oldest
    assign park_oldest[i] = park_ready[i] & ~|(park_older[i] & park_ready);
  end

  always_comb begin
    park_pick = '0;
    for (int i = 0; i < PARK_DEPTH; i++) begin
      if (park_oldest[i]) begin
        park_pick = park_pick | PARK_INDEX_BITS'(i);
      end
    end
  end

  // park room for one more demand
  // A lookup that may be sampled at the next edge counts whenever the port is open, so no input reaches
  // the decision.
  logic [3:0] demand_in_flight;
  logic [4:0] park_claim;
  logic       demand_room;

  assign demand_in_flight = 4'(port_valid) + 4'(l1_lookup & l1_first) + 4'(l2_lookup & l2_first);
  assign park_claim = 5'(park_count) + 5'(demand_in_flight);
  assign demand_room = lookup_req_ready ? (park_claim <= 5'(PARK_DEPTH - 2)) : (park_claim <= 5'(PARK_DEPTH - 1));

  // slot decision for two cycles ahead
  logic       decide_walk;
  logic       decide_fill;
  logic       decide_wake;
  logic       decide_parked;
  logic       decide_demand;
  logic       wake_slot;
  logic       demand_stopped;
  slot_kind_t decide_kind;

  assign wake_slot = (since_fill >= 3'd2) & (since_fill < 3'(FILL_SPACING));
  assign demand_stopped = flush_pending | flush_walk | flush_request | walk_pending;

  assign decide_walk = walk_pending;
  assign decide_fill = ~decide_walk & east_valid & ~fill_stray & (since_fill == 3'(FILL_SPACING));
  assign decide_wake = ~decide_walk & ~decide_fill & wake_slot;
  assign decide_parked = ~decide_walk & ~decide_fill & ~decide_wake & park_ready_any;
  assign decide_demand = ~decide_walk & ~decide_fill & ~decide_wake & ~decide_parked & ~demand_stopped & demand_room;

  always_comb begin
    decide_kind = SLOT_EMPTY;
    if (decide_walk) begin
      decide_kind = SLOT_WALK;
    end
    else if (decide_fill) begin
      decide_kind = SLOT_FILL;
    end
    else if (decide_wake) begin
      decide_kind = SLOT_WAKE;
    end
    else if (decide_parked) begin
      decide_kind = SLOT_PARKED;
    end
    else if (decide_demand) begin
      decide_kind = SLOT_DEMAND;
    end
  end

  // east register hand-off
  assign fill_take = east_valid & (fill_stray | decide_fill);
  assign fill_stage = decide_fill;
  assign fill_accept = decide_fill;

  // ready for the slot after next
  // The reset term closes the port in the first reset cycle too, before the flop itself has seen reset.
  // While the group clock is stopped the decision is always an open demand slot, so the flop holds.
  logic ready_slot;

  always_ff @(posedge group_clk) begin
    if (reset) begin
      ready_slot <= 1'b0;
    end
    else begin
      ready_slot <= decide_demand;
    end
  end

  assign lookup_req_ready = ready_slot & ~reset;

  // flush and walk
  logic pipeline_drained;
  logic walk_last;
  logic walk_pending_next;
  logic flush_pending_next;
  logic flush_walk_next;
  logic walk_busy_next;

  assign pipeline_drained = ~walk_pending & (plan_kind == SLOT_EMPTY) & (l0_kind == SLOT_EMPTY) & ~port_valid
                          & ~l1_lookup & ~l1_probe & ~l1_fill & ~l1_wake
                          & ~l2_lookup & ~l2_probe & ~l2_fill & ~l2_wake
                          & (since_fill == 3'(FILL_SPACING)) & (park_count == '0)
                          & (entries_free == ID_BITS'(MISS_ENTRIES));
  assign walk_last = decide_walk & (walk_count == SET_BITS'(WALK_STEPS - 1));
  assign walk_pending_next = (walk_pending & ~walk_last) | (flush_pending & pipeline_drained);
  assign flush_pending_next = (flush_pending & ~pipeline_drained) | flush_request;
  assign walk_busy_next = walk_pending_next | decide_walk | (plan_kind == SLOT_WALK);
  assign flush_walk_next = (flush_walk | (flush_pending & pipeline_drained)) & walk_busy_next;

  always_ff @(posedge group_clk) begin
    if (reset) begin
      walk_pending <= 1'b1;
      walk_count <= '0;
      flush_pending <= 1'b0;
      flush_walk <= 1'b0;
      walk_busy <= 1'b1;
      flush_busy <= 1'b0;
    end
    else begin
      walk_pending <= walk_pending_next;
      if (decide_walk) begin
        walk_count <= walk_count + 1'b1;
      end
      flush_pending <= flush_pending_next;
      flush_walk <= flush_walk_next;
      walk_busy <= walk_busy_next;
      flush_busy <= flush_pending_next | flush_walk_next;
    end
  end

  assign fill_open = ~walk_busy;

  // plan register
  always_ff @(posedge group_clk) begin
    if (reset) begin
      plan_kind <= SLOT_EMPTY;
      since_fill <= 3'(FILL_SPACING);
    end
    else begin
      plan_kind <= decide_kind;
      if (decide_fill) begin
        since_fill <= 3'd1;
      end
      else if (since_fill != 3'(FILL_SPACING)) begin
        since_fill <= since_fill + 1'b1;
      end
    end
  end

  // The fill's set is also kept as two one-hot halves, which address the pseudo-LRU read in the tag store
  // without a wide binary fan-out.
  logic [SET_BITS-1:0] fill_set;

  assign fill_set = fill_entry_line[7:0] ^ fill_entry_line[15:8] ^ fill_entry_key[7:0];

  always_ff @(posedge group_clk) begin
    plan_park_index <= park_pick;
    plan_walk_set <= walk_count;
    plan_wake_index <= 2'(since_fill - 3'd2);
    if (decide_fill) begin
      plan_fill_id <= east_index;
      plan_fill_error <= east_error;
      plan_fill_key <= fill_entry_key;
      plan_fill_line <= fill_entry_line;
      plan_fill_set <= fill_set;
      plan_fill_set_high <= 16'(1) << fill_set[7:4];
      plan_fill_set_low <= 16'(1) << fill_set[3:0];
    end
  end

  // L0 source register
  always_ff @(posedge group_clk) begin
    if (reset) begin
      l0_kind <= SLOT_EMPTY;
    end
    else begin
      l0_kind <= plan_kind;
    end
  end

  always_ff @(posedge group_clk) begin
    source_key <= park_key[plan_park_index];
    source_line <= park_line[plan_park_index];
    source_tag <= park_tag[plan_park_index];
    source_word <= park_word[plan_park_index];
    source_park_index <= plan_park_index;
    source_fill_id <= plan_fill_id;
    source_fill_error <= plan_fill_error;
    source_wake_index <= plan_wake_index;
    source_walk_set <= plan_walk_set;
    source_fill_set <= plan_fill_set;
  end

  // L0 select
  logic [KEY_BITS-1:0]  l0_key;
  logic [LINE_BITS-1:0] l0_line;
  logic                 l0_parked;
  logic                 l0_wake;
  logic                 probe_slot;
  logic                 probe_permit;
  logic                 probe_take;
  logic [5:0]           probe_room;
  logic [5:0]           probe_need;
  logic [4:0]           reserve;

  assign l0_parked = l0_kind == SLOT_PARKED;
  assign l0_wake = l0_kind == SLOT_WAKE;
  assign l0_fill = l0_kind == SLOT_FILL;
  assign l0_walk = l0_kind == SLOT_WALK;
  assign l0_lookup = port_valid | l0_parked;
  assign l0_fill_error = source_fill_error;
  assign l0_walk_set = source_walk_set;
  assign l0_fill_set = source_fill_set;
  assign plan_fill = plan_kind == SLOT_FILL;

  // A probe is held back while the entries that will be free at its L2 are all spoken for, so it is not
  // dropped for want of an entry that a fill is about to release.
  assign reserve = (prefetch_reserve == '0) ? 5'd1 : prefetch_reserve;
  assign probe_room = entries_free + 6'(l1_fill) + 6'(l2_fill);
  assign probe_need = 6'(l1_lookup | l1_probe) + 6'(l2_lookup_miss | l2_probe_miss) + 6'd1
                    + ((park_count != '0) ? 6'(reserve) : 6'd0);
  assign probe_permit = ~walk_busy & ~flush_busy & ~flush_request & (probe_room >= probe_need);
  assign probe_slot = (l0_kind == SLOT_EMPTY) | l0_wake | ((l0_kind == SLOT_DEMAND) & ~port_valid);
  assign probe_take = probe_slot & probe_valid & probe_permit;
  assign probe_pop = probe_take;
  assign l0_read = l0_lookup | probe_take;

  always_comb begin
    if (port_valid) begin
      l0_key = port_key;
      l0_line = port_line;
    end
    else if (l0_parked) begin
      l0_key = source_key;
      l0_line = source_line;
    end
    else begin
      l0_key = probe_key;
      l0_line = probe_line;
    end
  end

  assign l0_hash_set = l0_line[7:0] ^ l0_line[15:8] ^ l0_key[7:0];

  // L1 carry
  always_ff @(posedge group_clk) begin
    if (reset) begin
      l1_lookup <= 1'b0;
      l1_probe <= 1'b0;
      l1_fill <= 1'b0;
      l1_wake <= 1'b0;
    end
    else begin
      l1_lookup <= l0_lookup;
      l1_probe <= probe_take;
      l1_fill <= l0_fill;
      l1_wake <= l0_wake;
    end
  end

  always_ff @(posedge group_clk) begin
    l1_first <= port_valid;
    l1_key <= l0_key;
    l1_line <= l0_line;
    l1_tag <= port_valid ? port_tag : source_tag;
    l1_word <= port_valid ? port_word : source_word;
    l1_park_index <= source_park_index;
    l1_set <= l0_set;
    l1_fill_id <= source_fill_id;
    l1_fill_error <= source_fill_error;
    l1_fill_way <= l0_victim;
    l1_wake_index <= source_wake_index;
  end

  assign l1_candidate = l1_lookup | l1_probe;

  // L2 carry
  always_ff @(posedge group_clk) begin
    if (reset) begin
      l2_lookup <= 1'b0;
      l2_probe <= 1'b0;
      l2_fill <= 1'b0;
      l2_wake <= 1'b0;
    end
    else begin
      l2_lookup <= l1_lookup;
      l2_probe <= l1_probe;
      l2_fill <= l1_fill;
      l2_wake <= l1_wake;
    end
  end

  always_ff @(posedge group_clk) begin
    l2_first <= l1_first;
    l2_key <= l1_key;
    l2_line <= l1_line;
    l2_tag <= l1_tag;
    l2_word <= l1_word;
    l2_park_index <= l1_park_index;
    l2_set <= l1_set;
    l2_fill_id <= l1_fill_id;
    l2_fill_error <= l1_fill_error;
    l2_fill_way <= l1_fill_way;
    l2_wake_index <= l1_wake_index;
  end

  // L2 outcome
  logic wake_live;

  assign l2_lookup_miss = l2_lookup & ~l2_hit;
  assign l2_probe_miss = l2_probe & ~l2_hit;
  assign wake_live = l2_wake & ({1'b0, l2_wake_index} < wake_count);

  assign l2_data_read = (l2_lookup & l2_hit) | (wake_live & ~wake_error);
  assign l2_data_write = l2_fill & ~l2_fill_error;
  assign l2_respond = (l2_lookup & l2_hit) | wake_live;
  assign l2_error = l2_wake & wake_error;

  always_comb begin
    if (l2_fill) begin
      l2_data_way = l2_fill_way;
      l2_data_set = l2_set;
    end
    else if (l2_wake) begin
      l2_data_way = wake_way;
      l2_data_set = wake_set;
    end
    else begin
      l2_data_way = l2_hit_way;
      l2_data_set = l2_set;
    end
  end

  always_ff @(posedge group_clk) begin
    if (l2_fill) begin
      wake_count <= release_count;
      wake_way <= l2_fill_way;
      wake_set <= l2_set;
      wake_error <= l2_fill_error;
    end
  end

  // park buffer slot for a new miss
  logic [PARK_DEPTH-1:0]      park_free;
  logic [PARK_INDEX_BITS-1:0] park_free_index;
  logic                       park_new;

  assign park_free = ~park_occupied;

  always_comb begin
    park_free_index = '0;
    for (int i = PARK_DEPTH - 1; i >= 0; i--) begin
      if (park_free[i]) begin
        park_free_index = PARK_INDEX_BITS'(i);
      end
    end
  end

  // The miss is written into the free slot whenever a new demand misses at L2, and only the occupied bit
  // waits for the late park decision from the miss table.
  always_ff @(posedge group_clk) begin
    if (l2_lookup_miss & l2_first) begin
      park_key[park_free_index] <= l2_key;
      park_line[park_free_index] <= l2_line;
      park_tag[park_free_index] <= l2_tag;
      park_word[park_free_index] <= l2_word;
    end
  end

  // A parked miss may re-enter once a fill has been scheduled after it parked. The fill reaches L0 ahead
  // of the re-entry and releases its entry at L2 before the re-entry gets there, so the slot after the fill
  // can already take the released entry. A miss that parks while a scheduled fill is still on its way to
  // L2 is eligible at once.
  logic fill_releasing;

  assign fill_releasing = (plan_kind == SLOT_FILL) | l0_fill | l1_fill;
  assign park_new = l2_park & l2_first;

  // The late park decision only selects between values prepared from registers.
  logic                       park_first_miss;
  logic                       park_reentry;
  logic [PARK_COUNT_BITS-1:0] park_count_more;
  logic [PARK_COUNT_BITS-1:0] park_count_less;

  assign park_first_miss = l2_lookup_miss & l2_first;
  assign park_reentry = l2_lookup & ~l2_first;
  assign park_count_more = park_count + 1'b1;
  assign park_count_less = park_count - 1'b1;

  always_ff @(posedge group_clk) begin
    if (reset) begin
      park_occupied <= '0;
      park_eligible <= '0;
      park_in_flight <= '0;
      park_count <= '0;
    end
    else begin
      for (int i = 0; i < PARK_DEPTH; i++) begin
        if ((park_first_miss & (park_free_index == PARK_INDEX_BITS'(i)))
            | (park_reentry & (l2_park_index == PARK_INDEX_BITS'(i)))) begin
          park_occupied[i] <= l2_park;
        end

        if (decide_fill) begin
          park_eligible[i] <= 1'b1;
        end
        else if ((park_first_miss & (park_free_index == PARK_INDEX_BITS'(i)))
                 | (park_reentry & (l2_park_index == PARK_INDEX_BITS'(i)))) begin
          park_eligible[i] <= fill_releasing;
        end

        if (decide_parked & (park_pick == PARK_INDEX_BITS'(i))) begin
          park_in_flight[i] <= 1'b1;
        end
        else if (park_reentry & (l2_park_index == PARK_INDEX_BITS'(i))) begin
          park_in_flight[i] <= 1'b0;
        end
      end

      if (park_first_miss) begin
        park_count <= l2_park ? park_count_more : park_count;
      end
      else if (park_reentry) begin
        park_count <= l2_park ? park_count : park_count_less;
      end
    end
  end

  // Row i of the age matrix marks the slots that parked before slot i. Like the slot data, the row of the
  // free slot is written for every new miss at L2, because that slot is unused until the miss parks.
  for (genvar i = 0; i < PARK_DEPTH; i++) begin : g_park_age
    always_ff @(posedge group_clk) begin
      if (park_first_miss) begin
        if (park_free_index == i) begin
          park_older[i] <= park_occupied;
        end
        else begin
          park_older[i][park_free_index] <= 1'b0;
        end
      end
    end
  end

  assign parked_any = park_count != '0;

  // events
  always_ff @(posedge group_clk) begin
    if (reset) begin
      event_hit <= 1'b0;
      event_park <= 1'b0;
      event_probe_dropped <= 1'b0;
      event_fill <= 1'b0;
      event_fill_error <= 1'b0;
      event_stray_fill <= 1'b0;
    end
    else begin
      event_hit <= l2_lookup & l2_hit;
      event_park <= park_new;
      event_probe_dropped <= l2_probe & ~(l2_probe_miss & l2_probe_alloc);
      event_fill <= decide_fill;
      event_fill_error <= decide_fill & east_error;
      event_stray_fill <= east_valid & fill_stray;
    end
  end

  assign event_lookup = port_valid;

  // root clock gate of issue and tag store
  logic group_enable;

  assign group_enable = reset | flush_request | flush_busy | walk_pending | port_valid | probe_valid | east_valid
                      | (plan_kind != SLOT_DEMAND) | (l0_kind != SLOT_DEMAND)
                      | l1_lookup | l1_probe | l1_fill | l1_wake
                      | l2_lookup | l2_probe | l2_fill | l2_wake
                      | (since_fill != 3'(FILL_SPACING)) | (park_count != '0)
                      | event_hit | event_park | event_probe_dropped | event_fill | event_fill_error | event_stray_fill;

  assign data_busy = l2_lookup | l2_fill | l2_wake | east_valid;

  tpf_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .scan_enable (scan_enable),
    .gated_clk   (group_clk)
  );

endmodule
