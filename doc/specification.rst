Lowland-TPF specification
=========================

Lowland-TPF is the translation prefetch cache of the 400G RDMA SmartNIC. It sits between the
send-queue engine, which announces the gather-list entries that are coming, and the address
translation unit (ATU), which looks translations up one per cycle. The block keeps 1,024 lines of
four 64-bit translation entries in a 4-way, 256-set store, fetches lines from the host read engine
ahead of demand, and merges demand misses into fetches that are already in flight. It is one flat
level, ``lowland_tpf``, on ASAP7 with the approved cell list, at 850 MHz.

A demand lookup carries a memory key, a page index and a tag. A line holds four consecutive
pages, so the line index is ``page[31:2]`` and the word in the line is ``page[1:0]``. A hit is
answered six cycles after the lookup is sampled. A miss takes a miss-status entry, which sends one
fetch request for the line, and the fill that comes back installs the line and answers every lookup
that waited on it. Hints from the send-queue engine drive two per-queue detectors (sequential and
stride) and a candidate queue, whose entries probe the store and allocate entries of their own.
Control and counters sit behind an AXI4-Lite slave in a second, related clock.

Ports and registers are listed, with what is visible at them, in the interface document. In
short:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Interface
     - Edge
     - Budget
     - Signals
   * - Demand lookup request
     - west
     - 470 ps
     - ``lookup_req_`` ``valid``, ``ready``, ``key[31:0]``, ``page[31:0]``, ``tag[7:0]``
   * - Demand lookup response
     - west
     - 470 ps
     - ``lookup_rsp_`` ``valid``, ``tag[7:0]``, ``entry[63:0]``, ``error``, no ready
   * - Hint
     - north, west half
     - 590 ps
     - ``hint_`` ``valid``, ``ready``, ``queue[5:0]``, ``key[31:0]``, ``addr[63:0]``,
       ``length[31:0]``
   * - Fetch request
     - east, upper half
     - 650 ps
     - ``fetch_`` ``valid``, ``ready``, ``id[5:0]``, ``key[31:0]``, ``line[29:0]``
   * - Line fill
     - east, lower half
     - 650 ps
     - ``fill_`` ``valid``, ``ready``, ``id[5:0]``, ``data[255:0]``, ``error``
   * - Control and counters
     - north, east half
     - 1,180 ps
     - ``s_axi_`` AXI4-Lite, 32-bit data, 12-bit address, in ``axi_clk``
   * - Clocks, resets, test
     - north
     - 
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``

The budgets are the external delays at the ports, in and out, in the ``clk`` period of 1,176 ps
(``axi_clk`` period 2,352 ps for the AXI port). Every ``ready`` and ``valid`` that the block drives
depends on flops only (a flop, or a flop gated by the synchronized reset), and every input link is
registered at the edge.

The parameters sit in ``tpf_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Parameter
     - Value
     - Meaning
   * - ``MISS_ENTRIES``
     - 32
     - Miss-status entries. Legal 24 to 32, and elaboration fails on any other value because the
       waiter macro has 32 words.
   * - ``WAYS``, ``SETS``
     - 4, 256
     - Store organization.
   * - ``PARK_DEPTH``
     - 8
     - Park buffer slots.
   * - ``CANDIDATES``
     - 16
     - Candidate queue entries.
   * - ``QUEUES``
     - 64
     - Send queues with detector state.
   * - ``SCAN_CHAINS``
     - 8
     - Seven chains on ``clk``, one on ``axi_clk``.


Pipeline
--------

Every operation goes through one pipeline of six stages, L0 to L5, one operation per cycle. Tags,
data and miss-status state are therefore always read and written in the order in which operations
enter L0, and the pipeline never stalls. The operations are demand lookups, parked misses that
re-enter, prefetch probes, fills, the wake-up slots that follow a fill, and the walk that clears
the tags.

In the table, the operation owns slot *t*, which is the cycle *t* in which it is in L0. A demand
lookup sampled at edge *t* is in the port register during cycle *t*, so its slot is *t*.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 26 18

   * - Stage
     - Cycle
     - Demand, re-entry, probe
     - Fill
     - Wake-up
   * - L0
     - *t*
     - The port register (demand) or the source register (re-entry, probe) drives the select mux
       and the set hash. All four tag macros are read.
     - Victim way chosen from the pseudo-LRU bits of the entry's set. Victim tag written
       (valid = 1) and pseudo-LRU updated, unless ``fill_error``.
     - Slot reserved. Tags unused, so a probe may ride along.
   * - L1
     - *t* + 1
     - Four tags compared. Hit and way registered. Pseudo-LRU updated on a demand or re-entry
       hit.
     - Carried.
     - Carried.
   * - L2
     - *t* + 2
     - Hit: data macro of the hit way read. Miss: miss-status compare, then merge or allocate, in
       one cycle. Park if no entry may be taken or the waiter list is full. Probe: dropped on a
       match, else allocates or is dropped.
     - Victim data macro written, unless ``fill_error``. Waiter count read. Entry released (valid
       clears at the next edge).
     - Data macro of the fill's way read.
   * - L3
     - *t* + 3
     - Data out, 256 to 64 word select in the pair channel, registered. A merge or demand
       allocation writes its waiter slot (masked write).
     - Waiter macro read.
     - Word select with the waiter word that the fill captured.
   * - L4
     - *t* + 4
     - Way select, carried to the west edge.
     - Waiter word captured in flops.
     - Way select.
   * - L5
     - *t* + 5
     - ``lookup_rsp_`` registers drive the port.
     - 
     - Response with the waiter's tag, or with ``error`` if the fill erred.

A hit is sampled at edge *t*, drives ``lookup_rsp_valid`` in cycle *t* + 5 and is sampled by the
ATU at edge *t* + 6, so every hit takes exactly six cycles between sampling edges. The macro
outputs land in the cycle after their access, so the tag read of L0 is compared in L1 and the data
read of L2 is selected in L3. Each stage that follows a macro ends in a register.

Three ordering rules make the pipeline correct, and the pipeline model (see *Protocol models*)
checks each of them.

1. An operation behind a fill reads the new tag. The fill writes its tag at the edge that ends its
   L0, and the operation behind it reads the tags one edge later, so it hits.
2. An operation ahead of a fill reaches the miss-status compare before the fill releases the
   entry, and merges. Its L2 is at least one cycle before the fill's L2, and the entry's valid bit
   clears only at the edge that ends the fill's L2.
3. Every merge writes its waiter slot before the fill reads the waiter list. The latest merge ahead
   of a fill in slot *f* is in L2 in cycle *f* + 1 and writes in cycle *f* + 2, which lands at edge
   *f* + 3. The fill's waiter read is in cycle *f* + 3 and samples at edge *f* + 4. The waiter
   count is kept in flops and read at the fill's L2 in cycle *f* + 2, after the last merge has
   counted itself at edge *f* + 2.

A fill never writes a line that an operation ahead of it still reads. An operation ahead of the fill
that hit the victim way read that way's data in its own L2, which is at least one cycle before the
fill's data write in its L2.


L0 schedule
-----------

``lookup_req_ready`` is a register, so ready high during cycle *n* - 1 commits slot *n* to a demand
lookup if one arrives at edge *n*. The scheduler therefore decides in cycle *n* - 2 whether slot *n*
is open to demand, and the owner of every slot is fixed two cycles ahead. This leaves the port a
full cycle from the ``ready`` register to the ATU and back, because an input arriving 470 ps into
the cycle cannot turn ``ready`` around in the same cycle.

Slots are reserved in this order of priority:

1. the walk (after a reset, or at the end of a flush),
2. a fill,
3. the four wake-up slots of a fill,
4. a parked miss that re-enters,
5. a demand lookup,
6. a probe.

A fill in the east-edge register takes the earliest slot that is not yet committed, which is
normally two cycles after it is sampled (slot *a* + 2 for a fill sampled at edge *a*). The slots
*f* + 2 to *f* + 5 after a fill in slot *f* are its four wake-up slots. There are always four,
because a waiter list holds at most four lookups and misses ahead of the fill may still merge after
the schedule is decided. Wake-up slots without a waiter become bubbles. Slot *f* + 1 is open to
anything except another fill. Fills are at least six slots apart, so the wake-up slots of two
fills never overlap and one waiter register serves them.

A slot that is open to demand but gets no lookup (``lookup_req_valid`` low at edge *n*) may go to a
probe, and so may each wake-up slot, because a wake-up uses neither the tags nor the miss-status
compare. A probe may also take a slot that only the park rule closed to demand. A probe never rides
a fill, walk or re-entry slot. The candidate queue head sits in a register, so the choice between
demand and probe in L0 is a mux on the registered demand valid.

An entry that a fill releases at L2 is free for an operation at L2 in the next cycle. A probe in
slot *f* + 1 therefore takes the entry that the fill in slot *f* has just released. The entry
turnaround is then, for a fill sampled at edge 0:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge or cycle
     - Step
   * - edge 0
     - fill sampled into the east-edge register
   * - cycle 2
     - fill in L0 (slot *f* = 2)
   * - cycle 3
     - probe in L0 (slot *f* + 1)
   * - cycle 4
     - fill in L2, entry released (valid clears at edge 5)
   * - cycle 5
     - probe in L2, allocates the released entry
   * - cycle 6
     - fetch register loaded at edge 6, ``fetch_valid`` high
   * - edge 7
     - fetch sampled by the host read engine (with ``fetch_ready`` high)

The turnaround beyond the host read is therefore seven cycles. The probe still needs the entry
credit (see *Candidate queue and probes*), in which the fill in L1 or L2 counts as a free entry and
every demand lookup in L1 as one taken. When a demand lookup owns slot *f* + 1, the probe is held
back in *f* + 2 and enters in *f* + 3 if that lookup hits, or in *f* + 4 if it merges, so the
turnaround is nine or ten cycles. A lookup that misses and allocates takes the released entry
itself, seven cycles after the fill. A probe rides the first wake-up slot only when another entry is
free as well, and then samples its fetch at edge 8. The turnaround is longer still when the probe at
the head is dropped at L2, because its line is installed or pending, or is held back by the reserve
while a demand miss is parked.

The miss-status entry that an allocation will take is chosen a cycle ahead, as a registered
select: the next select is the next free entry other than the current one when the current cycle
allocates, and otherwise the current one if it is still free. Two misses in back-to-back cycles
therefore never take the same entry. The compare fields (key and line) can be written into the
selected free entry in every cycle, and only its valid bit depends on the late allocate decision,
which keeps that decision off the wide write enables.


Park buffer
-----------

A demand miss that finds no entry it may take, or whose line's waiter list already holds four
lookups, parks at L2 in one of ``PARK_DEPTH`` = 8 slots. A slot holds the key, the line, the word
and the tag. The miss keeps its slot while it re-enters, until it hits, merges or allocates at L2.
Otherwise it parks again in the same slot.

A parked miss re-enters only behind a fill, which will have released its entry (or installed the
miss's line) by the time the re-entry reaches L2. Each slot has a flag. When the scheduler gives a
slot to a fill (in cycle *f* - 2 for slot *f*), it sets the flag of every occupied slot. A miss that
parks or parks again while a scheduled fill has not yet reached its L2 gets the flag at once, and
any other miss that parks gets it clear. The scheduler gives re-entry slots to flagged misses,
oldest first, and clears the flag when it commits the slot. The first re-entry can take slot
*f* + 1, which reaches L2 in cycle *f* + 3, one cycle after the fill's release, so it sees the freed
entry and the new tag. Nothing circulates: each fill lets every parked miss in once. A re-entry
that hits is answered in six cycles from its L0.

``lookup_req_ready`` for cycle *n* + 1 is decided in cycle *n* and is high only if::

    parked(n) + demands_in_L0_to_L2(n) + arriving(n+1) + 1 <= PARK_DEPTH

Here ``parked`` counts the used park slots, ``demands_in_L0_to_L2`` the new demand lookups in those
stages, and ``arriving`` is 1 whenever ``lookup_req_ready`` is high in cycle *n*, for the lookup that
may be sampled at edge *n* + 1. The final 1 is the lookup that the decided ready may admit. Re-entries already hold their slot and are not counted again. Every accepted lookup therefore
has a park slot waiting should it miss without an entry, and the park buffer can never overflow.
With three lookups in the pipeline and one arriving, the rule keeps one lookup per cycle while
fewer than four misses are parked.

While any demand miss is parked, a probe allocates only if more than ``prefetch_reserve`` entries
are free, so a release goes to the parked misses. ``prefetch_reserve`` reads as at least 1.


Miss-status table
-----------------

The table has ``MISS_ENTRIES`` entries. Each entry keeps its compare fields in flops (valid, key
and line, 63 bits), a waiter count (0 to 4), a fetch-pending bit and a requested bit. The waiter
list itself is one 46-bit word per entry in the 32x46 waiter macro, addressed by the entry index.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - valid
     - The entry is allocated and its fill has not yet been released.
   * - key, line
     - The line that the entry fetches. Together with valid these are the 62 compared bits.
   * - waiter count
     - Lookups in the waiter list. A demand allocation sets it to 1, a probe allocation to 0, and
       each merge adds one.
   * - fetch pending
     - The fetch request could not be loaded into the fetch register at allocation and waits for
       the picker.
   * - requested
     - The fetch request has been sampled at the fetch port and the fill has not yet come. Only a
       fill for a requested entry is taken, and all others are stray.

Compare, merge and allocate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At L2 a miss (demand or re-entry that missed the tags in L1) or a probe compares its key and line
with every valid entry. The compare, the reduction of the hits, the choice between merge and
allocate, and the write enables all sit in one cycle, so misses in back-to-back cycles to one line
see each other: the second finds the entry that the first allocated at the edge between them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Compare result
     - Demand or re-entry
     - Probe
   * - match, waiter count below 4
     - merge: count + 1, waiter slot written at L3
     - dropped
   * - match, waiter count 4
     - park
     - dropped
   * - no match, an entry may be taken
     - allocate: count 1, waiter slot 0 written at L3
     - allocate: count 0
   * - no match, no entry may be taken
     - park
     - dropped

The compare may start at L1 against the table and be corrected at L2 for the entry allocated and
the entry released at the edge between, provided the result equals a compare made at L2. This takes
the 62-bit compare against every entry off the L2 decision path.

A demand miss or re-entry may take any free entry. A probe may take a free entry only while no flush
is pending (see *Walk and flush*), and while a demand miss is parked only if more than
``prefetch_reserve`` entries are free. A probe that hit in the tags at L1 is dropped at L2 without a
compare.

The entry that an allocation takes is named by a select register, chosen a cycle ahead from the
free entries (lowest index first). When the current cycle allocates, the next select is the
lowest free entry other than the current select. Otherwise the select stays while its entry is
free, and moves to the lowest free entry when it is not. The compare fields are written into the
selected entry in every cycle that has a miss at L2, and only the valid bit waits for the allocate
decision. An entry released at L2 counts as free in the next cycle, both for the select and for
the free count.

A merge or demand allocation writes its own waiter slot ({tag, word} in bits [10*s +: 10], with
*s* the old count) through the macro's write mask at L3. The waiter list is never read back and
rewritten, so merges in back-to-back cycles cannot lose each other. A probe allocation writes
nothing. Bits [45:40] of the word are spare: no write sets their mask bits, and no wake-up reads
them.

Fetch issue
~~~~~~~~~~~

An allocation at L2 loads ``fetch_valid``, ``fetch_id``, ``fetch_key`` and ``fetch_line`` at the
next edge when the fetch register is empty or is emptied at that edge. Otherwise it sets the entry's
fetch-pending bit, and a picker loads the lowest-numbered pending entry at the next edge when the
register is empty or is emptied at that edge. The allocation path has priority over the picker for
the register. The requested bit is set one edge after the edge where the fetch is sampled.

Release
~~~~~~~

A fill releases its entry at its L2. The valid bit clears at the edge that ends L2, so an
operation at L2 in the next cycle sees the entry free.


Fills and wake-ups
------------------

A fill is sampled into the east-edge register. In the cycle that follows, the stray check compares
all six bits of ``fill_id`` with ``MISS_ENTRIES`` and reads the requested bit of the entry. A stray
fill is dropped at the next edge, takes no slot and counts once. The requested bit is set one edge
after the edge that samples the fetch, so a fill sampled at the same edge as the fetch of its id is
stray, and a fill sampled one edge later is the first that counts. The message model showed that one
of the two must be chosen (see *Protocol models*). Any other fill reserves a slot as described under
*L0 schedule*, and its data moves into a staging register in each pair channel on its way to the
data macros. ``fill_ready`` is a register, gated by the synchronized core reset, and high in every
cycle in which the east-edge register is empty. It follows ``walk_busy`` one cycle late, so one fill
can be taken in the first cycle of a flush walk. Such a fill is always stray and is counted as one.
A fill sampled at edge *a* leaves the register at edge *a* + 1 at the earliest, so the next fill can
be sampled at edge *a* + 2, and one fill waits in the register and one sits in the staging registers
at most.

When the fill is given its slot, its entry's key, line and set are registered. In L0 the fill
chooses the victim way from the set's pseudo-LRU bits (see *Pseudo-LRU*) and writes the victim's tag
word {1, key, line, 0}. In L2 it writes the line into the victim's data macro, reads the entry's
waiter count and releases the entry. In L3 it reads the waiter word, which is captured in flops at
L4. An erred fill writes no tag and no data, evicts nothing and leaves the pseudo-LRU bits, but it
still reads the waiter list and releases the entry.

The fill's way, its error bit and its line are held in a wake-up register that the fill loads at
its L2. The next fill, six slots later at the earliest, loads it at its own L2 in cycle *f* + 8, after
the last wake-up has read the data macro at its L2 in cycle *f* + 7. The waiter word captured at the
fill's L4 is likewise used up by the last wake-up's L3 in cycle *f* + 8, before the next fill captures
its own in cycle *f* + 10.

The four wake-up slots *f* + 2 to *f* + 5 carry waiter slots 0 to 3. Wake-up slot *k* reads the
fill's way in the data macro at its L2, selects word ``word[1:0]`` of waiter *k* at L3 and drives
the response with waiter *k*'s tag at L5, if *k* is below the waiter count. Otherwise it is a bubble.
After an erred fill the wake-ups answer with ``lookup_rsp_error`` = 1 and entry 0. Each wake-up is
an ordinary slot for the response path, so hits and wake-ups never meet at the response port.

Pseudo-LRU
~~~~~~~~~~

Each set has three bits in flops: *b0* selects the pair of ways (0 for ways 0 and 1, 1 for ways 2
and 3), *b1* the way within ways 0 and 1, and *b2* within ways 2 and 3. The victim is way
{*b0*, *b0* ? *b2* : *b1*}. A demand or re-entry hit at L1, or a fill at L0 that installs its line,
in way *w* sets *b0* to the other pair and the bit of *w*'s pair to the other way in it. A probe
that hits leaves the bits. A fill's victim reflects every hit whose L1 is before the fill's L0. A
hit in L1 in the fill's L0 cycle updates the bits after the fill, so the fill may evict the line
just hit, which costs a later miss but is always correct. The walk clears the bits, so the first
fills after a reset go to way 0, then 2, then 1, then 3. The victim does not look for an invalid
way.


Prefetch
--------

Hint intake
~~~~~~~~~~~

A hint names the pages from ``first = addr >> page_shift`` to ``last = (addr + length - 1) >>
page_shift``, each taken as bits [``page_shift`` + 31 : ``page_shift``] of the 64-bit value, with the
sum in 64-bit arithmetic. The lines are ``first_line = first >> 2`` and ``last_line = last >> 2``,
30 bits each. For example, with ``page_shift`` = 12, ``addr`` = 0x12345678 and ``length`` = 0x3000,
the pages are 0x12345 to 0x12348 and the lines 0x48D1 to 0x48D2. A hint with ``length`` = 0 is
accepted and counted, produces no candidate and leaves the detectors unchanged.

The hint's own candidates are its lines from ``first_line`` upward, at most eight, that is
``min(8, last_line - first_line + 1)`` lines in 30-bit arithmetic. A sequential hint leaves out
those that its queue has already issued (see *Detectors*). Every candidate carries ``hint_key``.

Detectors
~~~~~~~~~

Each queue has a sequential state word and a stride state word, in two 64x64 macros indexed by the
queue. A hint passes three stages: H1 reads both macros, H2 computes the new states and the
candidates, and H3 writes both states back. A hint one or two cycles behind another to the same
queue takes the state from H2 or H3 through a bypass instead of the macro, since the macro returns
the old word on a read of the address being written. Hints are thus processed exactly as if one at
a time, in the order they were accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State word
     - Bits
   * - Sequential
     - [63] valid, [62:33] ``next_line``, [32:3] ``ahead_line``, [2:0] zero
   * - Stride
     - [63] valid, [62:33] ``last_line``, [32:17] ``stride`` (signed), [16:15] ``confidence``,
       [14:0] zero

The sequential detector: a hint is sequential when the state is valid and ``first_line`` equals
``next_line``. It then issues the lines after ``max(ahead_line, last_line)`` up to
``last_line + prefetch_distance``, sets ``ahead_line`` to the larger of the old ``ahead_line`` and
``last_line + prefetch_distance``, and sets ``next_line`` to ``last_line + 1``. Any other hint
restarts the state at this hint: valid, ``next_line = last_line + 1``, ``ahead_line = last_line``,
and no candidate. Lines are compared by their signed 30-bit distance from ``first_line``, which
is the order that ``max`` and "the larger of" follow, and every sum wraps at 30 bits, so a stream
runs on across the wrap at 2^30.

A sequential hint also leaves out its own lines up to ``ahead_line``, because the runs of the
earlier hints to its queue issued them already. Its own candidates then start at ``ahead_line + 1``,
and their number falls by ``ahead_line - first_line + 1`` (0 to 15, since a valid state never has
``ahead_line`` more than 15 lines past ``next_line - 1``), down to none. For example, with
``prefetch_distance`` = 4 and hints of four lines to a cleared queue, the hint for lines 0 to 3
restarts the state with ``ahead_line`` = 3 and issues its own four lines. The hint for lines 4 to 7
is sequential, issues its own four lines and then 8 to 11, and sets ``ahead_line`` to 11. The hint
for lines 8 to 11 leaves out all four of its own lines and issues 12 to 15 only.

The stride detector: ``delta = first_line - last_line`` in 30-bit two's complement. When the state
is valid, ``stride`` is not zero and the sign-extended ``stride`` equals ``delta``, ``confidence``
rises by one and saturates at 3. Otherwise ``confidence`` becomes 0, and ``stride`` takes
``delta[15:0]`` when the state is valid and ``delta`` fits in 16 signed bits, or 0 when it is not
(the first hint after a clear, or a jump too far to be a stride). In every case ``last_line``
becomes ``first_line`` and the state is valid. When the new ``confidence`` is 2 or more, the
detector issues ``first_line + stride``. Hints at lines 5, 10, 15 and 20 of a cleared queue thus
set the stride to 0, then 5, raise the confidence to 1 and then 2, and the fourth hint issues line
25.

With ``prefetch_enable`` = 0 hints are still accepted and counted and the detectors still update,
but no candidate is pushed.

Candidate queue and probes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A hint's candidates are pushed one per cycle into the 16-entry candidate queue in this order: its
own lines, the sequential detector's lines in ascending order, then the stride candidate. A
candidate that finds the queue full is dropped and counted (counter 11). The prefetch unit holds
at most three hints at once, from the sampling edge until the last candidate has been pushed or
dropped, and ``hint_ready`` is a register that is low for the next cycle once the hints held, the one
that may be sampled next and one more would exceed three (see the interface, section Hints). A stream
of hints with *c* candidates each is therefore taken at about one hint every *c* cycles. The queue does
not remove duplicate lines, because a probe for a line
that is installed or pending is dropped at L2.

The head of the queue sits in the probe register and enters L0 in a slot that the schedule leaves to
it. It enters only while the free entries, plus the fills in L1 and L2, less every demand, re-entry
and probe in L1 and those in L2 that missed the tags, exceed ``prefetch_reserve`` while a demand
miss is parked, or exceed 0 otherwise. Otherwise it waits at the head, so that candidates are not
lost while the table is full and one is ready to take the entry that the next fill frees. No probe
enters during a walk or a flush (see *Walk and flush*). A probe that enters can still be dropped at
L2, when a miss ahead of it has taken the entry or its line is found installed or pending. Counter 5
counts probe allocations and counter 6 probe drops.


Walk and flush
--------------

The walk clears the tags: in 256 consecutive cycles it writes the tag word 0 to all four ways of
one set per cycle, and clears that set's pseudo-LRU bits. During its first 64 cycles it also writes
0 into both detector state words of one queue per cycle. The walk owns every L0 slot while it
runs, and ``lookup_req_ready``, ``hint_ready`` and ``fill_ready`` are low. ``STATUS.walk_busy`` is
high from the core reset until the walk has ended, and during a flush's walk.

After a core reset the walk starts as soon as the reset synchronizer releases. The core clears
its own state as described under *Resets*, and the walk clears the tag and detector macros, which
have no reset.

A flush is requested from ``tpf_csr`` by a toggle. When the core sees the toggle differ from its
own copy it takes the request, raises ``flush_busy`` and then:

1. stops new lookups and hints (``lookup_req_ready`` and ``hint_ready`` low from the next decided
   slot). No probe enters L0 from the cycle in which the core takes the request, and none allocates
   from the next cycle. A probe already in L2 in that cycle still allocates, and its fetch and fill
   complete before the walk. Hints already accepted are still expanded and push into the candidate
   queue, where the candidates wait unused. A candidate that finds the queue full is dropped and
   counted (counter 11). The walk discards the queue and any hint not yet expanded.
2. lets every accepted lookup complete. Lookups in the pipeline and in the park buffer still
   merge, allocate and park, fetches are sent and fills are taken and answered.
3. waits until no entry is valid, and the park buffer, L0 to L2 and the fetch register are empty.
   Responses in L3 to L5 have read their data and still go out.
4. runs the walk.
5. copies the toggle, lowers ``flush_busy`` and reopens the ports.

A flush that stopped allocations for parked misses would never see the table empty, which is why
step 2 lets them allocate. The message model checks that a flush always ends.


Clocks and the crossing
-----------------------

``clk`` runs the whole core at 850 MHz (1,176 ps). ``axi_clk`` runs ``tpf_csr`` at 425 MHz
(2,352 ps). Both come from the same source, and the rising edges of ``axi_clk`` fall on every other
rising edge of ``clk``. Both trees are built to the same insertion delay, and the sign-off
configuration declares the clocks related, so every path between them is timed in one ``clk``
period with no synchronizer.

The ``tpf_csr`` registers drive the core directly (``prefetch_enable``, ``page_shift``,
``prefetch_distance``, ``prefetch_reserve``), and the read mux in ``tpf_csr`` takes the status
fields and counter values directly from ``clk`` flops. The flush request crosses as a toggle
register in ``axi_clk`` that the core compares with its last value in ``clk``, so one write gives
exactly one flush however many ``clk`` edges see it.

The integration notes limit the skew between ``clk`` and ``axi_clk`` at the block pins to 20 ps.
The constraints add it to the uncertainty of every path between the two clocks, in both
directions, on top of the 35 ps setup and 8 ps hold uncertainty.


Clock gating
------------

``tpf_clock_gate`` wraps the ICG cell ``ICGx2_ASAP7_75t_R`` (pins ``ENA``, ``SE``, ``CLK``,
``GCLK``). A root gate near the clock root serves each group of units:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Group
     - Enable (besides synchronized reset and walk)
   * - issue and tag store
     - a valid operation decided, in the pipeline or parked, a fill in the east register
   * - miss table
     - a valid entry, an operation in L1 to L3, the fetch register full
   * - data store and response
     - an operation in L1 to L5, a fill staged
   * - prefetch
     - a hint registered or in H1 to H3, a candidate queued or being pushed
   * - counters
     - an event pulse registered

Every enable is built from registered valids, ORed with the domain's synchronized reset and with
the walk, so a reset always reaches gated flops and the walk runs with every group open. ``SE`` is
``scan_en``. The port input registers and their valid flops, the reset synchronizers and the enable
logic stay on the ungated clock, so no transfer is ever taken into a gated register: a group opens
one cycle after its input register fills, before the group's first edge needs it. Synthesis adds
register-level gates below the root gates, and the flow ties their ``SE`` pins to ``scan_en`` too.
``tpf_csr`` in ``axi_clk`` is small and ungated.


Resets
------

Each reset is asynchronous at the block boundary and enters its domain through ``tpf_reset_sync``,
two plain flops whose output is an active-high synchronous reset. It asserts two edges after the
reset input falls and releases two edges after it rises. No flop has an asynchronous set or reset,
since the approved cell list has none.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` flop returns to its reset value: the pipeline, the miss-status entries, the
       park buffer, the fetch and fill registers, the pseudo-LRU bits, the candidate queue, the
       hint intake, the flush state and the counters. The ports close. When the synchronizer
       releases, the walk runs for 256 cycles, and then the ports reopen. ``tpf_csr`` keeps its
       register values, reads the counters as 0, clears the counter snapshots and the flush toggle,
       and ignores a flush written while the reset acts. A flush written during the walk after the
       reset is taken, and its walk follows that one.
   * - ``axi_rst_n`` alone
     - ``tpf_csr`` returns to its reset state and the core sees the register defaults
       (``prefetch_enable`` 1, ``page_shift`` 12, ``prefetch_distance`` 4, ``prefetch_reserve`` 2).
       The AXI port takes no transfer until the synchronizer releases. The core keeps running, and
       since the flush toggle is not cleared, an AXI reset starts no flush and a running flush
       completes.
   * - both
     - Both of the above. The order in which the two synchronizers release is free, and the walk
       runs with the default register values in either order.

Every reset must stay asserted for at least 8 ``clk`` cycles, which is 4 ``axi_clk`` cycles,
alone or together. Counted in the slower clock: the first synchronizer flop can miss the edge
right after the reset falls (one cycle), the two flops take two edges, and the synchronized reset
then opens the root clock gates through their latches in the low phase before the next edge, which
resets every flop of the domain (one cycle). That is four ``axi_clk`` cycles. The core reset uses the
same figure and so has four ``clk`` cycles of margin, and a testbench can drive both resets alike.


Modes and test
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 1,176 ps, ``axi_clk`` 2,352 ps
   * - ``scan_shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both 10 ns (100 MHz)

Scan is full: every flop becomes a scan flop (``SDFH``, which has only ``QN``, so chains invert).
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``axi_clk``, so no chain mixes the domains, and no
chain ends on the first flop of a synchronizer. In shift every clock gate is held open by ``SE`` =
``scan_en``. ``test_mode`` is a constant for the constraints and drives nothing inside the block.
The scan ports stand in the RTL with ``scan_out`` tied low until insertion.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 20 16 36

   * - Use
     - Count
     - Kit macro
     - Size (um)
     - Word
   * - Data, one per way
     - 4
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - the 256-bit line
   * - Tags, one per way
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - {valid, key[31:0], line[29:0], 0}
   * - Sequential and stride state
     - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - see *Detectors*
   * - Waiter lists
     - 1
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - slot *s* in [10*s* +: 10] = {tag[7:0], word[1:0]} for *s* = 0 to 3, [45:40] spare

The set index of a line is ``line[7:0] ^ line[15:8] ^ key[7:0]``, so the tag stores the whole line
and key and the compare is 62 bits wide.

The macros sit behind two wrappers. ``tpf_sram_1rw`` holds a ``fakeram`` macro: at a clock edge with
``ce_in`` high it writes ``wd_in`` over the word when ``we_in`` is high and otherwise loads ``rd_out``
from the word, and ``rd_out`` holds its value at every other edge, writes included.
``tpf_sram_1r1w`` holds a ``fakeregfile`` macro with ``rclk`` and ``wclk`` both on the group clock: a
read loads ``rdata_out`` with the old word when the same address is written at that edge, and a write
merges ``wdata_in`` under ``wmask_in``. We wrote our own simulation models with the kit's pin names,
because the kit's ``fakeregfile`` models have the wrong ports and its ``fakeram`` models OR their
writes into the old word.

The kit views are typical only. Clock to output is about 220 ps and setup about 50 ps, and timing
that rests on them is an estimate that carries a 10% derate. Each macro output therefore goes
straight into a short cone and a register: about 240 ps of the 1,176 ps period is gone at the macro
pin. Every macro has its pins on its left edge in M4, so it is placed R0 or MX (pins west) or MY or
R180 (pins east), never turned by 90 degrees.


Size and throughput
-------------------

The block is planned at about 50,000 instances, counted as placed standard cells in the routed
block without fill, decap or taps, and 11 macros. ``MISS_ENTRIES`` is set after the first synthesis,
within 24 to 32, to come nearest that count. An entry costs about 180 cells (63 compare flops, the
62-bit comparator and its share of the reduction, the count and state bits and their write
enables), so the parameter moves the count by only about 1,500. If the count misses 50,000 by more,
the planned size is corrected and nothing is padded or cut. The routed-to-synthesized ratio is
taken from a trial run after the clock tree and hold repair, because the approved list has no delay
cells and hold buffers are many.

``MISS_ENTRIES`` is 32, the largest legal value, and the count still falls short. The current RTL
places 38,597 cells (run place_3). The first routed run grew its netlist from 43,215 placed cells to
51,625 after the clock tree, hold repair and routing (run route_1), a ratio of 1.19, which puts the
current RTL at about 46,000 routed cells. The planned size is therefore corrected to about 46,000
instances, and nothing is added to reach 50,000. The frozen RTL routed at 48,097 cells (run
route_4).

Each entry carries four translations per host read, of 1 us (850 cycles from the fetch sampled to
the fill sampled). Its turnaround beyond the read, counted from the fill sampled at edge 0 to the
next fetch from the same entry sampled:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - east-edge register to the fill's L0 (slot decided two ahead)
     - 2
   * - fill L0 to the release in its L2
     - 2
   * - probe in slot *f* + 1 allocates at L2, one cycle after the release
     - 1
   * - allocation to ``fetch_valid`` (fetch register)
     - 1
   * - ``fetch_valid`` to the edge that samples the fetch
     - 1
   * - total
     - 7

A turnaround of zero would need the next fetch in the cycle its fill arrives, which the registered
ports exclude, since 650 ps in plus 650 ps out is more than the period. The sustained rate per entry
is therefore 4 x 850 / (850 + 7) = 3.967 translations per microsecond, 127 M/s at 32 entries. The
goal is 3.96. A release with a demand lookup in the slot behind its fill takes nine or ten cycles
(see *L0 schedule*), which alone would give 3.958 or 3.954, so the goal is met only as an average
over releases. The rate also needs a probe or demand miss ready for every released entry, which the
hint-driven workload provides for almost every release. A release whose head probe is dropped at L2,
or held back by the reserve, waits longer. A parked miss re-enters in slot *f* + 1 like a probe, so
a release that goes to it has the same turnaround. The margin is small. In the workload run the
losses are candidates dropped from a full candidate queue (632 in the run) and parked demand misses,
which hold probes back by ``prefetch_reserve``.

Back-to-back hits run at one lookup per cycle with a latency of six cycles. The testbench's
sustained-workload run (``+test=workload``) measured 126.77 translations per microsecond with 32
entries (3.962 per entry), one lookup per cycle over its window of back-to-back hits and a largest
hit latency of six cycles, on the RTL as first completed. Its rate depends on how far the hints run
ahead: with one hinted line every 25 cycles instead of 24 it measured 3.949.


Cell list
---------

The flow runs on the approved list, which ``flow/cells/approved.tcl`` derives from the installed kit
at the start of every build. It starts from every cell that has both a layout and Liberty and removes
three classes: every fractional drive other than the fillers, AOI and OAI cells of more than four
inputs, and flops with an asynchronous set or reset. The requirements name xp33, xp5 and xp67 as the
fractional drives. The kit also has xp2 (``NAND5xp2``, ``NOR5xp2``), xp25 (``NAND4xp25``,
``NOR4xp25``, ``A2O1A1O1Ixp25``) and xp75 (``NAND4xp75``, ``NOR4xp75``), and we read the rule as the
whole class, because a drive weaker than the ones named cannot be meant to stay.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Removed from the kit's 848 cells (four flavours)
     - Cells
   * - fractional drive xp2, xp25, xp33, xp5, xp67, xp75
     - 8, 12, 120, 60, 36, 8
   * - AOI and OAI with five inputs
     - 4
   * - flops with an asynchronous set or reset
     - 4
   * - approved
     - 596

The SLVT cap is not a removal. The flow uses SLVT only where the clock stage and the ECO pick it,
and the cell-list check measures the share. That check (``scripts/check_cells.tcl``) reads the
same list and also refuses any cell whose drive is fractional by its name, fillers aside, so a list
that kept one still fails.

Without the 4-input NAND and NOR and the ``A2O1A1O1I`` cells, synthesis maps those functions to
``AND4x1``, ``OR4x1`` and two-input gates. The frozen RTL then synthesizes to 39,107 cells, and the
floorplan stage reads 20,648.3 um2 of standard cells, 52.3% of the fixed core, against 20,594.6 um2
and 52.2% at the freeze (run route_8).


Floorplan
---------

The outline is a rectangle with a 4:3 aspect, long side east-west, at 52% starting utilization
with the macros included. It is fixed at RTL freeze from the frozen netlist's synthesized area of
20,594.6 um2 (14,551.3 um2 of macros and 6,043.3 um2 of cells).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width (um)
     - Height (um)
   * - Die
     - 231.768
     - 174.150
   * - Core
     - 229.608
     - 171.990

The core sits 1.08 um (four rows) inside the die on every side, and its area is 39,490.3 um2. The
netlist of the final flow, which leaves out the weak five-input gates, synthesizes to 20,603.5 um2,
so the starting utilization stays at 52.2% (run route_3).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - Count
     - Each (um2)
     - Total (um2)
   * - ``fakeram7_256x256``
     - 4
     - 2,793.0
     - 11,172.0
   * - ``fakeram_256x64``
     - 4
     - 702.2
     - 2,809.0
   * - ``fakeregfile_64x64``
     - 2
     - 234.1
     - 468.2
   * - ``fakeregfile_32x46``
     - 1
     - 102.1
     - 102.1
   * - total
     - 11
     - 
     - 14,551.3

The data flow sets the arrangement. The four data macros form one row flush with the south edge, as
two pairs that face each other across a logic channel (D0 MY, D1 R0, D2 MY, D3 R0). Each channel
holds the word select for its two macros and the fill staging and write drivers, so only 64 bits
per macro leave it. The tag cluster sits at the west end of that row, close to the lookup pins:
two columns of two macros (MY to the west, R0 to the east) face one compare channel, so that all
four tags meet at one comparator. Its height, 2 x 42.0 um, matches the data row's 84.0 um.

Across the 234 um width the row holds 166.4 um of macros (4 x 33.25 + 2 x 16.72), three channels
(the tag compare channel and the two pair channels) of 14 um or more, and two places where macro
backs meet (the tag cluster against D0, and D1 against D2). Backs are abutted with their 2 um
halos, since a gap narrower than 14 um would hold rows without taps. With 14 um channels that
leaves about 18 um at the east end of the row, which is wider than 14 um and holds the fill port
register and its staging towards the east pins. Channel mouths get soft blockages, so the placer
keeps them for the channel's own logic.

Above the row, 92 um remain. The miss-status table sits north of the tag cluster and the west pair,
with the waiter macro on the north edge above it. The detectors and their two macros sit at the
north-west by the hint pins, the fetch and fill registers at the east edge above the data row, and
``tpf_csr`` at the north-east by the AXI pins. The fill bus runs west from the east edge along the
top of the data row and drops into both pair channels.

Pins: ``lookup_*`` on the west edge, ``hint_*`` on the west half of the north edge, ``fetch_*`` on
the upper half and ``fill_*`` on the lower half of the east edge, ``s_axi_*`` on the east half of the
north edge, clocks at the centre of the north edge, and resets, scan and test on the north edge.

The power grid runs M1 and M2 rails, M5 and M6 straps, M7 straps and a dense M8 and M9 mesh, with
the supply pins on M9. Signals use M2 to M7, and M8 and M9 carry power only. The top feeds the M9
straps at its bumps: 16 um pads, VSS bumps at 24 um plus multiples of 50 um from the die origin in x
and y, and VDD bumps 25 um further on. IR drop is judged with feed points on the M9 straps under each
pad, never with every strap fed along its length.

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 46

   * - Straps
     - Width
     - Pitch per net
     - Where
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - on the cell rows
   * - M5, M6
     - 0.12, 0.288 um
     - 5.4 um
     - core
   * - M7
     - 0.544 um
     - 10.8 um
     - core
   * - M8, M9
     - 2.0 um
     - 5.556 um
     - core, and M9 out to the die edge
   * - M5
     - 0.12 um
     - 2.7 um
     - over every macro's M4 supply pins
   * - M7
     - 0.544 um
     - 2.7 um
     - over the register files, on top of their M5 straps

The M8 and M9 pitch is a ninth of the bump pitch. Because it goes an odd number of times into 50 um,
every bump lands on the centre of an M9 strap of its own net, and of an M8 strap too except on the
north edge. Three straps of that net lie under each pad, so a pad feeds up to 15 points. Power takes
about 10% of M7, 71% of M8 and 72% of M9. The M6 to M7 vias use a 0.078 um cut pitch and the M8 to
M9 vias 0.114 um, to meet the deck's via spacing.

The grid is sized for the load that sign-off read on the first route, about 50 mW, of which 45 mW is
in the macros: about 4.3 mW per data macro, 3.8 mW per tag macro, 4.6 mW per detector macro and
3.2 mW in the waiter macro. The register files draw their share from 100 to 240 um2 each, which is
why they get M7 straps right over their M5 straps. With one 2 um M8 and M9 strap per net and bump
row, that run read 7.80% on VDD and 7.59% on VSS. An IR estimate on the placed database of the
second layout, run like sign-off's check (its layer resistances, the first route's macro power, the
other 5.7 mW spread over the cells by area, and these feed points), read 7.82% on VDD with the old
grid and 1.14% on VDD and 0.92% on VSS with this one, worst over the detector macros. These are
estimates until the IR run after the next route.


Clock tree
----------

Each clock has one tree from its pin. Five root gates (``ICGx2_ASAP7_75t_R``, one for each group in
Clock gating) sit in a row under the clock pins, with their test enables wired straight to the
``scan_en`` pin. The tree builder then builds a tree below every gate and every ungated net, with
leaf clusters of at most 12 registers within 30 um, and moves each register-level gate to the centre
of its registers. Macro clock pins are taken off for the build and hung afterwards on a buffer of
their own beside the nearest register leaf of their group, so that a macro is clocked with the
registers around it.

Four steps of our own follow the build.

* Delay chains out. The tree builder evens out its gated branches with chains of its root buffer
  (``BUFx12f``), timed on its own estimate. These chains are taken out again at once, and the
  balance step below does their work (Clock power).

* Gates set apart. The 32 entry gates of the miss-status table each gate registers that are spread
  over the whole table, so their centres coincide. Left there, they and the root buffers of their
  trees stacked 75 cells in a 7 x 4 um spot, which held every detailed-route violation after the
  fifth iteration of route_4. Gates closer than 4 um to each other are set out on a square lattice
  of 4 um pitch around their mean, with the buffers each one drives (in route_5: 16 prefetch gates
  on a 4 x 4 lattice, 32 entry gates on 6 x 6 and 8 on 3 x 3).
* Clock-path slew. The constraints limit the transition at every pin of the clock network to 60 ps
  at every corner (``set_max_transition -clock_path``), so register and macro clock pins and the
  inputs of the tree's own buffers and gates are all held to it. The step reads every pin of the
  network at the slow corner on the placement estimate, with clock wires on M5, and works to 50 ps.
  A buffer that drives a pin over 50 ps is sized up a step at a time, and so is a clock gate up to
  ``ICGx5``. Where the driver is the largest already, the pins over 50 ps move in groups that lie
  within 20 um of each other to new ``BUFx8`` buffers, at a group's centre when it lies within 40 um
  of the driver and halfway along the wire when it is farther, so that a long wire of the upper
  levels is cut in two. The new buffers are legalized, and every delay is found again, before the
  next measure. On route_8 the first measure read 144.2 ps at the input of a tag macro's clock
  buffer, on a net of the issue tree 146 um from its driver, and 44 nets over 50 ps. Five rounds
  left none, with 24 drivers sized up and 72 buffers added.
* Balance. Leaves whose registers are clocked more than 8 ps ahead of the 90th percentile at the
  slow corner get delay buffers (``BUFx2``, 18 to 22 ps each), counted at 20 ps a buffer so that a
  round falls short rather than past the target, in up to four rounds. A delay that every leaf below
  a tree buffer needs goes once ahead of that buffer, and only the rest ahead of each leaf. The
  search never passes a root gate or a gate below one. It does pass the register-level gates that
  hang on the ungated trunk, so that such a gate is clocked with its registers rather than the
  whole depth of its tree ahead of them: its enable comes from a port or a register timed at the
  mean arrival. The clock-path slew step then runs again. On trial H's clock stage the
  free-running registers start at 74.6 ps and the deepest gated leaves at 451.8 ps at SS, the
  target is 373.1 ps, and four rounds add 306, 165, 58 and 17 buffers.

The placement estimate that the clock stage works to reads short where the global router takes a
clock net off the estimate's tree. On route_8, ``clknet_0__36822_`` (a ``BUFx12f`` driving three
buffers 23 to 35 um away in the miss table) was routed north to the edge of the detector macros and
back: 161 um of routed wire, 3.7 kOhm in sign-off's extraction, for an estimate of about 75 um. Its
far pins read 25 ps at SS on the placement estimate, 84 ps on the global route and 72.9 ps at
sign-off after the ECO. A fresh global route of the same database takes the same course again, and no
global-route overflow remains to explain it. Across all 11,502 pins of route_8's clock network, the
global-route estimate stood much closer to sign-off than the placement estimate: sign-off over the
global route at SS had a median of 0.94 and a largest ratio of 1.28, and every pin at or under 50 ps
on the global route read at most 55.2 ps at sign-off (func mode).

The global-route stage therefore has a clock-path slew step of its own
(``flow/lowland_tpf/clock_route.tcl``). It reads every pin of the network at SS on the global
route's parasitics, and works to 48 ps. A buffer or clock gate that drives a pin over 48 ps is sized
up a step; where the driver is the largest already, the pins over 48 ps move in groups that lie
within 20 um of each other to a new ``BUFx8`` halfway between the driver and the group, so that each
wire is about half as long and is routed afresh. Each round ends with a full global route, since the
incremental route left the nets that it did not have to move where they were, and sent the ones it
moved on longer detours than before (a trial on route_8's global route read up to 144.5 ps after the
second round). A full route moves other clock nets too, so a round can also set a new net over the
target. The step runs after the first global route, up to eight rounds, ahead of the timing repair,
and again on the final global route, where a pass that changes the tree is followed by a repair round
and a new full route, at most twice. A last measure reports the route that detailed routing gets.

On route_9 the first measure read 271 pins on 47 nets over 48 ps, worst 73.3 ps; eight rounds sized
40 drivers up and added 70 buffers (49 of them on the root nets of trees below clock gates), and left
7 pins on 3 nets over the target. The later clock arrivals cost the functional setup 41.7 ps and hold
27.4 ps before the repair, which the two repair rounds took back (+27.9 ps and +15.0 ps). On the final
global route two passes added 6 buffers and sized 4 drivers up, and the last measure read 54.3 ps at
``clock_slew_186615/A``, 8 pins on 3 nets over 48 ps. The ECO stage then swaps the drivers of clock
nets with a pin over 57 ps at SS to a faster flavour (see *Timing closure*).

Last, the two trees are brought to the same mean register arrival, since every path between
``clk`` and ``axi_clk`` is timed in one ``clk`` period. ``clk`` reaches about 8,000 registers through
a root gate, the register-level gates and up to seven levels of buffers, about 370 ps at the slow
corner. ``axi_clk`` reaches 278 registers of ``tpf_csr`` in about 120 ps. The flow therefore puts a
chain of ``BUFx2`` delay cells at the ``axi_clk`` pin, one at a time, while each one brings the
largest of the differences of the means at SS, TT and FF down. The chain and the ``clk`` tree do not
scale alike between corners, so the chain stops where the three corners are best matched rather than
where SS is. On route_11's clock stage that took 13 ``BUFx2`` and left the ``clk`` mean 4.2, 6.3 and
8.1 ps after the ``axi_clk`` mean at SS, TT and FF. The paths between the clocks see that difference
as skew, on top of the 20 ps pin skew that their uncertainty already carries. A shorter ``clk`` tree
would need fewer levels of gating and is not planned.

The deeper ``clk`` tree grows more on the global route than on the placement estimate, and the
clock-path slew step's cuts add a stage to some of its paths (on route_9, whose global-route stage
did not measure the means, the ``clk`` mean ended 47.0 ps after the ``axi_clk`` mean at SS). So after
each pass of that step the global-route stage measures both means at SS, TT and FF on its own
parasitics and puts more ``BUFx4`` at the earlier clock's pin, as many as bring the largest of the
three differences down most (a buffer's delay at each corner counted again from what the last round
gained), with a full global route after each round, until the means differ by less than 15 ps at
every corner. On route_11 the first measure read -0.2, 2.6 and 5.8 ps, so no buffer was added. When
``axi_clk`` is not early, the paths from the ``clk`` counters into ``axi_clk`` registers of ``u_csr``
get no hold margin from an early capture, and the ECO round repairs those that fall short (route_11
needed no swap).

The chain puts about 280 ps of cells on ``axi_clk`` alone (its mean of 396.7 ps at SS less the
tree's 120 ps), so on paths between the clocks its 5% derate, about 14 ps at SS, has no common part
to cancel against.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner (route_11, clock report)
     - ``clk`` mean (ps)
     - ``axi_clk`` mean (ps)
     - Difference (ps)
   * - SS
     - 399.6
     - 396.7
     - 2.9
   * - TT
     - 293.1
     - 288.8
     - 4.3
   * - FF
     - 232.4
     - 225.5
     - 6.9

Clock power
~~~~~~~~~~~

The clock network's power is set mostly by what the tree drives. The imbalance that the tree must
correct is built into the gating. A register behind a register-level gate is reached through two
trees in a row (its group's tree down to the gate, then the gate's own tree), a register directly
behind a root gate through one, and the 20 free-running registers (the reset synchronizer, the
counters' event stage and the port valid and ready registers) through the small tree at the pin
alone. The tree builder evens these paths out with chains of its root buffer (``BUFx12f``), sized on
its own estimate of a buffer's delay. Those chains sit above the gated trees, so they switch whenever
their root gate is open, and the ones ahead of the free-running registers switch in idle too. On
route_10, built with them, the 104 chain buffers took 0.54 mW and a leaf balance of one chain per
leaf, 1,310 ``BUFx4``, another 0.55 mW of 3.18 mW (``runs/clock_power_1.rst``).

The clock stage therefore keeps the gating, the root gates in their row under the clock pins, the
levels, the leaf clusters (12 registers within 30 um), the ``BUFx8`` leaf drivers and the clock wires
on M4 to M7, and evens the tree out in its own way:

* The tree builder's chains are taken out once the trees are built, and one balance step evens the
  tree out on the timer's arrivals at SS (Clock tree).
* A delay that every leaf below a tree buffer needs goes once ahead of that buffer, still below the
  clock gate, and only what is left goes ahead of a leaf.
* The delay cell is ``BUFx2``, which gives about 18 ps a stage at SS against 22 ps for ``BUFx4``, for
  less power a picosecond.
* ``axi_clk`` keeps its chain at the pin, matched at the worst of the three corners in the clock stage
  and in the global-route stage, so that the match holds at FF as well as at SS.

Since the clock wires keep their layers and rules, the parasitics correlation behind the flow's
margins and the 48 and 50 ps slew steps (Timing closure) stands.

The trials at the clock stage are in ``runs/clock_trials_1.rst``. Swapping the chains to ``BUFx4`` in
place made them slower and pulled every leaf later (491.5 ps mean at SS), so the chains go out. Taken
out, they left one register-level gate on the ungated trunk clocked 270 ps ahead of its registers,
whose enable from the ``fill_valid`` input then missed setup, so the balance passes such a gate.

On route_11 with the reserve_range ECO sign-off reads 2.396 mW of clock power at TT on the workload,
under the goal of 2.70 mW, and 5.019 mW of standard-cell power (``runs/route_11.rst``). The network
has 2,480 cells, 546 of them ``BUFx2`` delay buffers and none a chain buffer, and 6,532 hold buffers
sit outside it. The leaf drivers take 1.102 mW, the tree buffers 0.569 mW, the slew buffers of the
clock and global-route stages 0.302 mW, the delay buffers 0.210 mW, the macro clock buffers
0.134 mW and the ``axi_clk`` chain 0.008 mW. ``clk`` reaches its registers at SS in 399.6 ps mean
(357.8 to 463.6 ps, 105.8 ps spread). The idle check reads 0.514 mW of idle standard-cell power,
10.3% of the workload's, 0.282 mW of it in the clock network.


Timing closure
--------------

The flow repairs timing in the modes and at the corners that sign-off judges. Setup and hold are
repaired with ``scan_en`` and ``test_mode`` low, as the functional mode holds them, and hold again
with them high, where the scan inputs' hold paths are timed. All three corners are loaded (SS, TT,
FF), with the macros' typical views at each. Repair runs after the clock tree on the placement
estimate, and twice after global routing on the global-route estimate, the second time on the
legalized placement, and once more after each pass of the clock-path slew step on the final global
route that changes the tree (Clock tree). Slew and capacitance are repaired before and after each timing repair, since
resizing can leave a net over its limit again. The detailed router follows the last full global route,
which can take a net longer than the incremental routes that the repair saw, so slew is repaired once
more on that route, with hold after it in both modes, and only the changed nets are routed again. On
trial H, which ran without that step, the stage handed 37 input pins over 240 ps to the router, and
the final extraction read the loads of one of their nets at up to 347.9 ps; on the same global route
the step left none over 240 ps (``runs/clock_trials_1.rst``).

The margins come from route_4, comparing the flow's global-route estimate of its last database
before detailed routing with sign-off's extraction of the routed layout, endpoint by endpoint
(``scripts/parasitics_correlation.tcl`` and ``.py``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Quantity
     - Sign-off against the estimate (route_4)
     - Margin in the flow
   * - Hold, endpoints within 30 ps
     - 5th percentile 21.9 ps worse at SS (289 endpoints), 9.3 ps at TT (4,486), 7.5 ps at FF
       (9,832); median 0.6 to 1.9 ps worse
     - 15 ps at every corner: the TT and FF tail plus 5 ps for the top
   * - Setup, endpoints within 60 ps at SS
     - 5th percentile 34.7 ps worse, median 19.6 ps better (78 endpoints)
     - 35 ps
   * - Data slew over 150 ps
     - 95th percentile 1.16 times the estimate at SS, 1.28 at TT; trial H at SS, every input pin
       over 150 ps: at most 1.35 times
     - 25% (repair to 240 ps against 320 ps)
   * - Clock-pin slew over 40 ps
     - 0.87 to 1.15 times the estimate
     - 50 ps at SS against 60 ps at TT
   * - Slew at every pin of the clock network, global route (route_8, SS, func)
     - median 0.94 times the estimate, at most 1.28; every pin at or under 50 ps read at most
       55.2 ps
     - 48 ps at SS on the global route against 60 ps at every corner (Clock tree)

Hold at SS has the widest tail because its near-critical endpoints are few and most are scan hops
between units over long wires. The tail beyond each margin is left to the ECO stage. It reads the
final stage's extraction, which is sign-off's, and swaps threshold flavours only (L, R and SL share
one layout), so every wire stays. It runs in passes, each an OpenROAD session of its own.

The main pass reads the flow's constraints, which leave the test inputs free, and times both modes
by case analysis. It works in four steps, each swap kept only if the figure that it is made for
gains and the worst setup and hold in both modes get no worse:

1. Slew. The driver of a pin over 304 ps (320 ps less 5%) goes faster. Here the worst hold may
   lose up to 0.5 ps, which step 4 repairs, since on route_8 a swap that took a register's output
   from 338.2 to 292.5 ps was refused for 0.017 ps of hold on another path.
2. Setup. On each functional path under 5 ps the data cells, from the launching register on, go
   faster, by at least 0.1 ps a swap, until the endpoint meets 5 ps.
3. Clock slew. The driver of each clock net with a pin over 57 ps at SS (60 ps less 5%) goes faster,
   worst net first, and where it is already SLVT the driver above it, up to three stages back, by at
   least 0.5 ps a swap.
4. Hold. On each path under 5 ps in either mode the data cells go slower, the buffer that clocks the
   capturing register faster and the one that clocks the launching register slower, until the path
   meets 5 ps. A clock swap is kept only if the clock pins of its net stay within 57 ps at SS, or no
   worse where they were over.

Swaps are tried in batches of up to ten, at most one for each path, pin or net and one for each cell,
with one timing update for the batch. In the main pass the test inputs are set once for each mode in
that update, since each change of case analysis makes the timer search the whole design again (8.7 s
at three corners on route_10). A swap whose own figure does not gain, or whose setup guard fails, is
undone. If the worst setup or hold then gets worse, the swaps are undone one at a time from the last,
timing after each, until it holds; the last one undone is refused and the others go to a later batch.
On route_10's final database the round made 42 swaps in 6 batches (the main pass in 3.6 minutes,
the whole stage in 6 minutes), and on route_11's it made none (4.8 minutes).

The port budgets count from the register nearest the mean clock arrival, which the constraints pick
when they are read, from the clock arrivals known at that time. So the ECO reads the extraction
before the constraints, as sign-off does: read the other way round, on route_6 the ECO took a
register whose arrival at SS was 8.5 ps later than sign-off's (``u_issue.l1_key[2]`` at 358.4 ps
against ``u_issue.l2_key[26]`` at 349.9 ps), read +5.4 ps of worst hold and handed over a layout on
which sign-off read -3.1 ps at a scan input. With the three corners loaded at once the register is
the one nearest the mean at all of them together, which on route_6 sat 1.8 ps from sign-off's at SS
(-4.9 ps on the same path). So six passes follow, each reading the database afresh with one mode's
constraints at one corner, as sign-off times it: ``scan_shift`` and ``func`` at FF and TT, then
``scan_shift`` and ``func`` at SS. Each repairs hold on paths under 5 ps by taking the combinational
cells of the data path to a slower flavour, and leaves registers and the clock tree alone, so that no
clock arrival moves. A slower cell only gains hold at the other corners, but what it costs setup at
SS is guarded. Each of these passes starts a second session beside itself, the functional mode at
SS alone, which makes and undoes every swap as the pass does and reads the setup of each path through
the cell, or through the drivers of its inputs. A swap is kept only if those paths still meet the 5 ps
setup margin there. The shift passes
are guarded too, since a cell on a shift path can also serve a functional one. The main pass checks
its hold swaps in the same way in its own session, and for a clock buffer also the paths of every
register below it. Every check is logged with the setup that it read.

The ECO round leaves placement and routing alone, so it cannot size a cell, add a buffer or move
one, and a leaf whose driver is already the fastest flavour keeps its slew (see *Clock tree*). A
change that needs new cells is taken as a functional ECO (see *Functional ECO*), whose way of
routing only the changed nets could serve the ECO round too but has not been tried there. Of the
64 pins over 320 ps at SS in route_4, all but one already read over 256 ps in the flow's estimate:
timing repair had resized their drivers after slew repair, and no slew repair followed.

The detailed router stops once it is clean, at the end of its own schedule or after 20 iterations.
On route_6 and route_7 it kept one end-of-line keep-out on M4 from its eighth iteration to its last,
between ``u_miss_table.u_waiter.read_data[37]`` and the unused pin ``read_data[40]``. The waiter word
uses 40 of the macro's 46 bits, and a macro pin is a 0.024 um square on M4. A used pin merges with
its own wire, but an unused one stands alone, so its top and bottom edges are line ends too, and
their keep-out (0.048 um ahead, 0.024 um to the side) reaches over the gap onto the free M4 tracks
beside the pin. ``read_data[37]`` came back on M4 on such a track to go up to M6, and the patch for
the minimum area of that short piece ended inside the keep-out. Horizontal M4 wires never have line
ends facing up or down, so this keep-out exists only at unused pins, and the router did not find a
way around it. The route stage therefore puts an M4 obstruction, one track wide, on the pin's own
track and on the track on each side of every unused macro output, for the keep-out's reach (63 in
all: the waiter's six unused outputs, the detectors' and the tags'). A cut-down route of the area
around the waiter then cleared its violations one iteration earlier.

Where the router still leaves a violation, the final stage can mend it with a recorded route of one
net, applied only when the route stage's report names that violation, and then checks the repair's
box with the router's own rule check, stopping if anything is left there. The one recorded route is
route_7's ``read_data[37]``. The run record says whether a repair was applied.


Functional ECO
--------------

A change of function after sign-off is taken on the signed-off layout, not by a new run of the flow.
The hand-off carries one: a ``PREFETCH_RESERVE`` write whose bits [5:0] exceed 31 is ignored (see
the interface document). The base is release 1.1's design, the frozen RTL taken through the whole
flow and its ECO round, and it must be one that the checkout rebuilds exactly (see *Repeatable
stages*). The change itself is kept out of the base's build:

- ``eco/reserve_range/`` holds the RTL, reference-model and testbench changes as patches, which
  ``make reserve-range-src`` applies in a fixed order to a copy under ``build/reserve_range/src``.
  ``make reserve-range-design`` writes that copy's ``design.json`` and ``make reserve-range-synth``
  synthesizes it with the flow's own script (for the equivalence check only).
- ``eco/reserve_range/eco.tcl`` makes the gate-level change on the base's hand-off database
  (``make eco-reserve-range``), and ``signoff/lowland_tpf_reserve_range.toml`` signs the result off.
  That configuration includes the same locked limits, compares the ECO netlist with the
  resynthesized patched RTL, and its ``[frozen]`` table starts from the base's hand-off database.

The gate-level change is found by query, so that a rebuilt base with other instance and net numbers
takes it too. The script finds the five ``u_csr.prefetch_reserve`` registers, the held write data
bit ``u_csr.write_data[5]`` and the one net that every register's data cone shares and that depends
on the write decode registers alone. On route_9 and route_10 that net holds the registers (it is 0 on a write), so
it is ORed with the data bit, which an inverter takes from the register's inverted output. A logic
simulation of the cone, by case analysis, checks the polarity before and the result after the edit.
The form that resynthesis gives (a NAND2 of the decode becomes a NAND3) was not used, because it
removes a cell whose instance number changes with every rebuild and which ``[frozen]`` would then
have to list.

The two new cells are placed at the centre of the cells that share their nets, with every other
cell locked, and the fill around them is taken out and put back. Only the four nets on their pins
are routed. OpenROAD's detailed router works every routing window of the die in its first
iterations once any net is routed, since a window is skipped only when no regular net appears in it,
and on the routed database it also reports the rule-check markers that it finds on the old wires (601
on route_9 read back), which its later iterations repair by rerouting nets nearby. Every other net
is therefore made special while the router runs. Its wire is detached and its guides are set aside,
and within 15 um of the changed pins its shapes are copied in as special wires, which the router keeps
clear of. Afterwards the wires and guides are put back. The stored pin access points are cleared
first, since the router crashed writing them back beside the new cells. A comparison of the two DEF
files then checks that no base cell moved and that only nets on the new cells changed, and the
router's rule check of the route region must find no marker that the base does not have.

A later ECO follows the same pattern under ``eco/NAME/``: patches for the sources, a script that
finds its objects by name and structure, a make target with content-hashed inputs, its own sign-off
configuration with a ``[frozen]`` table and goals on the cells added, removed and moved and the nets
rerouted, and a run record.

Repeatable stages
-----------------

Every stage is meant to write the same database when run again from the same inputs at the flow's
thread count, since the stage files are content-hashed and an ECO starts from one signed-off
database. OpenROAD's ``optimize_mirroring`` broke this. It visits nets of equal length in the order
of their memory addresses, which changes with the process's allocation history, and its greedy flips
follow that order. The placement stage then flipped one flop otherwise in one run of four, the clock
stage six cells in two runs of two, and the global-route stage's repair grew that into another
layout: route_9, built on earlier stages' results, could not be rebuilt from its commit. The flow
therefore makes the same flips itself (``flow_optimize_mirroring``) with ties broken by net id. The
stage repeat tests are in the run records.

Protocol models
---------------

The miss handling was model-checked with rumur before the RTL, with two Murphi models in
``model/murphi``. ``make model`` generates each checker, compiles it with ``-O2 -mcx16``, runs it
on two threads with a five-minute limit, and judges the result. Both models check ownership (one
entry per line, one way per line, no allocation for a line that is installed, no entry overwritten
while pending), data (every response carries the line that its lookup asked for, or the error of
that line's fill), order (the three pipeline rules above, and every merged lookup is in the waiter
word that its fill reads) and deadlock (from every reachable state, a state with no lookup
outstanding and no flush running can be reached). Cover properties name the collisions that each
run must reach, and a cover that is not reached fails the run.

The message model (``tpf_messages.m``) has the ATU, prefetch probes, the tag stage, the miss-status
table, the park buffer, the host read engine with its fetches and fills (stray and erred ones
included), the east register and the flush. Operations pass from the tag stage to the table through
one ordered queue, as they do through L0 to L2, and each table step (merge, allocate, park, fill,
release with its wake-ups) is atomic. A message that a state does not expect stops the run.

The pipeline model (``tpf_pipeline.m``) steps L0 to L5 once per rule, one rule per ``clk`` edge,
with the tags, the data, the miss-status entries and their select register, the waiter macro with
its masked writes, the waiter count, the park buffer with its flags, the east register, the
two-ahead schedule with the park rule, the wake-up register and the waiter word. It has only the
stalls and bypasses stated here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Size or choice
     - Value and reason
   * - lines, ways
     - 2 lines in one set, 2 ways. The victim way is chosen freely at every fill, which covers every
       pseudo-LRU state and lets a fill evict the other line.
   * - entries
     - 2 (and 1 in a second run, so that misses park for want of an entry). The message model has
       3 lines and 2 entries.
   * - waiter list, wake-up slots
     - 2 waiters and 2 wake-up slots, so fills are 4 slots apart instead of 6.
   * - lookups outstanding
     - 3, which is the fewest that fills a waiter list of 2 and parks the next.
   * - park buffer
     - 4 slots (3 with one entry). The ready rule is the specified one with this depth.
   * - ``prefetch_reserve``
     - 1.
   * - host
     - A fill may come at any edge after its fetch, erred or not, and a stray fill may come at any
       edge. The pipeline model takes the fetch as sampled at the allocation edge, and sets the
       requested bit one edge later as the design does.
   * - tags of lookups
     - Not modelled. A lookup is known by its line, and the ATU's count of outstanding lookups
       stands for its tags.
   * - L4 and L5
     - Responses are checked as they leave L3, because L4 and L5 only carry them to the port. The
       fill's waiter word is captured at L4 as specified.
   * - probes
     - Any line in any slot that a probe may ride, without the holding rule of the candidate queue,
       so the model allows more probes than the design sends.

The models leave out the walk and reset (the pipeline model also leaves out the flush), the hint
side and its detectors, the fetch register and its picker, the counters, the registers and the
clock crossing. The pseudo-LRU bits and the response port timing are covered by the testbench.

Results of ``make model`` (rumur 2025.02.02, two threads):

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Run
     - States, time
     - Result
   * - ``pipeline``
     - 951,775, 85 s
     - No error. Every cover reached.
   * - ``pipeline_one_entry``
     - 166,821, 10 s
     - No error. Every cover reached.
   * - ``messages``
     - 588,242, 16 s
     - No error. Every cover reached.
   * - ``pipeline_plan_wake``
     - 58,245, 1 s
     - Counterexample, as expected: waiters beyond the reserved wake-up slots.
   * - ``pipeline_plan_select``
     - 181, 0 s
     - Counterexample, as expected: allocation overwrites a pending entry.
   * - ``pipeline_plan_park``
     - 3,491, 0 s
     - Counterexample, as expected: park buffer overflow.
   * - ``messages_plan_flush``
     - 606,814, 24 s
     - Counterexample, as expected: a flush that never ends, and lookups never answered.

The state counts of the runs that stop at a counterexample vary between runs with the two threads.
Their traces are the shortest ones. The four runs named ``plan`` put back one rule of the plan's
first schedule each, and the target passes only when each of them fails with its own
counterexample:

1. Wake-up slots counted when the fill is scheduled (R1). A probe allocates entry 0 for line 1 in
   cycle 3. Lookups to line 1 are sampled at edges 2 and 4 and merge into it. The fill of entry 0 is
   sampled at edge 5, and in cycle 5 the count reads 1, so the fill in slot 7 gets one wake-up slot.
   The lookup sampled at edge 4 merges at its L2 in cycle 6, after the count was taken, and is never
   answered.
2. One free entry chosen from the valid bits of the cycle (R3). A probe to line 1 in slot 2 and a
   lookup to line 0 in slot 3 both miss. The probe allocates entry 0 in cycle 4, the select still
   names entry 0 in cycle 5, and the lookup overwrites it.
3. Lookups taken while the park buffer is not full (S1). A probe takes the only entry. Lookups to
   another line are sampled at edges 2, 4 and 5, because nothing is parked when their slots are
   decided, and the third finds both park slots taken.
4. Flush that stops every allocation (R7). A flush arrives while both entries are pending, misses
   are in the pipeline and one is parked. The fills release the entries, but the misses may no
   longer allocate, so they park and stay parked. The table empties and the park buffer does not,
   so the walk never starts and the lookups are never answered.

The first run of the message model found that a stray fill, taken into the east register just
before the fetch of the same id, passed the stray check once that fetch set the requested bit, and
installed data for a line that was never fetched. The check therefore judges a fill only by
fetches sampled before it: the requested bit is set one edge after the fetch is sampled, as stated
under *Fills and wake-ups*, and both models now work that way.

Other decisions that the models forced or confirmed:

- A parked miss re-enters behind a fill that is scheduled, not after a release has been seen, so
  that it can take slot *f* + 1. The flag that a miss gets when it parks while such a fill is still
  on its way is needed: without it the miss can wait for a fill that never comes. At the one-entry
  size, a run with that flag left clear and a run with no flags at all both fail the liveness check
  (run by hand, not part of ``make model``).
- The wake-up register is loaded at the fill's L2, not its L0, because the next fill's L0 (slot
  *f* + 6) comes before the last wake-up's L2 (cycle *f* + 7).
- The model clears a waiter word when the fill reads it, one cycle after the release, which shows
  that no allocation of the released entry writes the word before that read.
- The model re-enters parked misses in order of slot index where the design takes the oldest. The
  order changes no checked property.


RTL freeze
----------

The RTL is frozen at the content of commit c5a5eaf, and the outline above is fixed from its
netlist. A later change to ``rtl/`` needs a reason from a timing or sign-off report, a design
review case or a failing test, and the commit that makes it names that reason. Coverage of lines
and branches over all bench runs is judged by the sign-off command in CI from the freeze on.
