Lowland-TPF interface
=====================

Lowland-TPF is seen from outside through five valid/ready links in the core clock ``clk``, one
AXI4-Lite slave in ``axi_clk``, two resets and the scan ports. This document gives what is
visible at those ports, fully enough to verify the block from them. How the block produces it is
in the specification.

Throughout, edge *t* is the rising ``clk`` edge that starts cycle *t*. A transfer on a valid/ready
link happens at an edge where ``valid`` and ``ready`` are both high, and we say the transfer is
*sampled* at that edge. Latencies are counted between sampling edges.


Ports
-----

All ports are synchronous to ``clk`` unless stated.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz (1,176 ps).
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 425 MHz, from the same source as ``clk``. Its rising edges fall on every
       other rising edge of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the boundary.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous at the boundary.
   * - ``lookup_req_valid``
     - in
     - 1
     - A demand lookup is offered.
   * - ``lookup_req_ready``
     - out
     - 1
     - The block takes a lookup at the next edge. A flop gated by the synchronized reset.
   * - ``lookup_req_key``
     - in
     - 32
     - Memory key.
   * - ``lookup_req_page``
     - in
     - 32
     - Page index. The line is ``page[31:2]`` and the word in the line is ``page[1:0]``.
   * - ``lookup_req_tag``
     - in
     - 8
     - Returned with the response.
   * - ``lookup_rsp_valid``
     - out
     - 1
     - A response is on the port for this cycle. There is no ready. Register output.
   * - ``lookup_rsp_tag``
     - out
     - 8
     - Tag of the answered lookup.
   * - ``lookup_rsp_entry``
     - out
     - 64
     - Translation entry, word ``page[1:0]`` of the line. 0 when ``lookup_rsp_error`` is high.
   * - ``lookup_rsp_error``
     - out
     - 1
     - The fill of the line came back with an error.
   * - ``hint_valid``
     - in
     - 1
     - A gather-list hint is offered.
   * - ``hint_ready``
     - out
     - 1
     - The block takes a hint at the next edge. Register output.
   * - ``hint_queue``
     - in
     - 6
     - Send queue of the hint.
   * - ``hint_key``
     - in
     - 32
     - Memory key of the hint.
   * - ``hint_addr``
     - in
     - 64
     - Start address in bytes.
   * - ``hint_length``
     - in
     - 32
     - Length in bytes.
   * - ``fetch_valid``
     - out
     - 1
     - A line fetch is requested. Register output.
   * - ``fetch_ready``
     - in
     - 1
     - The host read engine takes the fetch at the next edge.
   * - ``fetch_id``
     - out
     - 6
     - Miss-status entry index, returned with the fill. Always below ``MISS_ENTRIES``.
   * - ``fetch_key``
     - out
     - 32
     - Memory key of the line.
   * - ``fetch_line``
     - out
     - 30
     - Line index (page index divided by four).
   * - ``fill_valid``
     - in
     - 1
     - A line fill is offered.
   * - ``fill_ready``
     - out
     - 1
     - The block takes a fill at the next edge. A flop gated by the synchronized reset.
   * - ``fill_id``
     - in
     - 6
     - Entry index of the fetch that this fill answers.
   * - ``fill_data``
     - in
     - 256
     - The line. Word *w* of the line is ``fill_data[64*w +: 64]``.
   * - ``fill_error``
     - in
     - 1
     - The host read failed. ``fill_data`` is ignored.
   * - ``s_axi_aw*``
     - 
     - 
     - ``awvalid`` (in), ``awready`` (out), ``awaddr[11:0]`` (in), ``awprot[2:0]`` (in, ignored).
       AXI4-Lite, ``axi_clk``.
   * - ``s_axi_w*``
     - 
     - 
     - ``wvalid`` (in), ``wready`` (out), ``wdata[31:0]`` (in), ``wstrb[3:0]`` (in).
   * - ``s_axi_b*``
     - 
     - 
     - ``bvalid`` (out), ``bready`` (in), ``bresp[1:0]`` (out).
   * - ``s_axi_ar*``
     - 
     - 
     - ``arvalid`` (in), ``arready`` (out), ``araddr[11:0]`` (in), ``arprot[2:0]`` (in, ignored).
   * - ``s_axi_r*``
     - 
     - 
     - ``rvalid`` (out), ``rready`` (in), ``rdata[31:0]`` (out), ``rresp[1:0]`` (out).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Held 0 in functional mode.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``axi_clk``.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Tied low in the RTL until scan insertion.


Handshakes
----------

Every ``ready`` and every ``valid`` that the block drives depends on flops only, never on an input
in the same cycle. ``lookup_req_ready``, ``hint_ready``, ``fill_ready``, ``fetch_valid`` and
``lookup_rsp_valid`` are flop outputs, at most gated by the synchronized core reset, and the AXI
readies are decoded from the slave's state flops. The block never waits for a ``valid`` before
raising its ``ready``.

On the input links (lookup request, hint, fill) the block takes whatever is on the port at an
edge where ``valid`` and ``ready`` are both high. It does not rely on the source holding
``valid`` or the payload between transfers, so a source may withdraw an offer.

On the fetch link the block holds ``fetch_valid`` and the payload unchanged from the cycle it
raises ``fetch_valid`` until the edge where ``fetch_ready`` is high.

The lookup response has no ready. ``lookup_rsp_valid`` is high for exactly one cycle per response,
and the ATU samples it at the next edge. Responses return out of order and are matched by tag.
The ATU must not reuse a tag while a lookup with that tag is outstanding, because the block does
not check for it.

Lookup requests
~~~~~~~~~~~~~~~

The block decides two cycles ahead which operation owns each slot of its pipeline, and
``lookup_req_ready`` is high in cycle *n* - 1 exactly when the slot of cycle *n* is open to a
demand lookup. ``lookup_req_ready`` is low in cycle *n* - 1 when any of these holds:

- the core is in reset or runs its tag walk (after a reset or in a flush), or a flush is pending;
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

``hint_ready`` is low while the core is in reset or walks its tags, while a flush is pending, and
while the block expands the previous hint into prefetch candidates. A hint with ``hint_length`` = 0
is accepted and has no other effect. Hints have no response. Their effect is visible only as fetch
requests and in the counters.

Fetch requests
~~~~~~~~~~~~~~

The block requests a line when a demand miss or a prefetch probe allocates a miss-status entry.
``fetch_id`` names the entry, and ``fetch_key`` and ``fetch_line`` the line. The fetch register is
loaded at the edge after the allocation if it is empty or is emptied at that edge. For a demand
lookup sampled at edge *t* that allocates an entry, ``fetch_valid`` is high in cycle *t* + 3 at the
earliest. Entries whose fetch could not be loaded at once wait and are sent later in order of
entry index. While an entry is pending its line is fetched once, so the block never holds two
outstanding fetches for one line.

Fills and wake-ups
~~~~~~~~~~~~~~~~~~

``fill_ready`` is high in every cycle in which the east-edge fill register is empty. It is low
while that register holds a fill, during a core reset and until the tag walk that follows it has
ended, and during the tag walk of a flush. A fill sampled at edge *a* leaves the register at edge
*a* + 1 at the earliest, so the next fill can be sampled at edge *a* + 2. Fills enter the pipeline at
least six cycles apart, so the port takes at most one fill in six cycles in steady state.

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
order and responds on B once both have been taken. It handles one write and one read at a time,
and each in turn. Responses are ``OKAY`` (``2'b00``) or ``SLVERR`` (``2'b10``). ``s_axi_awprot``
and ``s_axi_arprot`` are ignored, and so are address bits [1:0]. Every writable field sits in byte
0, so a write changes a register only when ``wstrb[0]`` is high, and the other strobes have no
effect. While ``axi_rst_n`` is asserted, and until its synchronizer has released, ``awready``,
``wready`` and ``arready`` are low and ``bvalid`` and ``rvalid`` are low.


Registers
---------

Registers are 32 bits wide at byte addresses. A read of an unmapped address returns 0 with
``SLVERR``. A write to an unmapped address is ignored and answered with ``SLVERR``. A write to a
read-only register is ignored and answered with ``OKAY``. Fields not listed read 0.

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
     - [0] ``prefetch_enable``. [1] ``flush``: writing 1 starts a flush, reads 1 while it is
       pending or running.
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - [0] ``walk_busy``. [1] ``flush_busy``. [13:8] miss-status entries in use. [19:16] park
       slots in use.
   * - 0x00C
     - ``PAGE_SHIFT``
     - RW
     - 12
     - [5:0] log2 of the page size in bytes, 12 to 32. A write of any other value is ignored
       (``OKAY``).
   * - 0x010
     - ``PREFETCH_DISTANCE``
     - RW
     - 4
     - [3:0] lines that the sequential detector runs ahead, 1 to 15. A write of 0 stores 1.
   * - 0x014
     - ``PREFETCH_RESERVE``
     - RW
     - 2
     - [4:0] entries kept for demand misses while one is parked, 1 to ``MISS_ENTRIES``. A write of
       0 stores 1. A write above ``MISS_ENTRIES`` is ignored (``OKAY``).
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
snapshots return to 0 at a core reset or an AXI reset. Counter addresses run from 0x100 to 0x15C,
and 0x160 to 0xFFC are unmapped.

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

A flush is started by writing ``CONTROL`` with bit 1 set. The write is ignored while a flush is
pending or running and while the core is in reset. From the write onward ``CONTROL[1]`` reads 1,
and ``STATUS[1]`` reads 1 once the core has taken the request, until the walk that ends the flush
has finished. ``prefetch_enable`` is written by the same write.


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
     - No fill is taken during a walk, because ``fill_ready`` is low. A walk after a flush starts
       only when no entry is pending, so no fill is owed then.
   * - Probe against demand on one line
     - Whichever reaches the miss-status compare first allocates. A demand lookup that comes second
       merges. A probe that comes second is dropped. In both orders exactly one fetch is sent for
       the line.
   * - Probe against demand on the last free entry
     - Whichever reaches the compare first takes the entry, and a demand lookup that comes second
       parks. While any demand lookup is parked, a probe allocates only if more than
       ``PREFETCH_RESERVE`` entries are free.
   * - Fill error
     - The line is not installed, no line is evicted and the pseudo-LRU bits are unchanged. Every merged lookup is answered with
       ``lookup_rsp_error`` = 1 and entry 0. The entry is released, and the next lookup to the line
       allocates an entry and fetches it again.
   * - Stray fill
     - Accepted, dropped and counted. It never answers a lookup, and a later fill for the same id is
       judged afresh.
   * - Two hints to one queue
     - Hints are processed in the order they are accepted. A hint sees every detector update made
       by the hints to its queue accepted before it, however close they are. Hints to different
       queues do not interact, and the order of their fetch requests is free.
   * - AXI access against core reset
     - Accesses complete normally. From three ``clk`` cycles after ``rst_n`` falls until the walk
       after the reset has ended, every counter reads 0 and ``STATUS[0]`` reads 1. ``CONTROL``,
       ``PAGE_SHIFT``, ``PREFETCH_DISTANCE`` and ``PREFETCH_RESERVE`` keep their values, and writes
       to them take effect. A flush written while the core is in reset is ignored. Within three
       ``clk`` cycles of either edge of ``rst_n`` the order is free.
   * - Core traffic against AXI reset
     - The core keeps running and sees the default register values from two ``axi_clk`` cycles
       after ``axi_rst_n`` falls. An AXI reset never starts a flush, and a running flush completes.
   * - Flush against traffic
     - ``lookup_req_ready`` and ``hint_ready`` are low from at most eight ``clk`` cycles after the
       later of the write address and write data transfers, until the flush ends. Lookups accepted before then, and parked ones,
       still allocate, are fetched and filled, and are answered normally. Fills are taken while
       entries are pending. Prefetch candidates are discarded, and no probe allocates. When no
       entry is pending and the park buffer and the first three pipeline stages are empty, the
       tags and the detector states are walked to invalid (256 cycles). Then ``flush_busy`` falls
       and the ports reopen. The first lookup to any line after the flush misses.


Reset at the ports
------------------

``rst_n`` and ``axi_rst_n`` must each stay asserted for at least 8 ``clk`` cycles (4 ``axi_clk``
cycles), alone or together.

From three ``clk`` cycles after ``rst_n`` falls, ``lookup_req_ready``, ``hint_ready``,
``fill_ready``, ``lookup_rsp_valid`` and ``fetch_valid`` are low, and they stay low until the tag
walk has ended. The walk ends at most 264 ``clk`` cycles after the first ``clk`` edge at which
``rst_n`` is high, and the first lookup after it is taken at the first edge where
``lookup_req_ready`` is high. Every line is then invalid, every counter reads 0 and every detector
is cleared. The register values in ``axi_clk`` are kept.

From two ``axi_clk`` cycles after ``axi_rst_n`` falls until two ``axi_clk`` cycles after it rises,
the AXI port takes no transfer and drives no response, and the registers read their reset values
afterwards. An AXI transfer that was in progress when ``axi_rst_n`` fell is abandoned, and the
master must start it again.

The host read engine shares the core reset, so it has no fetch outstanding after one. Outputs
are undefined until a reset has acted, so a testbench judges none before then.
