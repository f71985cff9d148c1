// The miss-status table holds one entry per line in flight, with its compare fields in flops and its waiter
// list in the waiter macro. A miss at L2 merges into the entry of its line while the waiter list has room,
// allocates the free entry chosen a cycle ahead, or parks when it can do neither. An allocation loads the
// fetch register or waits for it with its fetch-pending bit, and a fill at L2 releases its entry, whose
// waiter word is read at L3 for the wake-ups.
module tpf_miss_table
  import tpf_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_enable,
  input  logic                         reset,

  // L1 operation, compared a cycle early
  input  logic                         l1_candidate,
  input  logic [KEY_BITS-1:0]          l1_key,
  input  logic [LINE_BITS-1:0]         l1_line,

  // L2 operation
  input  logic                         l2_lookup_miss,
  input  logic                         l2_probe_miss,
  input  logic [KEY_BITS-1:0]          l2_key,
  input  logic [LINE_BITS-1:0]         l2_line,
  input  logic [TAG_BITS-1:0]          l2_tag,
  input  logic [WORD_BITS-1:0]         l2_word,
  input  logic                         l2_fill,
  input  logic [ENTRY_INDEX_BITS-1:0]  l2_fill_id,
  output logic                         l2_park,
  output logic                         l2_probe_alloc,
  output logic [WAITER_COUNT_BITS-1:0] release_count,

  // fill acceptance
  input  logic                         east_valid,
  input  logic                         fill_accept,
  input  logic [MISS_ENTRIES-1:0]      fill_entry,
  output logic [KEY_BITS-1:0]          fill_entry_key,
  output logic [LINE_BITS-1:0]         fill_entry_line,
  output logic [MISS_ENTRIES-1:0]      entry_pending,

  // allocation policy
  input  logic                         flush_busy,
  input  logic                         parked_any,
  input  logic [4:0]                   prefetch_reserve,

  // fetch port
  output logic                         fetch_valid,
  input  logic                         fetch_ready,
  output logic [ID_BITS-1:0]           fetch_id,
  output logic [KEY_BITS-1:0]          fetch_key,
  output logic [LINE_BITS-1:0]         fetch_line,

  // waiter word of the released entry, valid at the fill's L4
  output logic [WAITER_LIST_BITS-1:0]  waiter_word,

  // status and events
  output logic [ID_BITS-1:0]           entries_free,
  output logic [ID_BITS-1:0]           entries_used,
  output logic                         event_miss,
  output logic                         event_merge,
  output logic                         event_probe_issued
);

  if ((MISS_ENTRIES < 24) || (MISS_ENTRIES > WAITER_WORDS)) begin : g_entries_check
    $fatal(1, "MISS_ENTRIES is %0d, but it must be 24 to %0d", MISS_ENTRIES, WAITER_WORDS);
  end

  logic group_clk;

  // entries
  logic [MISS_ENTRIES-1:0]                         entry_valid;
  logic [MISS_ENTRIES-1:0][KEY_BITS-1:0]           entry_key;
  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0]          entry_line;
  logic [MISS_ENTRIES-1:0][WAITER_COUNT_BITS-1:0]  entry_count;
  logic [MISS_ENTRIES-1:0]                         entry_fetch_pending;
  logic [MISS_ENTRIES-1:0]                         entry_issued;

  // free entry chosen a cycle ahead
  logic [ENTRY_INDEX_BITS-1:0] select;
  logic                        select_valid;

  // compare against every entry
  logic [MISS_ENTRIES-1:0] match;
  logic [MISS_ENTRIES-1:0] merge;
  logic                    any_match;
  logic                    lookup_merge;
  logic                    lookup_alloc;
  logic                    probe_permit;
  logic                    alloc;
  logic                    candidate;
  logic [4:0]              reserve;

  // The 62-bit compare against every entry runs while the operation is at L1, and its result is registered.
  // At L2 we only correct it for the edge in between: the entry that the operation ahead allocated, found
  // by comparing the two operations, and the entry that a fill released. The L2 result is therefore that of
  // a compare against the table as it stands at L2, and back-to-back misses to one line still merge.
  logic [MISS_ENTRIES-1:0]     early_match;
  logic [MISS_ENTRIES-1:0]     early_match_next;
  logic                        same_as_ahead;
  logic                        alloc_last;
  logic [ENTRY_INDEX_BITS-1:0] alloc_last_index;
  logic                        release_last;
  logic [ENTRY_INDEX_BITS-1:0] release_last_index;

  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_compare
    assign early_match_next[i] = entry_valid[i] & (entry_key[i] == l1_key) & (entry_line[i] == l1_line);
    assign match[i] = (early_match[i] & ~(release_last & (release_last_index == ENTRY_INDEX_BITS'(i))))
                    | (alloc_last & same_as_ahead & (alloc_last_index == ENTRY_INDEX_BITS'(i)));
    assign merge[i] = l2_lookup_miss & match[i] & ~entry_count[i][2];
  end

  always_ff @(posedge group_clk) begin
    early_match <= early_match_next;
    same_as_ahead <= (l1_key == l2_key) & (l1_line == l2_line);
    alloc_last_index <= select;
    release_last_index <= l2_fill_id;
  end

  always_ff @(posedge group_clk) begin
    if (reset) begin
      alloc_last <= 1'b0;
      release_last <= 1'b0;
    end
    else begin
      alloc_last <= alloc;
      release_last <= l2_fill;
    end
  end

  assign any_match = |match;
  assign lookup_merge = |merge;
  assign lookup_alloc = l2_lookup_miss & ~any_match & select_valid;
  assign l2_park = l2_lookup_miss & ~lookup_merge & ~lookup_alloc;

  assign reserve = (prefetch_reserve == '0) ? 5'd1 : prefetch_reserve;
  assign probe_permit = ~flush_busy & (~parked_any | (entries_free > 6'(reserve)));
  assign l2_probe_alloc = l2_probe_miss & ~any_match & select_valid & probe_permit;

  assign alloc = lookup_alloc | l2_probe_alloc;
  assign candidate = l2_lookup_miss | l2_probe_miss;

  // next free entry
  // The selected entry stays until an allocation takes it, since nothing else can make it valid.
  logic [MISS_ENTRIES-1:0]     free_now;
  logic [MISS_ENTRIES-1:0]     free_other;
  logic [ENTRY_INDEX_BITS-1:0] first_free;
  logic [ENTRY_INDEX_BITS-1:0] second_free;
  logic                        first_free_valid;
  logic                        second_free_valid;

  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_free
    assign free_now[i] = ~entry_valid[i] | (l2_fill & (l2_fill_id == ENTRY_INDEX_BITS'(i)));
    assign free_other[i] = free_now[i] & (select != ENTRY_INDEX_BITS'(i));
  end

  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int i = MISS_ENTRIES - 1; i >= 0; i--) begin
      if (free_now[i]) begin
        first_free = ENTRY_INDEX_BITS'(i);
      end
      if (free_other[i]) begin
        second_free = ENTRY_INDEX_BITS'(i);
      end
    end
  end

  assign first_free_valid = |free_now;
  assign second_free_valid = |free_other;

  always_ff @(posedge group_clk) begin
    if (reset) begin
      select <= '0;
      select_valid <= 1'b1;
    end
    else if (alloc) begin
      select <= second_free;
      select_valid <= second_free_valid;
    end
    else if (~select_valid) begin
      select <= first_free;
      select_valid <= first_free_valid;
    end
  end

  // fetch register
  // Only the fetch register and a few single flops see fetch_ready. Every allocation sets its fetch-pending
  // bit, and the bit of the entry that went into the register is cleared a cycle later from the registered
  // load, while the picker masks it in between. The issued bit is likewise set from the registered handshake.
  logic                        fetch_free;
  logic                        loaded_last;
  logic [ENTRY_INDEX_BITS-1:0] loaded_index;
  logic                        taken_last;
  logic [ENTRY_INDEX_BITS-1:0] taken_index;
  logic [MISS_ENTRIES-1:0]     pending_open;
  logic                        pending_any;
  logic [ENTRY_INDEX_BITS-1:0] fetch_next_index;

  assign entry_pending = entry_valid & entry_issued;

  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_pending
    assign pending_open[i] = entry_fetch_pending[i] & ~(loaded_last & (loaded_index == ENTRY_INDEX_BITS'(i)));
  end

  assign pending_any = |pending_open;

  // picker
  // The lowest open pending entry is picked one-hot from registers, so loading the fetch register is a
  // single AND-OR. Neither fetch_ready nor the late allocate reaches those registers. We register the
  // three picks that can follow (the same entry, the next one after it, or the lower of it and the select),
  // and the registered fetch_free and allocate of the last cycle choose among them.
  logic [MISS_ENTRIES-1:0]     pick;
  logic [MISS_ENTRIES-1:0]     pick_same;
  logic [MISS_ENTRIES-1:0]     pick_after;
  logic [MISS_ENTRIES-1:0]     pick_with_select;
  logic                        freed_last;
  logic [ENTRY_INDEX_BITS-1:0] pick_index;
  logic [KEY_BITS-1:0]         pick_key;
  logic [LINE_BITS-1:0]        pick_line;

  function automatic logic [MISS_ENTRIES-1:0] lowest(input logic [MISS_ENTRIES-1:0] entries);
    return entries & ~(entries - 1'b1);
  endfunction

  always_comb begin
    if (freed_last & ~alloc_last) begin
      pick = pick_after;
    end
    else if (~freed_last & alloc_last) begin
      pick = pick_with_select;
    end
    else begin
      pick = pick_same;
    end
  end

  always_ff @(posedge group_clk) begin
    if (reset) begin
      pick_same <= '0;
      pick_after <= '0;
      pick_with_select <= '0;
      freed_last <= 1'b0;
    end
    else begin
      pick_same <= pick;
      pick_after <= lowest(pending_open & ~pick);
      pick_with_select <= lowest(pending_open | (MISS_ENTRIES'(1) << select));
      freed_last <= fetch_free;
    end
  end

  always_comb begin
    pick_index = '0;
    pick_key = '0;
    pick_line = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (pick[i]) begin
        pick_index = pick_index | ENTRY_INDEX_BITS'(i);
        pick_key = pick_key | entry_key[i];
        pick_line = pick_line | entry_line[i];
      end
    end
  end

  assign fetch_free = ~fetch_valid | fetch_ready;
  assign fetch_next_index = alloc ? select : pick_index;

  // An allocation goes straight into a free fetch register, and the picker fills it otherwise.
  always_ff @(posedge group_clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      loaded_last <= 1'b0;
      taken_last <= 1'b0;
    end
    else begin
      if (fetch_free) begin
        fetch_valid <= pending_any | alloc;
      end
      loaded_last <= fetch_free & (pending_any | alloc);
      taken_last <= fetch_valid & fetch_ready;
    end
  end

  always_ff @(posedge group_clk) begin
    loaded_index <= fetch_next_index;
    taken_index <= fetch_id[ENTRY_INDEX_BITS-1:0];
    if (fetch_free) begin
      fetch_id <= ID_BITS'(fetch_next_index);
      if (alloc) begin
        fetch_key <= l2_key;
        fetch_line <= l2_line;
      end
      else begin
        fetch_key <= pick_key;
        fetch_line <= pick_line;
      end
    end
  end

  // entry state
  always_ff @(posedge group_clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
        entry_fetch_pending[i] <= 1'b0;
        entry_issued[i] <= 1'b0;
      end
      else begin
        entry_valid[i] <= (entry_valid[i] & ~(l2_fill & (l2_fill_id == ENTRY_INDEX_BITS'(i))))
                        | (alloc & (select == ENTRY_INDEX_BITS'(i)));

        entry_fetch_pending[i] <= (entry_fetch_pending[i] & ~(loaded_last & (loaded_index == ENTRY_INDEX_BITS'(i))))
                                | (alloc & (select == ENTRY_INDEX_BITS'(i)));

        if (taken_last & (taken_index == ENTRY_INDEX_BITS'(i))) begin
          entry_issued[i] <= 1'b1;
        end
        else if (fill_accept & fill_entry[i]) begin
          entry_issued[i] <= 1'b0;
        end
      end
    end
  end

  // Compare fields and count go into the selected entry whenever a miss is at L2 and that entry is free,
  // so only the valid bit waits for the late allocate decision.
  always_ff @(posedge group_clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (candidate & select_valid & (select == ENTRY_INDEX_BITS'(i))) begin
        entry_key[i] <= l2_key;
        entry_line[i] <= l2_line;
        entry_count[i] <= l2_lookup_miss ? 3'd1 : 3'd0;
      end
      else if (merge[i]) begin
        entry_count[i] <= entry_count[i] + 1'b1;
      end
    end
  end

  // free count
  // An allocation and a release never share a cycle, because a fill holds L2 alone.
  logic [ID_BITS-1:0] entries_free_less;
  logic [ID_BITS-1:0] entries_free_more;

  assign entries_free_less = entries_free - 1'b1;
  assign entries_free_more = entries_free + 1'b1;

  always_ff @(posedge group_clk) begin
    if (reset) begin
      entries_free <= ID_BITS'(MISS_ENTRIES);
    end
    else if (alloc) begin
      entries_free <= entries_free_less;
    end
    else if (l2_fill) begin
      entries_free <= entries_free_more;
    end
  end

  assign entries_used = ID_BITS'(MISS_ENTRIES) - entries_free;

  // fill reads
  always_comb begin
    fill_entry_key = '0;
    fill_entry_line = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (fill_entry[i]) begin
        fill_entry_key = fill_entry_key | entry_key[i];
        fill_entry_line = fill_entry_line | entry_line[i];
      end
    end
  end
  assign release_count = entry_count[l2_fill_id];

  // waiter list write at L3
  logic [ENTRY_INDEX_BITS-1:0]  match_index;
  logic [WAITER_COUNT_BITS-1:0] match_count;
  logic [1:0]                   waiter_slot;
  logic [WAITER_LIST_BITS-1:0]  slot_mask;

  always_comb begin
    match_index = '0;
    match_count = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (match[i]) begin
        match_index = match_index | ENTRY_INDEX_BITS'(i);
        match_count = match_count | entry_count[i];
      end
    end
  end

  assign waiter_slot = any_match ? match_count[1:0] : 2'd0;

  always_comb begin
    slot_mask = '0;
    for (int s = 0; s < WAITER_SLOTS; s++) begin
      if (l2_lookup_miss & (waiter_slot == 2'(s))) begin
        slot_mask[WAITER_SLOT_BITS*s +: WAITER_SLOT_BITS] = '1;
      end
    end
  end

  logic                        waiter_write_enable;
  logic [ENTRY_INDEX_BITS-1:0] waiter_write_address;
  logic [WAITER_LIST_BITS-1:0] waiter_write_data;
  logic [WAITER_LIST_BITS-1:0] waiter_write_mask;
  logic                        waiter_read_enable;
  logic [ENTRY_INDEX_BITS-1:0] waiter_read_address;

  always_ff @(posedge group_clk) begin
    if (reset) begin
      waiter_write_enable <= 1'b0;
      waiter_read_enable <= 1'b0;
    end
    else begin
      waiter_write_enable <= lookup_merge | lookup_alloc;
      waiter_read_enable <= l2_fill;
    end
  end

  always_ff @(posedge group_clk) begin
    waiter_write_address <= any_match ? match_index : select;
    waiter_write_data <= {WAITER_SLOTS{l2_tag, l2_word}};
    waiter_write_mask <= slot_mask;
    waiter_read_address <= l2_fill_id;
  end

  // The bits above the four waiter slots are spare, and their mask bits are never set.
  localparam int WAITER_SPARE_BITS = WAITER_WORD_BITS - WAITER_LIST_BITS;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAITER_WORD_BITS-1:0] waiter_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign waiter_word = waiter_read_data[WAITER_LIST_BITS-1:0];

  tpf_sram_1r1w #(
    .WORDS (WAITER_WORDS),
    .BITS  (WAITER_WORD_BITS)
  ) u_waiter (
    .clk           (group_clk),
    .read_enable   (waiter_read_enable),
    .read_address  (waiter_read_address),
    .read_data     (waiter_read_data),
    .write_enable  (waiter_write_enable),
    .write_address (waiter_write_address),
    .write_data    ({WAITER_SPARE_BITS'(0), waiter_write_data}),
    .write_mask    ({WAITER_SPARE_BITS'(0), waiter_write_mask})
  );

  // events
  always_ff @(posedge group_clk) begin
    if (reset) begin
      event_miss <= 1'b0;
      event_merge <= 1'b0;
      event_probe_issued <= 1'b0;
    end
    else begin
      event_miss <= lookup_alloc;
      event_merge <= lookup_merge;
      event_probe_issued <= l2_probe_alloc;
    end
  end

  // root clock gate of the miss table
  logic group_enable;

  assign group_enable = reset | l1_candidate | l2_lookup_miss | l2_probe_miss | l2_fill | alloc_last | release_last
                      | waiter_write_enable | waiter_read_enable
                      | fetch_valid | pending_any | loaded_last | taken_last | east_valid
                      | event_miss | event_merge | event_probe_issued;

  tpf_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .scan_enable (scan_enable),
    .gated_clk   (group_clk)
  );

endmodule
