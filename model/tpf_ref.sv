// Reference model of the translation prefetch cache, at transaction level, for the testbench scoreboard
package tpf_ref_pkg;

  // port-visible timing
  localparam int HIT_CYCLES = 6;
  localparam int FILL_SLOT_DELAY = 2;
  localparam int FILL_SPACING = 6;
  localparam int WAKE_RESPONSE_DELAY = 8;
  localparam int WAITERS = 4;
  localparam int PARK_DEPTH = 8;
  localparam int CANDIDATE_LINES = 8;
  localparam int WALK_MIN_CYCLES = 256;
  localparam int WALK_MAX_CYCLES = 264;
  localparam int RESET_ACT_CYCLES = 3;
  localparam int FETCH_MIN_DELAY = 4;
  localparam int FLUSH_CLOSE_CYCLES = 8;
  localparam longint LOOKUP_AGE_LIMIT = 12000;

  // registers
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_PAGE_SHIFT = 12'h00C;
  localparam logic [11:0] ADDRESS_DISTANCE = 12'h010;
  localparam logic [11:0] ADDRESS_RESERVE = 12'h014;
  localparam logic [11:0] ADDRESS_MISS_ENTRIES = 12'h018;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h54504601;
  localparam int COUNTERS = 12;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // counter numbers
  localparam int COUNT_LOOKUPS = 0;
  localparam int COUNT_HITS = 1;
  localparam int COUNT_MISSES = 2;
  localparam int COUNT_MERGES = 3;
  localparam int COUNT_PARKS = 4;
  localparam int COUNT_PROBES = 5;
  localparam int COUNT_PROBES_DROPPED = 6;
  localparam int COUNT_FILLS = 7;
  localparam int COUNT_FILL_ERRORS = 8;
  localparam int COUNT_STRAYS = 9;
  localparam int COUNT_HINTS = 10;
  localparam int COUNT_CANDIDATES_DROPPED = 11;

  typedef logic [61:0] line_id_t;

  function automatic line_id_t line_id(input logic [31:0] key, input logic [29:0] line);
    return {key, line};
  endfunction

  function automatic logic [7:0] set_of(input logic [31:0] key, input logic [29:0] line);
    return line[7:0] ^ line[15:8] ^ key[7:0];
  endfunction

  // Host memory. Every bit of an entry depends on key, line and word, so a wrong way, word or line shows.
  function automatic logic [63:0] entry_of(input logic [31:0] key, input logic [29:0] line, input logic [1:0] word);
    logic [31:0] upper;
    logic [31:0] lower;
    upper = key ^ {line, word};
    lower = ({line, word} * 32'h9e3779b1) ^ {key[15:0], key[31:16]} ^ {word, 30'h15a5_a5a5};
    return {upper, lower};
  endfunction

  function automatic logic [255:0] line_data(input logic [31:0] key, input logic [29:0] line);
    logic [255:0] data;
    for (int w = 0; w < 4; w++)
      data[64*w +: 64] = entry_of(key, line, 2'(w));
    return data;
  endfunction

  typedef enum int {OUTCOME_UNKNOWN, OUTCOME_HIT, OUTCOME_WAIT, OUTCOME_PARK} outcome_t;

  typedef struct {
    logic [31:0] key;
    logic [31:0] page;
    longint accepted;
    outcome_t outcome;
    int waiter;
    longint expected;
    int epoch;
    bit fill_error;
    bit late_reported;
  } lookup_t;

  // an answered lookup, for the tests that look at single cases
  typedef struct {
    logic [31:0] key;
    logic [31:0] page;
    longint accepted;
    longint answered;
  } answer_t;

  // miss-status entry as seen from the ports
  typedef struct {
    bit certain;
    int waiters;
    bit fetched;
    int id;
    bit demand;
    longint first_lookup;
    bit filled;
    longint slot_low;
    longint slot_high;
    bit error;
  } entry_t;

  typedef struct {
    logic [31:0] key;
    logic [29:0] line;
    longint fetched;
  } fetch_t;

  typedef struct {
    bit seq_valid;
    logic [29:0] next_line;
    logic [29:0] ahead_line;
    bit stride_valid;
    logic [29:0] last_line;
    logic [15:0] stride;
    int confidence;
  } detector_t;

  // a change of the tags or pseudo-LRU bits of one set, in the order the pipeline makes them
  typedef struct {
    longint at;
    bit hit;
    int set;
    line_id_t line;
    int way;
    bit error;
  } tag_event_t;

  function automatic logic [2:0] plru_touch(input logic [2:0] state, input int way);
    logic [2:0] touched;
    touched = state;
    touched[0] = !way[1];
    if (way[1])
      touched[2] = !way[0];
    else
      touched[1] = !way[0];
    return touched;
  endfunction

  function automatic int plru_victim(input logic [2:0] state);
    return state[0] ? 2 + int'(state[2]) : int'(state[1]);
  endfunction

  class tpf_ref_model;

    int errors;
    int error_print_limit = 40;
    bit debug;
    int miss_entries = 32;
    int epoch;

    // register state in axi_clk
    bit prefetch_enable;
    int page_shift;
    int prefetch_distance;
    int prefetch_reserve;

    // lookups by tag
    lookup_t lookups[int];
    int parked_possible;

    // miss-status entries by line, fetches by id
    entry_t entries[line_id_t];
    fetch_t inflight[int];
    longint releases[$];

    // installs of this epoch
    longint good_slot[line_id_t];
    longint good_slot_low[line_id_t];
    longint error_slots[line_id_t][$];
    longint error_slots_low[line_id_t][$];
    int set_good_lines[int][line_id_t];
    line_id_t set_last_line[int];
    longint set_last_slot[int];
    longint set_previous_slot[int];

    // Exact tags and pseudo-LRU bits, kept while no probe can touch the tags. A set whose state
    // depends on an operation that the ports do not show (a parked miss that re-enters) drops out.
    line_id_t tag_line[int];
    int tag_way[line_id_t];
    longint tag_slot[line_id_t];
    logic [2:0] plru[int];
    bit set_unknown[int];
    tag_event_t tag_events[$];
    longint events_applied;

    // fill slot schedule
    longint last_slot_low;
    longint last_slot_high;
    longint reserved_slots[$];

    // prefetch
    detector_t detectors[int];
    int candidates[line_id_t];
    longint candidate_total;

    // event counts since the last core reset
    longint count[COUNTERS];
    bit outcomes_exact;
    longint unknown_outcomes;
    longint fetches;
    longint good_fills;

    // coverage
    longint fetched_lines[line_id_t];
    longint last_hit_at[int];
    longint previous_hit_at[int];
    int fills_behind_hit[4];
    int merges_ahead[int];
    int slot_merges[longint];
    int late_merge_fills;

    // answered lookups
    answer_t answers[$];

    // figures
    int max_hit_latency;
    longint hits_checked;
    longint wakeups_checked;

    function new();
      axi_reset();
      core_reset();
    endfunction

    function void fail(input longint now, input string message);
      errors++;
      if (errors <= error_print_limit)
        $display("ERROR [cycle %0d] %s", now, message);
      if (errors == error_print_limit)
        $display("ERROR further errors are counted but not printed");
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Resets and epochs

    function void axi_reset();
      prefetch_enable = 1;
      page_shift = 12;
      prefetch_distance = 4;
      prefetch_reserve = 2;
    endfunction

    // Everything in clk is lost. Lookups still outstanding are dropped by the caller once the
    // reset has acted.
    function void core_reset();
      lookups.delete();
      parked_possible = 0;
      entries.delete();
      inflight.delete();
      releases.delete();
      detectors.delete();
      candidates.delete();
      candidate_total = 0;
      for (int k = 0; k < COUNTERS; k++)
        count[k] = 0;
      outcomes_exact = 1;
      fetches = 0;
      good_fills = 0;
      new_epoch();
      last_slot_low = -100;
      last_slot_high = -100;
      reserved_slots.delete();
    endfunction

    // The walk at the end of a flush or after a reset leaves every line invalid.
    function void new_epoch();
      epoch++;
      good_slot.delete();
      good_slot_low.delete();
      error_slots.delete();
      error_slots_low.delete();
      set_good_lines.delete();
      set_last_line.delete();
      set_last_slot.delete();
      set_previous_slot.delete();
      fetched_lines.delete();
      tag_line.delete();
      tag_way.delete();
      tag_slot.delete();
      plru.delete();
      set_unknown.delete();
      tag_events.delete();
      events_applied = 0;
      last_hit_at.delete();
      previous_hit_at.delete();
    endfunction

    function void flush_done(input longint now);
      if (lookups.size() != 0)
        fail(now, $sformatf("flush ended with %0d lookups unanswered", lookups.size()));
      if (inflight.size() != 0)
        fail(now, $sformatf("flush ended with %0d fetches outstanding", inflight.size()));
      entries.delete();
      detectors.delete();
      candidates.delete();
      new_epoch();
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Installed lines

    function bit exact(input int set);
      return candidates.size() == 0 && !set_unknown.exists(set);
    endfunction

    function void add_tag_event(input tag_event_t event_in);
      int k;
      k = tag_events.size();
      while (k > 0 && (tag_events[k - 1].at > event_in.at ||
                       (tag_events[k - 1].at == event_in.at && tag_events[k - 1].hit && !event_in.hit)))
        k--;
      tag_events.insert(k, event_in);
    endfunction

    // Fills change the tags at the edge that ends their L0. A hit changes the pseudo-LRU bits so that
    // a fill two or more slots behind it sees the change and a fill one slot behind does not. A hit
    // touches the way it found at its L1, even when that fill has just replaced the line there.
    function void apply_tag_events(input longint t);
      tag_event_t e;
      int way;
      logic [2:0] state;
      while (tag_events.size() > 0 && tag_events[0].at < t) begin
        e = tag_events.pop_front();
        events_applied = e.at;
        if (set_unknown.exists(e.set))
          continue;
        state = plru.exists(e.set) ? plru[e.set] : 3'b000;
        if (e.hit) begin
          plru[e.set] = plru_touch(state, e.way);
          if (last_hit_at.exists(e.set))
            previous_hit_at[e.set] = last_hit_at[e.set];
          last_hit_at[e.set] = e.at;
        end else if (!e.error) begin
          for (int d = 2; d <= 3; d++)
            if ((last_hit_at.exists(e.set) && last_hit_at[e.set] == e.at + 1 - d) ||
                (previous_hit_at.exists(e.set) && previous_hit_at[e.set] == e.at + 1 - d))
              fills_behind_hit[d]++;
          way = plru_victim(state);
          if (tag_line.exists(4 * e.set + way)) begin
            tag_way.delete(tag_line[4 * e.set + way]);
            tag_slot.delete(tag_line[4 * e.set + way]);
          end
          tag_line[4 * e.set + way] = e.line;
          tag_way[e.line] = way;
          tag_slot[e.line] = e.at;
          plru[e.set] = plru_touch(state, way);
        end
      end
    endfunction

    // A line is surely installed at slot t when its good fill took a slot before t and no fill can
    // have evicted it since: either its set has had at most two good lines this epoch (pseudo-LRU
    // never evicts one of the two most recently used ways, and an erred fill touches nothing), or
    // no other good fill has taken a slot in its set since.
    function bit surely_installed(input logic [31:0] key, input logic [29:0] line, input longint t);
      line_id_t id;
      int set;
      longint slot;
      id = line_id(key, line);
      set = int'(set_of(key, line));
      if (exact(set)) begin
        apply_tag_events(t);
        if (!tag_way.exists(id))
          return 0;
        return tag_slot[id] < t;
      end
      if (!good_slot.exists(id))
        return 0;
      slot = good_slot[id];
      if (slot >= t)
        return 0;
      if (set_good_lines.exists(set))
        if (set_good_lines[set].size() <= 2)
          return 1;
      if (set_last_line.exists(set)) begin
        if (set_last_line[set] == id)
          return 1;
        if (set_last_slot[set] >= t && set_previous_slot[set] == slot)
          return 1;
      end
      return 0;
    endfunction

    function bit maybe_installed(input logic [31:0] key, input logic [29:0] line, input longint t);
      line_id_t id;
      id = line_id(key, line);
      if (exact(int'(set_of(key, line)))) begin
        apply_tag_events(t);
        return tag_way.exists(id);
      end
      if (!good_slot_low.exists(id))
        return 0;
      return good_slot_low[id] < t;
    endfunction

    function int entries_in_use(input longint t);
      int used;
      used = 0;
      foreach (entries[id])
        if (!entries[id].filled)
          used++;
      foreach (releases[k])
        if (releases[k] + 2 >= t)
          used++;
      return used;
    endfunction

    function bit slot_reserved(input longint t);
      foreach (reserved_slots[k])
        if (t == reserved_slots[k] || (t >= reserved_slots[k] + 2 && t <= reserved_slots[k] + 5))
          return 1;
      return 0;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Lookups

    function void lookup_accepted(input longint now, input logic [7:0] tag, input logic [31:0] key,
                                  input logic [31:0] page);
      lookup_t lookup;
      line_id_t id;
      logic [29:0] line;
      bit has_entry;
      entry_t entry;
      line = page[31:2];
      id = line_id(key, line);
      count[COUNT_LOOKUPS]++;
      if (lookups.exists(int'(tag)))
        fail(now, $sformatf("lookup accepted with tag %0d that is still outstanding", tag));
      if (slot_reserved(now))
        fail(now, $sformatf("lookup (tag %0d) accepted in a slot that a fill or its wake-ups own", tag));

      // an entry whose fill slot has passed is released
      if (entries.exists(id))
        if (entries[id].filled && now > entries[id].slot_high)
          entries.delete(id);
      has_entry = entries.exists(id);
      if (has_entry)
        entry = entries[id];

      lookup.key = key;
      lookup.page = page;
      lookup.accepted = now;
      lookup.outcome = OUTCOME_UNKNOWN;
      lookup.waiter = -1;
      lookup.expected = 0;
      lookup.epoch = epoch;
      lookup.fill_error = 0;
      lookup.late_reported = 0;

      if (has_entry && entry.filled && now >= entry.slot_low) begin
        entries[id].certain = 0;
      end else if (has_entry) begin
        if (entry.certain && entry.waiters < WAITERS) begin
          lookup.outcome = OUTCOME_WAIT;
          lookup.waiter = entries[id].waiters;
          entries[id].waiters++;
          if (entries[id].filled) begin
            lookup.expected = entries[id].slot_low + WAKE_RESPONSE_DELAY + lookup.waiter;
            lookup.fill_error = entries[id].error;
          end
        end else if (entry.certain) begin
          lookup.outcome = OUTCOME_PARK;
        end
      end else if (surely_installed(key, line, now)) begin
        lookup.outcome = OUTCOME_HIT;
        lookup.expected = now + HIT_CYCLES;
        if (exact(int'(set_of(key, line))))
          add_tag_event('{at: now + 1, hit: 1, set: int'(set_of(key, line)), line: id, way: tag_way[id], error: 0});
      end else if (!maybe_installed(key, line, now) && candidates.size() == 0 && parked_possible == 0 &&
                   entries_in_use(now) < miss_entries) begin
        lookup.outcome = OUTCOME_WAIT;
        lookup.waiter = 0;
        entries[id] = '{certain: 1, waiters: 1, fetched: 0, id: -1, demand: 1, first_lookup: now,
                        filled: 0, slot_low: 0, slot_high: 0, error: 0};
      end else begin
        entries[id] = '{certain: 0, waiters: 0, fetched: 0, id: -1, demand: 1, first_lookup: now,
                        filled: 0, slot_low: 0, slot_high: 0, error: 0};
      end

      case (lookup.outcome)
        OUTCOME_HIT: count[COUNT_HITS]++;
        OUTCOME_PARK: begin
          count[COUNT_PARKS]++;
          outcomes_exact = 0;
        end
        OUTCOME_WAIT:
          if (lookup.waiter == 0 && entries[id].demand)
            count[COUNT_MISSES]++;
          else
            count[COUNT_MERGES]++;
        default: begin
          outcomes_exact = 0;
          unknown_outcomes++;
        end
      endcase
      if (lookup.outcome == OUTCOME_PARK || lookup.outcome == OUTCOME_UNKNOWN) begin
        parked_possible++;
        set_unknown[int'(set_of(key, line))] = 1;
      end
      if (debug)
        $display("model [%0d] lookup tag %0d key %h page %h: %s waiter %0d expected %0d (candidates %0d parked %0d used %0d)",
                 now, tag, key, page, lookup.outcome.name(), lookup.waiter, lookup.expected, candidates.size(),
                 parked_possible, entries_in_use(now));
      lookups[int'(tag)] = lookup;
    endfunction

    function void lookup_answered(input longint now, input logic [7:0] tag, input logic [63:0] entry,
                                  input logic error);
      lookup_t lookup;
      line_id_t id;
      logic [29:0] line;
      longint latency;
      bit provenance;
      if (!lookups.exists(int'(tag))) begin
        fail(now, $sformatf("response with tag %0d, which has no outstanding lookup", tag));
        return;
      end
      lookup = lookups[int'(tag)];
      lookups.delete(int'(tag));
      line = lookup.page[31:2];
      id = line_id(lookup.key, line);
      latency = now - lookup.accepted;
      if (lookup.outcome == OUTCOME_PARK || lookup.outcome == OUTCOME_UNKNOWN)
        parked_possible--;
      answers.push_back('{key: lookup.key, page: lookup.page, accepted: lookup.accepted, answered: now});

      // data
      if (error && entry != 0)
        fail(now, $sformatf("tag %0d: error response carries entry %h, not 0", tag, entry));
      if (!error && entry != entry_of(lookup.key, line, lookup.page[1:0]))
        fail(now, $sformatf("tag %0d key %h page %h: entry %h, expected %h", tag, lookup.key, lookup.page,
                            entry, entry_of(lookup.key, line, lookup.page[1:0])));

      // where the answer can have come from
      provenance = 0;
      if (!error) begin
        if (good_slot_low.exists(id))
          provenance = good_slot_low[id] <= now - (HIT_CYCLES + 1);
      end else if (error_slots.exists(id)) begin
        foreach (error_slots[id][k])
          if (error_slots[id][k] >= lookup.accepted + 1 && error_slots_low[id][k] <= now - WAKE_RESPONSE_DELAY)
            provenance = 1;
      end
      if (!provenance)
        fail(now, $sformatf("tag %0d key %h page %h: %s response at latency %0d has no fill of its line behind it",
                            tag, lookup.key, lookup.page, error ? "error" : "data", latency));

      // latency
      if (latency < HIT_CYCLES)
        fail(now, $sformatf("tag %0d answered after %0d cycles, below the hit latency", tag, latency));
      case (lookup.outcome)
        OUTCOME_HIT: begin
          hits_checked++;
          if (latency > max_hit_latency)
            max_hit_latency = int'(latency);
          if (latency != HIT_CYCLES)
            fail(now, $sformatf("tag %0d key %h page %h: hit answered after %0d cycles", tag, lookup.key,
                                lookup.page, latency));
          if (error)
            fail(now, $sformatf("tag %0d: hit answered with error", tag));
        end
        OUTCOME_WAIT: begin
          if (lookup.expected != 0) begin
            longint slot;
            int distance;
            wakeups_checked++;
            slot = lookup.expected - WAKE_RESPONSE_DELAY - lookup.waiter;
            distance = int'(slot - lookup.accepted);
            merges_ahead[distance]++;
            if (distance <= 3) begin
              if (!slot_merges.exists(slot))
                slot_merges[slot] = 0;
              slot_merges[slot] |= 1 << distance;
              if (slot_merges[slot] == 'b1110)
                late_merge_fills++;
            end
            if (now != lookup.expected)
              fail(now, $sformatf("tag %0d key %h page %h: waiter %0d answered at edge %0d, expected %0d",
                                  tag, lookup.key, lookup.page, lookup.waiter, now, lookup.expected));
            if (error != lookup.fill_error)
              fail(now, $sformatf("tag %0d: error flag %0d, the fill's error was %0d", tag, error, lookup.fill_error));
          end
        end
        default: ;
      endcase

      // an uncertain entry that no fetch followed was a hit
      if (entries.exists(id) && latency == HIT_CYCLES)
        if (!entries[id].certain && !entries[id].fetched && !entries[id].filled && !line_outstanding(id))
          entries.delete(id);
    endfunction

    // Edge at which the lookup of key and page accepted at edge accepted was answered, or -1.
    function longint answer_edge(input logic [31:0] key, input logic [31:0] page, input longint accepted);
      foreach (answers[k])
        if (answers[k].key == key && answers[k].page == page && answers[k].accepted == accepted)
          return answers[k].answered;
      return -1;
    endfunction

    function bit line_outstanding(input line_id_t id);
      foreach (lookups[tag])
        if (line_id(lookups[tag].key, lookups[tag].page[31:2]) == id)
          return 1;
      return 0;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Fetches and fills

    function void fetch_sampled(input longint now, input int id, input logic [31:0] key, input logic [29:0] line,
                                input bit flush_closed);
      line_id_t lid;
      bit demand;
      bit candidate;
      lid = line_id(key, line);
      fetches++;
      if (id >= miss_entries)
        fail(now, $sformatf("fetch with id %0d at or above MISS_ENTRIES", id));
      if (inflight.exists(id))
        fail(now, $sformatf("fetch with id %0d, which already has a fetch outstanding", id));
      foreach (inflight[k])
        if (line_id(inflight[k].key, inflight[k].line) == lid)
          fail(now, $sformatf("fetch of key %h line %h, already outstanding as id %0d", key, line, k));
      if (surely_installed(key, line, now) && good_slot.exists(lid) && good_slot[lid] < now - 12)
        fail(now, $sformatf("fetch of key %h line %h, which is installed", key, line));

      demand = 0;
      foreach (lookups[tag])
        if (line_id(lookups[tag].key, lookups[tag].page[31:2]) == lid && lookups[tag].accepted <= now - FETCH_MIN_DELAY)
          demand = 1;
      candidate = !flush_closed && candidates.exists(lid);
      if (!demand && !candidate)
        fail(now, $sformatf("fetch of key %h line %h, which no lookup or hint asked for", key, line));

      if (entries.exists(lid))
        if (entries[lid].filled)
          entries.delete(lid);
      if (!entries.exists(lid))
        entries[lid] = '{certain: 1, waiters: 0, fetched: 0, id: -1, demand: 0, first_lookup: 0,
                         filled: 0, slot_low: 0, slot_high: 0, error: 0};
      entries[lid].fetched = 1;
      entries[lid].id = id;
      if (!fetched_lines.exists(lid))
        fetched_lines[lid] = now;
      inflight[id] = '{key: key, line: line, fetched: now};
      if (debug)
        $display("model [%0d] fetch id %0d key %h line %h", now, id, key, line);
    endfunction

    // Returns 1 for a fill that answers an outstanding fetch.
    function bit fill_sampled(input longint now, input int id, input logic error, output line_id_t lid);
      fetch_t fetch;
      int set;
      longint slot_low;
      longint slot_high;
      lid = 0;
      if (!inflight.exists(id)) begin
        count[COUNT_STRAYS]++;
        return 0;
      end
      fetch = inflight[id];
      inflight.delete(id);
      lid = line_id(fetch.key, fetch.line);
      set = int'(set_of(fetch.key, fetch.line));
      count[COUNT_FILLS]++;
      if (error)
        count[COUNT_FILL_ERRORS]++;
      else
        good_fills++;

      // Fill slot: two cycles after sampling, at least six after the previous fill. A stray fill
      // since the previous fill may or may not have taken a slot.
      slot_low = now + FILL_SLOT_DELAY;
      if (last_slot_low + FILL_SPACING > slot_low)
        slot_low = last_slot_low + FILL_SPACING;
      slot_high = now + FILL_SLOT_DELAY;
      if (last_slot_high + FILL_SPACING > slot_high)
        slot_high = last_slot_high + FILL_SPACING;
      last_slot_low = slot_low;
      last_slot_high = slot_high;
      if (slot_low == slot_high)
        reserved_slots.push_back(slot_low);
      while (reserved_slots.size() > 8)
        void'(reserved_slots.pop_front());
      releases.push_back(slot_high);
      while (releases.size() > 0 && releases[0] + 16 < now)
        void'(releases.pop_front());

      if (debug)
        $display("model [%0d] fill id %0d key %h line %h error %0d slot %0d..%0d", now, id, fetch.key, fetch.line,
                 error, slot_low, slot_high);
      if (!entries.exists(lid))
        fail(now, $sformatf("fill of id %0d for a line the model has no entry for", id));
      else begin
        entries[lid].filled = 1;
        entries[lid].slot_low = slot_low;
        entries[lid].slot_high = slot_high;
        entries[lid].error = error;
        if (slot_low != slot_high)
          entries[lid].certain = 0;
      end

      // the waiters' wake-up edges
      foreach (lookups[tag])
        if (lookups[tag].outcome == OUTCOME_WAIT && line_id(lookups[tag].key, lookups[tag].page[31:2]) == lid) begin
          lookups[tag].fill_error = error;
          if (slot_low == slot_high) begin
            lookups[tag].expected = slot_low + WAKE_RESPONSE_DELAY + lookups[tag].waiter;
          end else begin
            lookups[tag].expected = 0;
          end
        end

      if (slot_low == slot_high)
        add_tag_event('{at: slot_low, hit: 0, set: set, line: lid, way: -1, error: error});
      else
        set_unknown[set] = 1;

      if (error) begin
        error_slots[lid].push_back(slot_high);
        error_slots_low[lid].push_back(slot_low);
      end else begin
        good_slot[lid] = slot_high;
        good_slot_low[lid] = slot_low;
        set_good_lines[set][lid] = 1;
        if (set_last_slot.exists(set))
          set_previous_slot[set] = set_last_slot[set];
        else
          set_previous_slot[set] = -1;
        set_last_line[set] = lid;
        set_last_slot[set] = slot_high;
      end
      return 1;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Prefetch

    function void add_candidate(input logic [31:0] key, input logic [29:0] line);
      line_id_t lid;
      if (!prefetch_enable)
        return;
      lid = line_id(key, line);
      candidate_total++;
      if (candidates.exists(lid))
        candidates[lid]++;
      else
        candidates[lid] = 1;
    endfunction

    // Hints update the detectors in the order they are accepted; with prefetch off no candidate is pushed.
    function void hint_accepted(input longint now, input int queue, input logic [31:0] key, input logic [63:0] addr,
                                input logic [31:0] length);
      logic [63:0] last_addr;
      logic [31:0] first_page;
      logic [31:0] last_page;
      logic [29:0] first_line;
      logic [29:0] last_line;
      logic [29:0] from_line;
      logic [29:0] to_line;
      logic [29:0] delta;
      logic [29:0] lines;
      logic [29:0] skipped;
      bit sequential;
      detector_t state;
      count[COUNT_HINTS]++;
      if (length == 0)
        return;
      last_addr = addr + 64'(length) - 64'd1;
      first_page = 32'(addr >> page_shift);
      last_page = 32'(last_addr >> page_shift);
      first_line = first_page[31:2];
      last_line = last_page[31:2];

      if (detectors.exists(queue))
        state = detectors[queue];
      else
        state = '{seq_valid: 0, next_line: 0, ahead_line: 0, stride_valid: 0, last_line: 0, stride: 0, confidence: 0};
      sequential = state.seq_valid && first_line == state.next_line;

      // lines of the hint itself; a sequential hint skips those up to ahead_line, issued already
      lines = last_line - first_line + 30'd1;
      skipped = sequential ? state.ahead_line - first_line + 30'd1 : 30'd0;
      for (int k = 0; k < CANDIDATE_LINES && 30'(k) < lines; k++)
        if (30'(k) >= skipped)
          add_candidate(key, first_line + 30'(k));

      // sequential detector
      if (sequential) begin
        from_line = state.ahead_line > last_line ? state.ahead_line : last_line;
        to_line = last_line + 30'(prefetch_distance);
        for (logic [29:0] l = from_line + 1; l <= to_line && l != 0; l++)
          add_candidate(key, l);
        state.ahead_line = to_line > state.ahead_line ? to_line : state.ahead_line;
      end else begin
        state.ahead_line = last_line;
      end
      state.seq_valid = 1;
      state.next_line = last_line + 1;

      // stride detector: a cleared state or a jump beyond 16 signed bits leaves stride 0
      delta = first_line - state.last_line;
      if (state.stride_valid && state.stride != 0 && delta == {{14{state.stride[15]}}, state.stride}) begin
        if (state.confidence < 3)
          state.confidence++;
      end else begin
        if (state.stride_valid && delta == {{14{delta[15]}}, delta[15:0]})
          state.stride = delta[15:0];
        else
          state.stride = 0;
        state.confidence = 0;
      end
      state.stride_valid = 1;
      state.last_line = first_line;
      if (state.confidence >= 2)
        add_candidate(key, first_line + {{14{state.stride[15]}}, state.stride});
      detectors[queue] = state;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Registers

    function void register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [1:0] response, output bit flush_request);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      response = RESP_OKAY;
      flush_request = 0;
      case (word)
        ADDRESS_ID, ADDRESS_STATUS, ADDRESS_MISS_ENTRIES: ;
        ADDRESS_CONTROL:
          if (strobe[0]) begin
            prefetch_enable = data[0];
            flush_request = data[1];
          end
        ADDRESS_PAGE_SHIFT:
          if (strobe[0] && data[5:0] >= 12 && data[5:0] <= 32)
            page_shift = int'(data[5:0]);
        ADDRESS_DISTANCE:
          if (strobe[0])
            prefetch_distance = data[3:0] == 0 ? 1 : int'(data[3:0]);
        ADDRESS_RESERVE:
          if (strobe[0] && int'(data[4:0]) <= miss_entries)
            prefetch_reserve = data[4:0] == 0 ? 1 : int'(data[4:0]);
        default:
          if (!(word >= ADDRESS_COUNTERS && word < ADDRESS_COUNTERS + 8 * COUNTERS))
            response = RESP_SLVERR;
      endcase
    endfunction

    // Expected read data of the registers that the model knows; mask marks the bits to compare.
    function void register_read(input logic [11:0] address, output logic [31:0] data, output logic [31:0] mask,
                                output logic [1:0] response);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      data = 0;
      mask = 32'hffff_ffff;
      response = RESP_OKAY;
      case (word)
        ADDRESS_ID: data = ID_VALUE;
        ADDRESS_CONTROL: begin
          data = {31'b0, prefetch_enable};
          mask = 32'hffff_fffd;
        end
        ADDRESS_STATUS: mask = 32'hfff0_c0fc;
        ADDRESS_PAGE_SHIFT: data = page_shift;
        ADDRESS_DISTANCE: data = prefetch_distance;
        ADDRESS_RESERVE: data = prefetch_reserve;
        ADDRESS_MISS_ENTRIES: data = miss_entries;
        default:
          if (word >= ADDRESS_COUNTERS && word < ADDRESS_COUNTERS + 8 * COUNTERS) begin
            mask = 0;
          end else begin
            response = RESP_SLVERR;
          end
      endcase
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Every edge

    function void tick(input longint now);
      foreach (lookups[tag]) begin
        if (lookups[tag].late_reported)
          continue;
        if (lookups[tag].expected != 0 && now > lookups[tag].expected) begin
          if (lookups[tag].outcome == OUTCOME_HIT)
            fail(now, $sformatf("tag %0d key %h page %h: no hit response at edge %0d", tag, lookups[tag].key,
                                lookups[tag].page, lookups[tag].expected));
          else
            fail(now, $sformatf("tag %0d key %h page %h: no wake-up response at edge %0d", tag, lookups[tag].key,
                                lookups[tag].page, lookups[tag].expected));
          lookups[tag].late_reported = 1;
        end else if (now - lookups[tag].accepted > LOOKUP_AGE_LIMIT) begin
          fail(now, $sformatf("tag %0d key %h page %h: unanswered after %0d cycles", tag, lookups[tag].key,
                              lookups[tag].page, LOOKUP_AGE_LIMIT));
          lookups[tag].late_reported = 1;
        end
      end
    endfunction

  endclass

endpackage
