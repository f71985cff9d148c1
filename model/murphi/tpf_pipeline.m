-- Lowland-TPF lookup pipeline, L0 to L5, one rule per clk edge

const
  LINES : 2;
  WAYS : 2;
  ENTRIES : 2;
  WAITERS : 2;
  TAGS : 3;
  PARK : 4;
  RESERVE : 1;

  -- schedule switches, true as specified
  FIXED_WAKE : true;
  SELECT_AHEAD : true;
  PARK_COUNTING : true;

  FILL_SPACING : WAITERS + 2;

type
  line_t : 0..LINES-1;
  way_t : 0..WAYS-1;
  entry_t : 0..ENTRIES-1;
  park_t : 0..PARK-1;
  slot_t : 0..WAITERS-1;
  count_t : 0..WAITERS;
  gap_t : 0..FILL_SPACING;
  outstanding_t : 0..TAGS;

  demand_in_t : 0..LINES;
  probe_in_t : 0..LINES;
  fill_in_t : 0..3*ENTRIES;

  kind_t : enum { OP_NONE, OP_DEMAND, OP_REENTRY, OP_FILL, OP_WAKE };
  owner_t : enum { SLOT_EMPTY, SLOT_DEMAND, SLOT_FILL, SLOT_WAKE, SLOT_REENTRY };
  late_t : enum { LATE_NONE, LATE_RESPONSE, LATE_WRITE, LATE_FILL_READ, LATE_WAKE };

  word_t : array [slot_t] of boolean;

  -- L0 to L2: the primary operation and a probe that may ride with it
  op_t : record
    kind : kind_t;
    line : line_t;
    park : park_t;
    hit : boolean;
    way : way_t;
    entry : entry_t;
    erred : boolean;
    index : slot_t;
    wakes : count_t;
    probe : boolean;
    probe_line : line_t;
    probe_hit : boolean;
  end;

  -- L3: data out, waiter writes, the fill's waiter read
  late_op_t : record
    kind : late_t;
    line : line_t;
    data : line_t;
    erred : boolean;
    entry : entry_t;
    index : slot_t;
    count : count_t;
  end;

  tag_word_t : record
    valid : boolean;
    line : line_t;
  end;

  entry_rec_t : record
    valid : boolean;
    line : line_t;
    count : count_t;
    requested : boolean;
    host : boolean;
  end;

  park_rec_t : record
    valid : boolean;
    line : line_t;
    flag : boolean;
    moving : boolean;
  end;

  east_rec_t : record
    valid : boolean;
    checked : boolean;
    scheduled : boolean;
    entry : entry_t;
    erred : boolean;
  end;

var
  l0 : op_t;
  l1 : op_t;
  l2 : op_t;
  l3 : late_op_t;
  l4_valid : boolean;
  l4_count : count_t;

  owner : owner_t;
  owner_index : slot_t;
  owner_park : park_t;
  fill_gap : gap_t;
  fill_wakes : count_t;

  tags : array [way_t] of tag_word_t;
  data : array [way_t] of line_t;
  entries : array [entry_t] of entry_rec_t;
  waiters : array [entry_t] of word_t;
  select : entry_t;
  select_valid : boolean;
  park : array [park_t] of park_rec_t;
  east : east_rec_t;

  -- fetch taken at the allocation edge, requested bit set one edge later
  issue_valid : boolean;
  issue_entry : entry_t;

  wake_way : way_t;
  wake_erred : boolean;
  wake_line : line_t;
  wake_count : count_t;

  -- outstanding lookups of the ATU, by line
  lookups : array [line_t] of outstanding_t;


procedure clear_op(var op : op_t);
begin
  undefine op;
  op.kind := OP_NONE;
  op.probe := false;
end;

procedure clear_late(var op : late_op_t);
begin
  undefine op;
  op.kind := LATE_NONE;
end;

procedure clear_word(var word : word_t);
begin
  for s : slot_t do
    word[s] := false;
  end;
end;

function installed(line : line_t) : boolean;
begin
  return exists w : way_t do tags[w].valid & tags[w].line = line end;
end;

function installed_way(line : line_t) : way_t;
begin
  for w : way_t do
    if tags[w].valid & tags[w].line = line then
      return w;
    end;
  end;
  error "no way holds the line";
end;

function pending(line : line_t) : boolean;
begin
  return exists e : entry_t do entries[e].valid & entries[e].line = line end;
end;

function pending_entry(line : line_t) : entry_t;
begin
  for e : entry_t do
    if entries[e].valid & entries[e].line = line then
      return e;
    end;
  end;
  error "no entry holds the line";
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function parked() : 0..PARK;
var n : 0..PARK;
begin
  n := 0;
  for p : park_t do
    if park[p].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_demand(op : op_t) : 0..1;
begin
  if op.kind = OP_DEMAND then
    return 1;
  end;
  return 0;
end;

function free_tag_exists() : boolean;
var n : 0..LINES*TAGS;
begin
  n := 0;
  for x : line_t do
    n := n + lookups[x];
  end;
  return n < TAGS;
end;

-- a probe may take an entry only under the reserve rule
function probe_may_allocate() : boolean;
begin
  return select_valid & (parked() = 0 | free_entries() > RESERVE);
end;

-- fills: 1..E answer a fetch, E+1..2E answer it with error, 2E+1..3E are stray
function fill_allowed(fill_in : fill_in_t) : boolean;
var e : entry_t;
begin
  if fill_in = 0 then
    return true;
  end;
  if east.valid & owner != SLOT_FILL then
    return false;
  end;
  e := (fill_in - 1) % ENTRIES;
  if fill_in <= 2*ENTRIES then
    return entries[e].host;
  end;
  return !entries[e].host & !entries[e].requested;
end;

procedure free_park(p : park_t);
begin
  undefine park[p];
  park[p].valid := false;
end;

-- A miss that parks while a scheduled fill has not reached its L2 may re-enter behind that fill.
procedure park_miss(var op : op_t; fill_coming : boolean);
var found : boolean;
begin
  if op.kind = OP_REENTRY then
    park[op.park].moving := false;
    park[op.park].flag := fill_coming;
  else
    found := false;
    for p : park_t do
      if !found & !park[p].valid then
        found := true;
        park[p].valid := true;
        park[p].line := op.line;
        park[p].flag := fill_coming;
        park[p].moving := false;
      end;
    end;
    assert found "park buffer overflow";
  end;
end;


startstate
begin
  clear_op(l0);
  clear_op(l1);
  clear_op(l2);
  clear_late(l3);
  l4_valid := false;
  undefine l4_count;
  owner := SLOT_EMPTY;
  undefine owner_index;
  undefine owner_park;
  fill_gap := FILL_SPACING;
  fill_wakes := WAITERS;
  for w : way_t do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine data[w];
  end;
  for e : entry_t do
    undefine entries[e];
    entries[e].valid := false;
    entries[e].requested := false;
    entries[e].host := false;
    clear_word(waiters[e]);
  end;
  select := 0;
  select_valid := true;
  for p : park_t do
    undefine park[p];
    park[p].valid := false;
  end;
  undefine east;
  east.valid := false;
  issue_valid := false;
  undefine issue_entry;
  undefine wake_way;
  undefine wake_erred;
  undefine wake_line;
  undefine wake_count;
  for x : line_t do
    lookups[x] := 0;
  end;
end;


ruleset demand_in : demand_in_t; probe_in : probe_in_t; fill_in : fill_in_t; victim : way_t do
rule "clk edge"
  -- lookup only when ready, and the ATU has a free tag
  (demand_in = LINES | (owner = SLOT_DEMAND & free_tag_exists())) &

  -- a probe rides only a slot that leaves the tags and the compare free
  (probe_in = LINES | owner = SLOT_EMPTY | owner = SLOT_WAKE | (owner = SLOT_DEMAND & demand_in = LINES)) &

  fill_allowed(fill_in) &

  -- victim choice only matters when a fill writes its tag
  (victim = 0 | (l0.kind = OP_FILL & !l0.erred))
==>
var
  old_l3 : late_op_t;
  old_l4_valid : boolean;
  old_l4_count : count_t;
  old_count : count_t;
  scheduled_count : count_t;
  next_op : op_t;
  next_late : late_op_t;
  next_owner : owner_t;
  next_index : slot_t;
  next_park : park_t;
  next_gap : gap_t;
  distance : 0..FILL_SPACING+1;
  allocated : boolean;
  released : boolean;
  released_entry : entry_t;
  east_good : boolean;
  reentry : boolean;
  reentry_slot : park_t;
  e : entry_t;
  found : boolean;
  in_flight : 0..3;
  fill_coming : boolean;
  old_issue_valid : boolean;
  old_issue_entry : entry_t;
begin
  old_issue_valid := issue_valid;
  if issue_valid then
    old_issue_entry := issue_entry;
  else
    undefine old_issue_entry;
  end;
  issue_valid := false;
  undefine issue_entry;
  old_l3 := l3;
  old_l4_valid := l4_valid;
  if l4_valid then
    old_l4_count := l4_count;
  else
    undefine old_l4_count;
  end;
  if isundefined(wake_count) then
    undefine old_count;
  else
    old_count := wake_count;
  end;
  allocated := false;
  released := false;
  undefine released_entry;

  -- stray check of the fill in the east register
  east_good := false;
  if east.valid then
    if east.checked then
      east_good := true;
    elsif entries[east.entry].requested then
      east_good := true;
    end;
  end;

  -- schedule: owner of the slot two cycles ahead, from the state of this cycle
  distance := fill_gap + 1;
  undefine next_index;
  undefine next_park;
  reentry := false;
  undefine reentry_slot;
  undefine scheduled_count;
  if distance > FILL_SPACING then
    next_gap := FILL_SPACING;
  else
    next_gap := distance;
  end;
  if east_good & !east.scheduled & distance >= FILL_SPACING then
    next_owner := SLOT_FILL;
    next_gap := 0;
    scheduled_count := entries[east.entry].count;
  elsif distance >= 2 & distance - 2 < fill_wakes then
    next_owner := SLOT_WAKE;
    next_index := distance - 2;
  else
    found := false;
    for p : park_t do
      if !found & park[p].valid & park[p].flag & !park[p].moving then
        found := true;
        reentry_slot := p;
      end;
    end;
    if found then
      next_owner := SLOT_REENTRY;
      next_park := reentry_slot;
      reentry := true;
    else
      in_flight := is_demand(l0) + is_demand(l1) + is_demand(l2);
      if PARK_COUNTING then
        if owner = SLOT_DEMAND then
          if parked() + in_flight + 2 <= PARK then
            next_owner := SLOT_DEMAND;
          else
            next_owner := SLOT_EMPTY;
          end;
        else
          if parked() + in_flight + 1 <= PARK then
            next_owner := SLOT_DEMAND;
          else
            next_owner := SLOT_EMPTY;
          end;
        end;
      else
        if parked() < PARK then
          next_owner := SLOT_DEMAND;
        else
          next_owner := SLOT_EMPTY;
        end;
      end;
    end;
  end;

  fill_coming := next_owner = SLOT_FILL | owner = SLOT_FILL | l0.kind = OP_FILL | l1.kind = OP_FILL;

  -- L4: the waiter word is captured for the wake-ups
  if old_l4_valid then
    wake_count := old_l4_count;
  end;
  l4_valid := false;
  undefine l4_count;

  -- L3: waiter writes, the fill's waiter read, and the response that L4 and L5 carry to the port
  if old_l3.kind = LATE_RESPONSE then
    assert lookups[old_l3.line] > 0 "response to a lookup that is not outstanding";
    assert old_l3.erred | old_l3.data = old_l3.line "response carries another line";
    lookups[old_l3.line] := lookups[old_l3.line] - 1;
  elsif old_l3.kind = LATE_WRITE then
    waiters[old_l3.entry][old_l3.index] := true;
  elsif old_l3.kind = LATE_FILL_READ then
    for s : slot_t do
      if s < old_l3.count then
        assert waiters[old_l3.entry][s] "fill read the waiter list before a merge wrote it";
      end;
    end;
    l4_valid := true;
    l4_count := old_l3.count;
    clear_word(waiters[old_l3.entry]);
  elsif old_l3.kind = LATE_WAKE then
    if old_l3.index < old_count then
      assert lookups[old_l3.line] > 0 "wake-up for a lookup that is not outstanding";
      assert old_l3.erred | old_l3.data = old_l3.line "wake-up carries another line";
      lookups[old_l3.line] := lookups[old_l3.line] - 1;
    end;
    if old_l3.index = WAITERS - 1 then
      undefine wake_count;
    end;
  end;

  -- L2: data read, miss-status compare, merge, allocate, park, release
  clear_late(next_late);
  if l2.kind = OP_DEMAND | l2.kind = OP_REENTRY then
    if l2.hit then
      next_late.kind := LATE_RESPONSE;
      next_late.line := l2.line;
      next_late.data := data[l2.way];
      next_late.erred := false;
      if l2.kind = OP_REENTRY then
        free_park(l2.park);
      end;
    elsif pending(l2.line) then
      e := pending_entry(l2.line);
      if entries[e].count < WAITERS then
        next_late.kind := LATE_WRITE;
        next_late.entry := e;
        next_late.index := entries[e].count;
        entries[e].count := entries[e].count + 1;
        if l2.kind = OP_REENTRY then
          free_park(l2.park);
        end;
      else
        park_miss(l2, fill_coming);
      end;
    elsif select_valid then
      assert !entries[select].valid "allocation overwrites a pending entry";
      assert !installed(l2.line) "allocation for a line that is installed";
      entries[select].valid := true;
      entries[select].line := l2.line;
      entries[select].count := 1;
      entries[select].requested := false;
      entries[select].host := true;
      issue_valid := true;
      issue_entry := select;
      allocated := true;
      next_late.kind := LATE_WRITE;
      next_late.entry := select;
      next_late.index := 0;
      if l2.kind = OP_REENTRY then
        free_park(l2.park);
      end;
    else
      park_miss(l2, fill_coming);
    end;
  elsif l2.kind = OP_FILL then
    if !l2.erred then
      data[l2.way] := l2.line;
    end;
    assert entries[l2.entry].count <= l2.wakes "waiters beyond the reserved wake-up slots";
    next_late.kind := LATE_FILL_READ;
    next_late.entry := l2.entry;
    next_late.count := entries[l2.entry].count;
    wake_erred := l2.erred;
    wake_line := l2.line;
    if l2.erred then
      undefine wake_way;
    else
      wake_way := l2.way;
    end;
    undefine entries[l2.entry];
    entries[l2.entry].valid := false;
    entries[l2.entry].requested := false;
    entries[l2.entry].host := false;
    released := true;
    released_entry := l2.entry;
  elsif l2.kind = OP_WAKE then
    next_late.kind := LATE_WAKE;
    next_late.index := l2.index;
    next_late.erred := wake_erred;
    next_late.line := wake_line;
    if !wake_erred then
      next_late.data := data[wake_way];
    end;
    if l2.index = WAITERS - 1 then
      undefine wake_way;
      undefine wake_erred;
      undefine wake_line;
    end;
  end;

  if l2.probe & !l2.probe_hit & !pending(l2.probe_line) & probe_may_allocate() then
    assert !entries[select].valid "allocation overwrites a pending entry";
    assert !installed(l2.probe_line) "allocation for a line that is installed";
    entries[select].valid := true;
    entries[select].line := l2.probe_line;
    entries[select].count := 0;
    entries[select].requested := false;
    entries[select].host := true;
    issue_valid := true;
    issue_entry := select;
    allocated := true;
  end;
  l3 := next_late;

  -- next select, chosen a cycle ahead
  if SELECT_AHEAD then
    if allocated then
      found := false;
      for f : entry_t do
        if !found & f != select & (!entries[f].valid | (released & f = released_entry)) then
          found := true;
          select := f;
        end;
      end;
      select_valid := found;
    elsif !(select_valid & (!entries[select].valid | (released & select = released_entry))) then
      found := false;
      for f : entry_t do
        if !found & (!entries[f].valid | (released & f = released_entry)) then
          found := true;
          select := f;
        end;
      end;
      select_valid := found;
    end;
  else
    -- the plan's first schedule: the lowest free entry as this cycle began
    found := false;
    for f : entry_t do
      if !found & (!entries[f].valid | (allocated & f = select)) & !(released & f = released_entry) then
        found := true;
        select := f;
      end;
    end;
    select_valid := found;
  end;

  -- L1: carried
  l2 := l1;

  -- L0: tag compare registered for L1, fill writes its tag
  next_op := l0;
  if l0.kind = OP_DEMAND | l0.kind = OP_REENTRY then
    next_op.hit := installed(l0.line);
    if next_op.hit then
      next_op.way := installed_way(l0.line);
    end;
  elsif l0.kind = OP_FILL & !l0.erred then
    for x : way_t do
      if x != victim then
        assert !(tags[x].valid & tags[x].line = l0.line) "line installed in two ways";
      end;
    end;
    tags[victim].valid := true;
    tags[victim].line := l0.line;
    next_op.way := victim;
  end;
  if l0.probe then
    next_op.probe_hit := installed(l0.probe_line);
  end;
  l1 := next_op;

  -- new L0 slot from the owner decided two cycles ago
  clear_op(next_op);
  if owner = SLOT_DEMAND & demand_in < LINES then
    next_op.kind := OP_DEMAND;
    next_op.line := demand_in;
    lookups[demand_in] := lookups[demand_in] + 1;
  elsif owner = SLOT_FILL then
    assert east.valid & east.scheduled "fill slot without a fill";
    next_op.kind := OP_FILL;
    next_op.entry := east.entry;
    next_op.line := entries[east.entry].line;
    next_op.erred := east.erred;
    next_op.wakes := fill_wakes;
    undefine east;
    east.valid := false;
  elsif owner = SLOT_WAKE then
    next_op.kind := OP_WAKE;
    next_op.index := owner_index;
  elsif owner = SLOT_REENTRY then
    next_op.kind := OP_REENTRY;
    next_op.park := owner_park;
    next_op.line := park[owner_park].line;
  end;
  if probe_in < LINES then
    next_op.probe := true;
    next_op.probe_line := probe_in;
  end;
  l0 := next_op;

  -- commit the schedule decision
  if next_owner = SLOT_FILL then
    east.scheduled := true;
    for p : park_t do
      if park[p].valid then
        park[p].flag := true;
      end;
    end;
    if FIXED_WAKE then
      fill_wakes := WAITERS;
    else
      -- the plan's first schedule: as many wake-ups as the count reads now
      fill_wakes := scheduled_count;
    end;
  end;
  if reentry then
    park[reentry_slot].flag := false;
    park[reentry_slot].moving := true;
  end;
  owner := next_owner;
  if next_owner = SLOT_WAKE then
    owner_index := next_index;
  else
    undefine owner_index;
  end;
  if next_owner = SLOT_REENTRY then
    owner_park := next_park;
  else
    undefine owner_park;
  end;
  fill_gap := next_gap;

  if old_issue_valid then
    entries[old_issue_entry].requested := true;
  end;

  -- east register: stray fills dropped, a passing fill's entry stops being requested
  if east.valid & !east.checked then
    if east_good then
      east.checked := true;
      entries[east.entry].requested := false;
    else
      undefine east;
      east.valid := false;
    end;
  end;
  if fill_in > 0 then
    if fill_in <= 2*ENTRIES then
      entries[(fill_in - 1) % ENTRIES].host := false;
    end;
    east.valid := true;
    east.checked := false;
    east.scheduled := false;
    east.entry := (fill_in - 1) % ENTRIES;
    east.erred := fill_in > ENTRIES & fill_in <= 2*ENTRIES;
  end;
end;
end;


invariant "one way per line"
  forall x : way_t do forall y : way_t do
    (x != y & tags[x].valid & tags[y].valid) -> tags[x].line != tags[y].line
  end end;

invariant "one entry per line"
  forall x : entry_t do forall y : entry_t do
    (x != y & entries[x].valid & entries[y].valid) -> entries[x].line != entries[y].line
  end end;

liveness "every lookup can be answered"
  forall x : line_t do lookups[x] = 0 end;

-- situations that the checks above must have seen; a size that cannot reach one names it
cover "merge in the cycle before the fill releases its entry"
  l2.kind = OP_FILL & l3.kind = LATE_WRITE & l3.entry = l2.entry & l3.index > 0;

cover "merge while the fill is in L0"
  l0.kind = OP_FILL & (l2.kind = OP_DEMAND | l2.kind = OP_REENTRY) & !l2.hit & pending(l2.line) &
  pending_entry(l2.line) = l0.entry & entries[l0.entry].count < WAITERS;

cover "hit right behind the fill of its line"
  l1.kind = OP_DEMAND & l1.hit & l2.kind = OP_FILL & !l2.erred & l1.line = l2.line;

cover "hit ahead of a fill that takes its way"
  l2.kind = OP_DEMAND & l2.hit & l1.kind = OP_FILL & !l1.erred & l1.way = l2.way & l1.line != l2.line;

cover "probe takes the entry released in the cycle before"
  l3.kind = LATE_FILL_READ & l2.probe & !l2.probe_hit & !pending(l2.probe_line) & probe_may_allocate() &
  select = l3.entry;

cover "allocations in back-to-back cycles (two or more entries)"
  ENTRIES < 2 |
  (l3.kind = LATE_WRITE & l3.index = 0 & select_valid &
   ((l2.kind = OP_DEMAND & !l2.hit & !pending(l2.line)) | (l2.probe & !l2.probe_hit & !pending(l2.probe_line))));

cover "park on a full waiter list"
  (l2.kind = OP_DEMAND | l2.kind = OP_REENTRY) & !l2.hit & pending(l2.line) &
  entries[pending_entry(l2.line)].count = WAITERS;

cover "park with no free entry (more lines than entries)"
  ENTRIES >= LINES | (l2.kind = OP_DEMAND & !l2.hit & !pending(l2.line) & !select_valid);

cover "three misses parked (more lines than entries)"
  ENTRIES >= LINES | parked() = 3;

cover "re-entry hits"
  l2.kind = OP_REENTRY & l2.hit;

cover "re-entry merges or allocates"
  l2.kind = OP_REENTRY & !l2.hit &
  ((pending(l2.line) & entries[pending_entry(l2.line)].count < WAITERS) | (!pending(l2.line) & select_valid));

cover "waiter answered after an erred fill"
  l3.kind = LATE_WAKE & l3.erred & l3.index < wake_count;

cover "stray fill dropped"
  east.valid & !east.checked & !entries[east.entry].requested;
