-- Lowland-TPF miss handling at message level: lookup, probe, miss, merge, fetch, fill, wake-up, release, flush

const
  LINES : 3;
  ENTRIES : 2;
  WAITERS : 2;
  TAGS : 3;
  PARK : 3;
  DEPTH : 3;
  RESERVE : 1;

  -- true as specified; false is the plan's first flush, which stops every allocation
  FLUSH_LETS_ACCEPTED_ALLOCATE : true;

type
  line_t : scalarset(LINES);
  entry_t : scalarset(ENTRIES);
  park_t : scalarset(PARK);
  count_t : 0..WAITERS;
  outstanding_t : 0..TAGS;
  depth_t : 0..DEPTH;
  position_t : 0..DEPTH-1;

  -- messages from the tag stage to the miss-status table, in pipeline order
  message_kind_t : enum { MSG_HIT, MSG_MISS, MSG_PROBE, MSG_FILL };

  message_t : record
    kind : message_kind_t;
    line : line_t;
    reentry : boolean;
    park : park_t;
    entry : entry_t;
    erred : boolean;
  end;

  entry_state_t : enum { ENTRY_FREE, ENTRY_ALLOCATED, ENTRY_FETCHED };

  entry_rec_t : record
    state : entry_state_t;
    line : line_t;
    count : count_t;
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
    entry : entry_t;
    line : line_t;
    erred : boolean;
  end;

var
  pipe : array [position_t] of message_t;
  pipe_count : depth_t;
  installed : array [line_t] of boolean;
  entries : array [entry_t] of entry_rec_t;
  requested : array [entry_t] of boolean;
  fetch_sent : array [entry_t] of boolean;
  host : array [entry_t] of boolean;
  host_line : array [entry_t] of line_t;
  east : east_rec_t;
  park : array [park_t] of park_rec_t;
  lookups : array [line_t] of outstanding_t;
  flushing : boolean;


function outstanding() : 0..LINES*TAGS;
var n : 0..LINES*TAGS;
begin
  n := 0;
  for x : line_t do
    n := n + lookups[x];
  end;
  return n;
end;

function pending(line : line_t) : boolean;
begin
  return exists e : entry_t do entries[e].state != ENTRY_FREE & entries[e].line = line end;
end;

function pending_entry(line : line_t) : entry_t;
begin
  for e : entry_t do
    if entries[e].state != ENTRY_FREE & entries[e].line = line then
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
    if entries[e].state = ENTRY_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free() : entry_t;
begin
  for e : entry_t do
    if entries[e].state = ENTRY_FREE then
      return e;
    end;
  end;
  error "no free entry";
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

function accepting() : boolean;
begin
  return !flushing;
end;

procedure push(message : message_t);
begin
  assert pipe_count < DEPTH "pipeline overrun";
  pipe[pipe_count] := message;
  pipe_count := pipe_count + 1;
end;

procedure pop();
begin
  for i : position_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure answer(line : line_t; count : count_t);
begin
  assert lookups[line] >= count "wake-up for a lookup that is not outstanding";
  lookups[line] := lookups[line] - count;
end;

procedure allocate(line : line_t; count : count_t);
var e : entry_t;
begin
  assert !installed[line] "line allocated while installed";
  assert !pending(line) "line allocated twice";
  e := first_free();
  entries[e].state := ENTRY_ALLOCATED;
  entries[e].line := line;
  entries[e].count := count;
  fetch_sent[e] := false;
end;

-- A miss that parks while a fill is behind it in the pipeline may re-enter behind that fill.
function fill_coming() : boolean;
begin
  return exists i : position_t do i < pipe_count & pipe[i].kind = MSG_FILL end;
end;

procedure park_miss(message : message_t);
var found : boolean;
begin
  if message.reentry then
    park[message.park].moving := false;
    park[message.park].flag := fill_coming();
  else
    found := false;
    for p : park_t do
      if !found & !park[p].valid then
        found := true;
        park[p].valid := true;
        park[p].line := message.line;
        park[p].flag := fill_coming();
        park[p].moving := false;
      end;
    end;
    assert found "park buffer overflow";
  end;
end;

procedure unpark(message : message_t);
begin
  if message.reentry then
    undefine park[message.park];
    park[message.park].valid := false;
  end;
end;


startstate
begin
  for i : position_t do
    undefine pipe[i];
  end;
  pipe_count := 0;
  for x : line_t do
    installed[x] := false;
    lookups[x] := 0;
  end;
  for e : entry_t do
    undefine entries[e];
    entries[e].state := ENTRY_FREE;
    requested[e] := false;
    fetch_sent[e] := false;
    host[e] := false;
    undefine host_line[e];
  end;
  undefine east;
  east.valid := false;
  for p : park_t do
    undefine park[p];
    park[p].valid := false;
  end;
  flushing := false;
end;


-- lookup from the ATU: the tag stage decides hit or miss in pipeline order
ruleset x : line_t do
rule "lookup"
  accepting() & outstanding() < TAGS & pipe_count < DEPTH
==>
var message : message_t;
begin
  undefine message;
  message.line := x;
  message.reentry := false;
  if installed[x] then
    message.kind := MSG_HIT;
  else
    message.kind := MSG_MISS;
  end;
  lookups[x] := lookups[x] + 1;
  push(message);
end;
end;

-- probe from the candidate queue
ruleset x : line_t do
rule "probe"
  accepting() & pipe_count < DEPTH & !installed[x]
==>
var message : message_t;
begin
  undefine message;
  message.kind := MSG_PROBE;
  message.line := x;
  message.reentry := false;
  push(message);
end;
end;

-- parked miss re-enters behind a fill
ruleset p : park_t do
rule "re-entry"
  park[p].valid & park[p].flag & !park[p].moving & pipe_count < DEPTH
==>
var message : message_t;
begin
  undefine message;
  message.line := park[p].line;
  if installed[park[p].line] then
    message.kind := MSG_HIT;
  else
    message.kind := MSG_MISS;
  end;
  message.reentry := true;
  message.park := p;
  park[p].flag := false;
  park[p].moving := true;
  push(message);
end;
end;

-- fill from the east register enters the pipeline and installs its line at the tag stage
procedure fill_enters(evict : boolean; victim : line_t);
var message : message_t;
begin
  assert entries[east.entry].state = ENTRY_FETCHED "fill for an entry that is not fetched";
  assert entries[east.entry].line = east.line "fill carries another line";
  if !east.erred then
    assert !installed[east.line] "line installed twice";
    installed[east.line] := true;
    if evict then
      installed[victim] := false;
    end;
  end;
  for p : park_t do
    if park[p].valid then
      park[p].flag := true;
    end;
  end;
  undefine message;
  message.kind := MSG_FILL;
  message.entry := east.entry;
  message.line := east.line;
  message.erred := east.erred;
  message.reentry := false;
  push(message);
  undefine east;
  east.valid := false;
end;

rule "fill enters"
  east.valid & east.checked & pipe_count < DEPTH
==>
var victim : line_t;
begin
  undefine victim;
  fill_enters(false, victim);
end;

-- the fill may take the way of another installed line
ruleset victim : line_t do
rule "fill enters and evicts"
  east.valid & east.checked & pipe_count < DEPTH & !east.erred & installed[victim] & victim != east.line
==>
begin
  fill_enters(true, victim);
end;
end;

-- miss-status table takes the oldest message
rule "table"
  pipe_count > 0
==>
var
  message : message_t;
  e : entry_t;
begin
  message := pipe[0];
  pop();

  switch message.kind
  case MSG_HIT:
    answer(message.line, 1);
    unpark(message);

  case MSG_MISS:
    if pending(message.line) then
      e := pending_entry(message.line);
      if entries[e].count < WAITERS then
        entries[e].count := entries[e].count + 1;
        unpark(message);
      else
        park_miss(message);
      end;
    elsif free_entries() > 0 & (FLUSH_LETS_ACCEPTED_ALLOCATE | !flushing) then
      allocate(message.line, 1);
      unpark(message);
    else
      park_miss(message);
    end;

  case MSG_PROBE:
    if !pending(message.line) & !installed[message.line] & !flushing &
       free_entries() > 0 & (parked() = 0 | free_entries() > RESERVE) then
      allocate(message.line, 0);
    end;

  case MSG_FILL:
    e := message.entry;
    assert entries[e].state = ENTRY_FETCHED "fill reached the table for an entry that is not pending";
    answer(message.line, entries[e].count);
    undefine entries[e];
    entries[e].state := ENTRY_FREE;
  end;
end;

-- fetch request taken by the host read engine. The requested bit is set an edge after the fetch, so
-- a fill of that id already in the east register is judged without it.
ruleset e : entry_t do
rule "fetch"
  entries[e].state = ENTRY_ALLOCATED & !fetch_sent[e] & !(east.valid & !east.checked & east.entry = e)
==>
begin
  assert !host[e] "second fetch for one entry";
  assert !requested[e] "fetch for an entry that awaits its fill";
  fetch_sent[e] := true;
  entries[e].state := ENTRY_FETCHED;
  requested[e] := true;
  host[e] := true;
  host_line[e] := entries[e].line;
end;
end;

-- host read engine returns the line, or an error
ruleset e : entry_t; erred : boolean do
rule "fill"
  host[e] & !east.valid
==>
begin
  host[e] := false;
  east.valid := true;
  east.checked := false;
  east.entry := e;
  east.line := host_line[e];
  east.erred := erred;
  undefine host_line[e];
end;
end;

-- a fill that answers no outstanding fetch: a duplicate, or a wrong id
ruleset e : entry_t do
rule "stray fill"
  !requested[e] & !east.valid
==>
begin
  east.valid := true;
  east.checked := false;
  east.entry := e;
  undefine east.line;
  east.erred := false;
end;
end;

-- east register: a fill is taken only for an entry whose fetch is outstanding
rule "east check"
  east.valid & !east.checked
==>
begin
  if requested[east.entry] then
    requested[east.entry] := false;
    east.checked := true;
  else
    undefine east;
    east.valid := false;
  end;
end;

-- flush written through the control port
rule "flush"
  !flushing
==>
begin
  flushing := true;
end;

-- walk once the table, the park buffer and the pipeline are empty
rule "walk"
  flushing & pipe_count = 0 & parked() = 0 & !east.valid &
  (forall e : entry_t do entries[e].state = ENTRY_FREE end)
==>
begin
  for x : line_t do
    installed[x] := false;
  end;
  flushing := false;
end;


invariant "one entry per line"
  forall a : entry_t do forall b : entry_t do
    (a != b & entries[a].state != ENTRY_FREE & entries[b].state != ENTRY_FREE) ->
      entries[a].line != entries[b].line
  end end;

liveness "every lookup can be answered"
  outstanding() = 0;

liveness "every flush can end"
  !flushing;

-- situations that the checks above must have seen
cover "waiter list full"
  exists e : entry_t do entries[e].state != ENTRY_FREE & entries[e].count = WAITERS end;

cover "parked miss re-entering"
  exists i : position_t do i < pipe_count & pipe[i].reentry end;

cover "flush with misses parked"
  flushing & parked() > 0;

cover "flush with the table full"
  flushing & free_entries() = 0;

cover "stray fill in the east register"
  east.valid & !east.checked & !requested[east.entry];

cover "erred fill with waiters"
  pipe_count > 0 & pipe[0].kind = MSG_FILL & pipe[0].erred & entries[pipe[0].entry].count > 0;
