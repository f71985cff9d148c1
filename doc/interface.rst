Lowland-TPF interface
=====================

Lowland-TPF is seen from outside through four valid/ready links in the core clock ``clk`` (lookup
request, hint, fetch and fill), a lookup response with valid only, one AXI4-Lite slave in
``axi_clk``, two resets and the scan ports. This document gives what is visible at those ports,
fully enough to verify the block from them. How the block produces it is in the specification.

Throughout, edge *t* is the rising ``clk`` edge that starts cycle *t*. A transfer on a valid/ready
link happens at an edge where ``valid`` and ``ready`` are both high, and we say the transfer is
*sampled* at that edge. Latencies are counted between sampling edges.


Ports
-----

The Clock column names the clock that samples an input or launches an output. The Reset column
gives the value that an output takes during a reset of its own clock domain, from the time given
under *Reset at the ports*. An output marked none has no reset and is meaningful only while its
valid is high.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 7 46

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - 
     - Core clock, 850 MHz (1,176 ps).
   * - ``axi_clk``
     - in
     - 1
     - 
     - 
     - AXI4-Lite clock, 425 MHz, from the same source as ``clk``. Its rising edges fall on every
       other rising edge of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - Core reset, active low, asynchronous at the boundary.
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - 
     - AXI reset, active low, asynchronous at the boundary.
   * - ``lookup_req_valid``
     - in
     - 1
     - ``clk``
     - 
     - A demand lookup is offered.
   * - ``lookup_req_ready``
     - out
     - 1
     - ``clk``
     - 0
     - The block takes a lookup at the next edge. A flop gated by the synchronized core reset.
   * - ``lookup_req_key``
     - in
     - 32
     - ``clk``
     - 
     - Memory key.
   * - ``lookup_req_page``
     - in
     - 32
     - ``clk``
     - 
     - Page index. The line is ``page[31:2]`` and the word in the line is ``page[1:0]``.
   * - ``lookup_req_tag``
     - in
     - 8
     - ``clk``
     - 
     - Returned with the response.
   * - ``lookup_rsp_valid``
     - out
     - 1
     - ``clk``
     - 0
     - A response is on the port for this cycle. There is no ready. Register output.
   * - ``lookup_rsp_tag``
     - out
     - 8
     - ``clk``
     - none
     - Tag of the answered lookup. Register output.
   * - ``lookup_rsp_entry``
     - out
     - 64
     - ``clk``
     - none
     - Translation entry, word ``page[1:0]`` of the line. 0 when ``lookup_rsp_error`` is high.
       Register output.
   * - ``lookup_rsp_error``
     - out
     - 1
     - ``clk``
     - 0
     - The fill of the line came back with an error. Register output, which keeps its value between
       responses.
   * - ``hint_valid``
     - in
     - 1
     - ``clk``
     - 
     - A gather-list hint is offered.
   * - ``hint_ready``
     - out
     - 1
     - ``clk``
     - 0
     - The block takes a hint at the next edge. A flop gated by the synchronized core reset.
   * - ``hint_queue``
     - in
     - 6
     - ``clk``
     - 
     - Send queue of the hint.
   * - ``hint_key``
     - in
     - 32
     - ``clk``
     - 
     - Memory key of the hint.
   * - ``hint_addr``
     - in
     - 64
     - ``clk``
     - 
     - Start address in bytes.
   * - ``hint_length``
     - in
     - 32
     - ``clk``
     - 
     - Length in bytes.
   * - ``fetch_valid``
     - out
     - 1
     - ``clk``
     - 0
     - A line fetch is requested. Register output.
   * - ``fetch_ready``
     - in
     - 1
     - ``clk``
     - 
     - The host read engine takes the fetch at the next edge.
   * - ``fetch_id``
     - out
     - 6
     - ``clk``
     - none
     - Miss-status entry index, returned with the fill. Always below ``MISS_ENTRIES``.
   * - ``fetch_key``
     - out
     - 32
     - ``clk``
     - none
     - Memory key of the line.
   * - ``fetch_line``
     - out
     - 30
     - ``clk``
     - none
     - Line index (page index divided by four).
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - 
     - A line fill is offered.
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - 0
     - The block takes a fill at the next edge. A flop gated by the synchronized core reset.
   * - ``fill_id``
     - in
     - 6
     - ``clk``
     - 
     - Entry index of the fetch that this fill answers.
   * - ``fill_data``
     - in
     - 256
     - ``clk``
     - 
     - The line. Word *w* of the line is ``fill_data[64*w +: 64]``.
   * - ``fill_error``
     - in
     - 1
     - ``clk``
     - 
     - The host read failed. ``fill_data`` is ignored.
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - 
     - Write address valid.
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - 0
     - Write address ready.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - 
     - Write byte address. Bits [1:0] are ignored.
   * - ``s_axi_awprot``
     - in
     - 3
     - ``axi_clk``
     - 
     - Ignored.
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - 
     - Write data valid.
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - 0
     - Write data ready.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - 
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - 
     - Byte strobes. Only ``wstrb[0]`` is used.
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - 0
     - Write response valid.
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - 
     - Write response ready.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 0
     - ``OKAY`` (``2'b00``) or ``SLVERR`` (``2'b10``).
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - 
     - Read address valid.
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - 0
     - Read address ready.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - 
     - Read byte address. Bits [1:0] are ignored.
   * - ``s_axi_arprot``
     - in
     - 3
     - ``axi_clk``
     - 
     - Ignored.
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - 0
     - Read data valid.
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - 
     - Read data ready.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - 0
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 0
     - ``OKAY`` (``2'b00``) or ``SLVERR`` (``2'b10``).
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 
     - Scan shift enable, held 0 in functional mode and 1 in shift. In the RTL it drives the test
       enable of every root clock gate, so it holds the gated clocks running.
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - 
     - Test mode, held 0 in functional mode and 1 in shift. It drives nothing inside the block and
       serves the constraints only.
   * - ``scan_in``
     - in
     - 8
     - ``clk``, [7] ``axi_clk``
     - 
     - Scan chain inputs, unused in the RTL. Scan insertion stitches chains 0 to 6 on ``clk`` flops
       and chain 7 on ``axi_clk`` flops.
   * - ``scan_out``
     - out
     - 8
     - ``clk``, [7] ``axi_clk``
     - 0
     - Scan chain outputs. Tied low in the RTL until scan insertion.


Handshakes
----------

Every ``ready`` and every ``valid`` that the block drives depends on flops only, never on an input
in the same cycle. ``lookup_req_ready``, ``hint_ready``, ``fill_ready``, ``fetch_valid`` and
``lookup_rsp_valid`` are flop outputs, at most gated by the synchronized core reset. The AXI
readies are decoded from the slave's state flops and its synchronized reset, and ``bvalid`` and
``rvalid`` are flops. The block never waits for a ``valid`` before raising its ``ready``.

On the input links (lookup request, hint, fill) the block takes whatever is on the port at an
edge where ``valid`` and ``ready`` are both high. It does not rely on the source holding
``valid`` or the payload between transfers, so a source may withdraw an offer.

On the fetch link the block holds ``fetch_valid`` and the payload unchanged from the cycle it
raises ``fetch_valid`` until the edge where ``fetch_ready`` is high. Only a core reset, which the
host read engine shares, lowers ``fetch_valid`` earlier.

The lookup response has no ready. ``lookup_rsp_valid`` is high for exactly one cycle per response,
and the ATU samples it at the next edge. Responses return out of order and are matched by tag.
The ATU must not reuse a tag while a lookup with that tag is outstanding, because the block does
not check for it.

Lookup requests
~~~~~~~~~~~~~~~

The block decides two cycles ahead which operation owns each slot of its pipeline, and
``lookup_req_ready`` is high in cycle *n* - 1 exactly when the slot of cycle *n* is open to a
demand lookup. ``lookup_req_ready`` is low in cycle *n* - 1 when any of these holds:

- the core is in reset or runs its tag walk (after a reset or in a flush), or a flush is pending,
  from the cycle after the flush write takes effect;
- slot *n* belongs to a fill, to one of the four wake-up slots that follow a fill, or to a parked
  miss that re-enters;
- the park rule below would not leave a park slot for the lookup.

The park buffer holds eight misses. ``lookup_req_ready`` for cycle *n* + 1 is high only if the
park slots in use in cycle *n*, plus the demand lookups in the first three pipeline stages in
cycle *n*, plus the lookup that may be sampled at edge *n* + 1, plus one, is at most eight. So
every accepted lookup has a park slot should it need one, and one lookup per cycle is taken while
no fill, wake-up or re-entry owns the slot and fewer than four misses are parked.

Every accepted lookup is answered exactly once, with its own tag, by a response that carries
word ``page[1:0]`` of the line (``key``, ``page[31:2]``) as the host read engine returned it, or
``lookup_rsp_error`` = 1 and entry 0 if the fill of that line erred. A lookup that hits is
sampled at edge *t* and answered with ``lookup_rsp_valid`` high in cycle *t* + 5, so the ATU samples
the response at edge *t* + 6. Every hit takes exactly six cycles. A lookup that misses is answered
after the fill of its line, as given under *Fills and wake-ups* below.

A lookup enters the pipeline in the cycle that starts at its sampling edge, and it hits when its
line is installed at that time. Whether a lookup hits does not change the data that it returns.

Hints
~~~~~

The block holds at most three hints at once. A hint is held from its sampling edge until it has
been turned into prefetch candidates, that is until its last candidate has been pushed into the
candidate queue or dropped. ``hint_ready`` for cycle *n* + 1 is high only if the hints held in
cycle *n*, plus the hint that may be sampled at edge *n* + 1 (one whenever ``hint_ready`` is high in
cycle *n*), plus one, is at most three. So a hint that expands into many candidates closes the port
only once two more hints are behind it.

Hints are expanded in the order they are taken, each in a turn of its own. A hint sampled at edge
*h* starts its turn in cycle *h* + 5, or in the cycle after the turn of the hint ahead of it ends if
that is later. A hint with candidates pushes one per cycle into the candidate queue (a candidate
that finds the queue full is dropped instead), its turn ends with its last push, and it is held
through that cycle. The turn of a hint without candidates is one cycle without a push, and the hint
is held through the cycle before it, so alone it is held through cycle *h* + 4. A hint that finds
``prefetch_enable`` at 0 in cycle *h* + 3 takes no turn and is held through that cycle, and a hint
with ``hint_length`` = 0 is held through cycle *h* only. A candidate pushed in cycle *p* can enter
L0 from cycle *p* + 1.

``hint_ready`` is also low while the core is in reset or walks its tags, and while a flush is
pending or running, from two cycles after the flush write takes effect. A hint with
``hint_length`` = 0 is accepted and counted (counter 10) and has no other effect. Hints have no
response. Their effect is visible only as fetch requests and in the counters. Which lines a hint
turns into probes is given in the specification under *Prefetch*.

Fetch requests
~~~~~~~~~~~~~~

The block requests a line when a demand miss or a prefetch probe allocates a miss-status entry.
``fetch_id`` names the entry, and ``fetch_key`` and ``fetch_line`` the line. The fetch register is
loaded at the edge after the allocation if it is empty or is emptied at that edge. For a demand
lookup sampled at edge *t* that allocates an entry, ``fetch_valid`` is high in cycle *t* + 3 at the
earliest. Entries whose fetch could not be loaded at once wait and are sent later, lowest entry
index first. An allocation that finds the register free goes ahead of the entries that wait.
While an entry is pending its line is fetched once, so the block never holds two outstanding
fetches for one line.

Fills and wake-ups
~~~~~~~~~~~~~~~~~~

``fill_ready`` is high in every cycle in which the east-edge fill register is empty. It is low
while that register holds a fill, during a core reset and until the tag walk that follows it has
ended, and during the tag walk of a flush. A fill sampled at edge *a* leaves the register at edge
*a* + 1 at the earliest, so the next fill can be sampled at edge *a* + 2. Fills that answer a fetch
enter the pipeline at least six cycles apart, so the port takes at most one of them in six cycles
in steady state. A stray fill always leaves the register at the next edge.

``fill_ready`` follows ``walk_busy`` (``STATUS[0]``) one cycle late. At the start of a flush walk
it is still high in the first cycle in which ``walk_busy`` is high, so one fill can be sampled at
the edge that ends that cycle. That fill is stray, because a flush walk starts only when no entry
is pending. At the end of every walk ``fill_ready`` rises one cycle after ``walk_busy`` falls.

A fill sampled at edge *a* normally owns pipeline slot *f* = *a* + 2. It is later only when the
previous fill's slot is less than six cycles before, or a walk owns the slot. The fill installs
the line (unless ``fill_error``), releases its entry, and answers the lookups that merged into the
entry. The four slots *f* + 2 to *f* + 5 are wake-up slots, and waiter *k* (0 to 3, in the order the
lookups joined the entry) is answered with ``lookup_rsp_valid`` high in cycle *f* + 7 + *k*, that is
sampled by the ATU at edge *a* + 10 + *k* when the fill was not delayed. A lookup that parked is
answered later, as a hit or through a later fill.

A fill is *stray* when ``fill_id`` is at or above ``MISS_ENTRIES``, or the entry it names has no
outstanding fetch: the entry is free, or its fetch was not sampled at an edge before the fill's
own, or that fetch has already had its fill. All six bits of ``fill_id`` are compared. A fill
sampled at the same edge as the fetch of its id is therefore stray, and one sampled at the next
edge answers that fetch. A stray fill is accepted, dropped and counted (counter 9). It takes no
pipeline slot and changes no line, entry or response.

AXI4-Lite
~~~~~~~~~

The slave follows AXI4-Lite in ``axi_clk``. It takes the write address and write data in either
order. The write takes effect, and ``bvalid`` rises, at the edge after the later of the two
transfers. ``awready`` is low from a write address transfer until the B transfer of that write, and
``wready`` likewise from a write data transfer. A read takes the register value in the cycle that
starts at its address transfer, and ``rvalid`` rises at the edge that ends that cycle. ``arready``
is low from the read address transfer until the R transfer. So the slave handles one write and one
read at a time, and a write and a read can be in progress together. Responses are ``OKAY``
(``2'b00``) or ``SLVERR`` (``2'b10``). ``s_axi_awprot`` and ``s_axi_arprot`` are ignored, and so are
address bits [1:0]. Every writable field sits in byte 0, so a write changes a register only when
``wstrb[0]`` is high, and the other strobes have no effect. While the AXI reset acts (see *Reset at
the ports*), ``awready``, ``wready`` and ``arready`` are low and ``bvalid`` and ``rvalid`` are low.

An ``axi_clk`` cycle holds two ``clk`` cycles, and core state can change between them. ``STATUS``,
``CONTROL[1]`` and the counters are read as they stand in the last ``clk`` cycle before the
``axi_clk`` edge that ends the read's cycle. A flush write is judged at the same point before the
edge where it takes effect, so outside a core reset it is ignored exactly when a read of ``CONTROL``
in that cycle returns bit 1 set.


Registers
---------

Registers are 32 bits wide at byte addresses. A read of an unmapped address returns 0 with
``SLVERR``. A write to an unmapped address is ignored and answered with ``SLVERR``. A write to a
read-only register is ignored and answered with ``OKAY``. A write uses only the bits of its
register's fields and ignores the others. Fields not listed read 0. The RW registers take their
reset values at an AXI reset, and ``STATUS`` and the counters follow the core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54504601
     - Block identifier.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - [0] ``prefetch_enable``. While it is 0, hints still update the detectors but add no
       prefetch candidates. [1] ``flush``: writing 1 starts a flush, reads 1 while it is pending or
       running.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``walk_busy``. [1] ``flush_busy``. [13:8] miss-status entries in use. [19:16] park
       slots in use.
   * - 0x00C
     - ``PAGE_SHIFT``
     - RW
     - 12
     - [5:0] log2 of the page size in bytes, 12 to 32. A write whose bits [5:0] hold any other
       value is ignored (``OKAY``).
   * - 0x010
     - ``PREFETCH_DISTANCE``
     - RW
     - 4
     - [3:0] lines that the sequential detector runs ahead, 1 to 15. A write whose bits [3:0] are
       0 stores 1.
   * - 0x014
     - ``PREFETCH_RESERVE``
     - RW
     - 2
     - [4:0] entries kept for demand misses while one is parked, 1 to 31. A write whose bits [4:0]
       are 0 stores 1. A write whose bits [5:0] exceed 31 is ignored (``OKAY``).
   * - 0x018
     - ``MISS_ENTRIES``
     - RO
     - 32
     - Number of miss-status entries (the parameter).
   * - 0x100 + 8 *k*
     - ``COUNTER_k_LOW``
     - RO
     - 0
     - Bits [31:0] of counter *k*. The read also copies bits [47:32] of counter *k* into its own
       snapshot.
   * - 0x104 + 8 *k*
     - ``COUNTER_k_HIGH``
     - RO
     - 0
     - [15:0] the snapshot of counter *k*, that is bits [47:32] at the last read of
       ``COUNTER_k_LOW``.

The counters are 48 bits wide, count in ``clk``, start from 0 after a core reset and wrap. The
snapshots return to 0 at a core reset or an AXI reset. Counter addresses run from 0x100 to 0x15C.
Addresses 0x01C to 0x0FC and 0x160 to 0xFFC are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - *k*
     - Counter
     - Counts
   * - 0
     - lookups accepted
     - lookup transfers at the port
   * - 1
     - hits
     - lookups answered from the tags, on entry or after re-entering from the park buffer
   * - 2
     - misses allocated
     - entries allocated by demand lookups
   * - 3
     - merges
     - demand lookups added to the waiter list of a pending entry
   * - 4
     - parks
     - demand lookups that enter the park buffer (a miss that re-parks is not counted again)
   * - 5
     - probes issued
     - entries allocated by prefetch probes
   * - 6
     - probes dropped
     - probes that found their line installed or pending, or no entry that they may take
   * - 7
     - fills
     - fills that answer an outstanding fetch, erred ones included
   * - 8
     - fill errors
     - such fills with ``fill_error`` high
   * - 9
     - stray fills
     - fills dropped as stray
   * - 10
     - hints accepted
     - hint transfers at the port
   * - 11
     - candidates dropped
     - prefetch candidates that found the candidate queue full

Once the block is idle, counter 0 equals the sum of counters 1, 2 and 3, because each lookup ends
in exactly one hit, allocation or merge.

A flush is started by writing ``CONTROL`` with bit 1 set, and ``prefetch_enable`` is written by the
same write. From the write onward ``CONTROL[1]`` reads 1, and ``STATUS[1]`` reads 1 once the core
has taken the request, until the walk that ends the flush has finished. For a ``CONTROL`` write with
bit 1 set while a flush is pending or running, or while the core is in reset, only the flush request
is ignored, and ``prefetch_enable`` is still written. A flush written during the walk after a core
reset is taken, and its walk follows that one.


Where requests meet
-------------------

The cases below are all the places where two requests can meet on one line, entry or resource.
Each has one outcome, or the order is free and either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Outcome
   * - Hit against fill of the same line
     - Take the fill of line X sampled at edge *a* into slot *f* (normally *a* + 2). A lookup to X
       sampled at or before edge *f* - 1 finds X missing in the tags and merges into the entry, so
       it is answered by a wake-up slot. A lookup to X sampled at edge *f* + 1 or later hits and is
       answered in six cycles. No lookup is sampled at edge *f*, because the slot is the fill's.
   * - Hit against fill that evicts the line
     - The fill of line X evicts line Y from one way. Lookups to Y sampled at or before edge *f* - 1
       that hit are answered with Y's data. Lookups to Y sampled at edge *f* + 1 or later miss and
       fetch Y again. Which way a fill evicts is not visible except through later hits and misses,
       so a test must not rely on it.
   * - Merge against release
     - A miss to line X merges into X's entry if it reaches the miss-status compare before X's fill
       releases the entry, which holds for every lookup sampled at or before edge *f* - 1. Every
       merged lookup is answered by that fill. A lookup sampled later hits, or, after an erred fill,
       allocates a new entry and fetches X again.
   * - Merge against full waiter list
     - Four lookups wait at most on one entry. A fifth lookup to the same pending line parks and
       re-enters behind a later fill. It then hits if that fill installed its line.
   * - Two misses to new lines in back-to-back cycles
     - Each allocates its own entry. With one free entry left the first allocates and the second
       parks. Two misses to one new line in back-to-back cycles allocate once and merge once.
   * - Miss against a full table
     - The miss parks and re-enters behind the next fill, which frees an entry. Parked misses
       re-enter oldest first, and one that still finds no entry parks again in the same slot.
       Parked misses are always answered, because every pending entry has an outstanding fetch.
   * - Fill against walk
     - No fill is taken during the walk after a reset, because ``fill_ready`` is low. A walk after a
       flush starts only when no entry is pending, so no fill is owed then. The one fill that can
       still be sampled at its start is stray, and it is dropped and counted.
   * - Probe against demand on one line
     - Whichever reaches the miss-status compare first allocates. A demand lookup that comes second
       merges. A probe that comes second is dropped. In both orders exactly one fetch is sent for
       the line.
   * - Probe against demand on the last free entry
     - Whichever reaches the compare first takes the entry, and a demand lookup that comes second
       parks. While any demand lookup is parked, a probe allocates only if more than
       ``PREFETCH_RESERVE`` entries are free.
   * - Fill error
     - The line is not installed, no line is evicted and the pseudo-LRU bits are unchanged. Every
       merged lookup is answered with ``lookup_rsp_error`` = 1 and entry 0. The entry is released,
       and the next lookup to the line allocates an entry and fetches it again.
   * - Stray fill
     - Accepted, dropped and counted. It never answers a lookup, and a later fill for the same id is
       judged afresh.
   * - Two hints to one queue
     - Hints are processed in the order they are accepted. A hint sees every detector update made
       by the hints to its queue accepted before it, however close they are. Hints to different
       queues do not interact, and the order of their fetch requests is free.
   * - Register write against a hint in flight
     - A hint sampled at edge *h* uses ``PAGE_SHIFT`` as it stands in cycle *h*,
       ``PREFETCH_DISTANCE`` in cycle *h* + 2 and ``prefetch_enable`` in cycle *h* + 3. A hint that
       finds ``prefetch_enable`` at 1 then pushes every candidate, even if the bit is cleared later.
   * - AXI access against core reset
     - Accesses complete normally. From three ``clk`` cycles after ``rst_n`` falls until the walk
       after the reset has ended, every counter reads 0 and ``STATUS[0]`` reads 1. ``CONTROL``,
       ``PAGE_SHIFT``, ``PREFETCH_DISTANCE`` and ``PREFETCH_RESERVE`` keep their values, and writes
       to them take effect. A flush written while the core is in reset is ignored, and a flush that
       was pending or running is abandoned, so ``CONTROL[1]`` and ``STATUS[1]`` read 0. A flush
       written during the walk after a core reset is taken, and its walk follows that one.
       ``STATUS[0]`` then reads 0 for one cycle between the two walks, and ``lookup_req_ready`` and
       ``hint_ready`` stay low. Within three ``clk`` cycles of either edge of ``rst_n`` the order is
       free.
   * - AXI write against read of one register
     - A read returns the written value when the later of the write's address and data transfers
       was sampled at an earlier ``axi_clk`` edge than the read address, and the old value
       otherwise.
   * - Core traffic against AXI reset
     - The core keeps running and sees the default register values from three ``axi_clk`` cycles
       after ``axi_rst_n`` falls. An AXI reset never starts a flush, and a running flush completes.
   * - Flush against traffic
     - ``lookup_req_ready`` and ``hint_ready`` are low from at most eight ``clk`` cycles after the
       later of the write address and write data transfers, until the flush ends. Lookups accepted
       before then, and parked ones, still allocate, are fetched and filled, and are answered
       normally. Fills are taken while entries are pending. From the cycle in which the flush
       write takes effect no probe enters L0, and from the next cycle none allocates. A probe
       already in L2 then still allocates, and its fetch and fill complete before the walk. Hints
       already accepted are still expanded and push into the candidate queue, where the candidates
       wait unused, and a candidate that finds the queue full is dropped and counted (counter 11).
       The walk discards the queue and any hint not yet expanded. When no entry is pending and the park buffer and the first
       three pipeline stages are empty, the tags and the detector states are walked to invalid
       (256 cycles). At its end ``STATUS[0]`` and ``STATUS[1]`` fall together, and one cycle later
       ``lookup_req_ready``, ``hint_ready`` and ``fill_ready`` rise together, 259 cycles after
       ``STATUS[0]`` rose. The first lookup to any line after the flush misses.


Reset at the ports
------------------

``rst_n`` and ``axi_rst_n`` must each stay asserted for at least 8 ``clk`` cycles (4 ``axi_clk``
cycles), alone or together.

From three ``clk`` cycles after ``rst_n`` falls, ``lookup_req_ready``, ``hint_ready``,
``fill_ready``, ``lookup_rsp_valid`` and ``fetch_valid`` are low, and they stay low until the tag
walk has ended. The other ``clk`` outputs take the values in the Reset column of the port table at
the same time. Lookups, hints and fills taken before then are dropped, and a lookup that had not
been answered gets no response. The walk ends at most 264 ``clk`` cycles after the first ``clk``
edge at which ``rst_n`` is high. At its end ``lookup_req_ready`` rises first, ``STATUS[0]`` falls
one cycle later, and ``hint_ready`` and ``fill_ready`` rise two cycles after ``lookup_req_ready``.
The first lookup after the walk is taken at the first edge where ``lookup_req_ready`` is high.
Every line is then invalid, every counter reads 0 and every detector is cleared. The register
values in ``axi_clk`` are kept.

From three ``axi_clk`` cycles after ``axi_rst_n`` falls until two ``axi_clk`` cycles after it
rises, the AXI port takes no transfer and drives no response, and its outputs hold the values in
the Reset column. The registers hold their reset values from three ``axi_clk`` cycles after the
fall. An AXI transfer that was in progress when ``axi_rst_n`` fell is abandoned, and the
master must start it again.

The host read engine shares the core reset, so it has no fetch outstanding after one. Outputs
are undefined until a reset has acted, so a testbench judges none before then.
