Lowland-TPF design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases through
it. Rows R1 to R13 are the faults found then. Rows S1 to S5 come from the review of the changes that
followed, which moved the L0 schedule, the park buffer and the pipeline depth. Rows C1 to C4 come
from the review of the clock plan after the first routed layout from the frozen RTL (run route_4),
and C5 from the clock report of the next one (route_5). Rows H1 to H4 come from the review of release
1.0 (route_7) against the requirements. Rows P1 to P5 are the faults that the review of the
clock-power work for release 1.3 found before any trial, and P6 is its plan (Clock tree, Clock
power). P7 is the signal-slew fault that trial H, the plan's first routed run, found. Each row gives the failing case, its
severity, the fix now in the specification (or why there is none), and what covers it. Testbench
runs are named by their ``+test`` argument, and protocol model runs by their ``make model`` name.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - Three misses to line X enter L0 in the three cycles before X's fill. The waiter count still
       reads 0 when the fill is scheduled, so no wake-up slots follow it and the three lookups are
       never answered.
     - Every fill is followed by four wake-up slots, whatever the count, and unused ones are
       bubbles. The count is read at the fill's L2, after the last merge ahead of it, and the
       waiter word is held in flops from L4.
     - ``pipeline_plan_wake`` (counterexample), ``pipeline``; ``races``
   * - R2
     - high
     - A fill and a hit are accepted at the same edge. The fill and its wake-ups take L0 first and
       the hit is answered at edge *t* + 11. The port has 21 ps to lower ``ready`` in time, and
       misses replaying through L0 while the table is full starve hits for tens of cycles.
     - The L0 owner is decided two cycles ahead and ``lookup_req_ready`` is a register, so an
       accepted lookup always enters L0 in its own slot. Misses without an entry wait in the park
       buffer and re-enter only behind a fill.
     - ``workload`` (``hit_latency_cycles``, ``lookups_per_cycle``), ``races``, ``full_table``
   * - R3
     - high
     - Misses to new lines A and B reach the table in back-to-back cycles and both take the free
       entry chosen a cycle ahead. B overwrites A, A is never answered and its line is installed
       under B's key.
     - A registered select names the next entry. When a cycle allocates, the next select is the
       lowest free entry other than the current one, counting an entry released in that cycle.
     - ``pipeline_plan_select`` (counterexample), ``pipeline``; ``races``, ``full_table``
   * - R4
     - high
     - With ``prefetch_reserve`` = 2 probes keep only 30 of 32 entries busy (3.72 per entry), and an
       entry freed at the fill's release waits for a later probe.
     - The reserve applies only while a demand miss is parked. An entry released at L2 is free for
       the probe in the next slot, and the candidate queue holds its head while no entry is free, so
       a probe is ready for almost every release. The turnaround is seven cycles when the probe
       rides the slot after the fill, and nine or ten when a demand lookup owns that slot. The
       workload run meets the goal as an average.
     - ``workload`` (``translations_per_us``, ``miss_entries``)
   * - R5
     - high
     - In gate simulation the idle flops start at 0 and every root gate is shut. ``rst_n`` is low
       but no edge reaches the gated groups, the walk never starts and the first lookup hits a
       power-up tag.
     - Every gate enable includes its domain's synchronized reset. Synchronizers and enable logic
       are on the ungated clock. The minimum reset length (8 ``clk`` cycles) covers the
       synchronizer, the gate latch and one reset edge of the slower clock.
     - ``resets`` (reset with every group idle, first lookup misses); sign-off gate simulation
   * - R6
     - high
     - ``MISS_ENTRIES`` is set to 48 to reach the cell count, but the waiter macro has 32 words.
       Entries 8 and 40 share a word, and entry 8's fill answers entry 40's waiters with the wrong
       line.
     - ``MISS_ENTRIES`` is 24 to 32 and elaboration fails on any other value. The stray check
       compares all six bits of ``fill_id``. A missed cell count corrects the plan, not the
       parameter range.
     - Elaboration seen to fail on 33; ``errors`` (fills for an id at or above ``MISS_ENTRIES`` and
       for an id with no fetch)
   * - R7
     - high
     - The table is full and four accepted lookups are parked when a flush stops allocation. They
       never allocate, the walk waits for an empty pipeline, and ``lookup_req_ready`` stays low for
       ever.
     - A flush stops only new lookups, hints and probe allocations. Accepted and parked lookups
       still allocate and complete, and the walk starts when the table, the park buffer and L0 to
       L2 are empty.
     - ``messages_plan_flush`` (counterexample), ``messages``; ``flush``
   * - R8
     - high
     - Clock gates that synthesis inserts have their test enable tied low. In shift their enables
       come from shifting flops, gated registers miss edges and the chains are corrupted. A flow
       that holds ``scan_en`` at 1 also times no shift path.
     - The flow ties the test enable of every gate to ``scan_en``, and its own constraints leave
       ``scan_en`` and ``test_mode`` free so shift paths are repaired. Sign-off holds them by case
       analysis.
     - Scan shift simulation through every chain on the final netlist (all eight chains returned
       their pattern on route_4); sign-off timing in ``scan_shift`` (route_4: setup met, hold
       -21.2 ps at SS over 3 endpoints, listed)
   * - R9
     - medium
     - Hints to one queue two cycles apart: the second reads the state macro at the edge where the
       first's write lands and gets the old word. Interleaved queues never build confidence.
     - Bypass from H2 and H3, for hints one and two cycles apart. The macro model returns the old
       word on a read of the address being written.
     - ``prefetch`` (two interleaved queues both prefetch ahead of demand)
   * - R10
     - medium
     - Static IR drop with one feed point per bump reads about 2.1% (1.24 W/mm2 scaled from 2.7% at
       1.6 W/mm2), and about 3.6% over the tag cluster, against 2%.
     - Each bump feeds several points on the straps under its 16 um pad, and the M8 and M9 straps
       are sized for 1.5%.
     - Sign-off IR check with the bump model as sources. The first routed run (route_1) read 7.80%
       on VDD and 7.59% on VSS; with the dense M8 and M9 mesh, route_4 reads 1.12% and 0.91%
   * - R11
     - medium
     - A root gate needs its enable about 250 ps before the edge. From ``hint_valid`` (590 ps in)
       only 230 ps remain for about 290 ps of wire and logic, so a hint can be taken into a shut
       gate and lost.
     - Port input registers and their valid flops are on the ungated clock, and each group opens
       from registered valids a cycle before it needs the edge.
     - ``idle`` (a lookup and a hint in the first cycle after an idle period); placed timing of the
       enable paths at SS
   * - R12
     - medium
     - The goal of 3.96 translations per microsecond per entry is below the 4.0 that 128 M/s at 32
       entries implies.
     - Not changed. 4.0 needs the next fetch in the cycle its fill arrives, which registered ports
       exclude (650 + 650 ps is more than 1,176 ps). The goal bounds the turnaround beyond the
       host read to eight cycles.
     - ``workload``
   * - R13
     - medium
     - The locked cell ceiling of 100,000 lets the size check pass three times the planned count.
     - Not changed. The ceiling is twice the estimate because synthesis settings alone move the
       count by half. The count is held to 50,000 by choosing ``MISS_ENTRIES``, and the outline is
       fixed from the measured area at RTL freeze.
     - Cell count at first synthesis and after routing, in the README
   * - S1
     - high
     - Nine lookups to uncached lines are accepted back to back while every entry is pending. The
       park buffer of four fills while three more misses are still in the pipeline, and the fifth
       parked miss has nowhere to go.
     - Eight park slots. ``lookup_req_ready`` counts the used slots, the lookups in L0 to L2 and
       the one that may arrive, so every accepted lookup has a slot.
     - ``pipeline_plan_park`` (counterexample), ``pipeline_one_entry``; ``full_table``
   * - S2
     - high
     - With a registered ``ready``, a schedule decided one cycle ahead is decided too late for the
       slot it commits, and a waiter count taken when the fill is scheduled misses the lookup that
       is in L0 at that time.
     - The owner of slot *n* is decided in cycle *n* - 2. Four wake-up slots are reserved for
       every fill.
     - ``pipeline``; ``races`` (lookups sampled in each of the edges around a fill's)
   * - S3
     - medium
     - The skew between ``clk`` and ``axi_clk`` at the block pins is not budgeted, so the timed
       crossing between the two clocks can fail at the top even when it passes in the block.
     - The integration notes limit that skew to 20 ps, and the constraints add it to the
       uncertainty of every path between the two clocks in both directions.
     - Sign-off timing in ``func`` with the block constraints
   * - S4
     - high
     - An entry takes more than eight cycles from its fill to its next fetch, so the sustained rate
       falls below 3.96 per entry.
     - A probe in the slot after the fill takes the released entry one cycle after the release.
       The next fetch is sampled at edge 7 after the fill's. A demand lookup in the slot after the
       fill holds the probe back by its entry credit, to edge 9 or 10, so the sustained rate meets
       the goal only as an average (workload run: 3.962).
     - ``workload`` (``translations_per_us``)
   * - S5
     - high
     - A pipeline of seven stages L0 to L6 answers a hit seven cycles after the request is sampled,
       against the six-cycle goal.
     - One stage removed (L0 to L5), and latency defined between the sampling edge of the request
       and that of the response.
     - ``workload`` (``hit_latency_cycles``), ``races``
   * - C1
     - high
     - The tree builder moves each register-level gate to the centre of its registers. The 32 entry
       gates of the miss-status table gate registers spread over the whole table, so they and the
       root buffers of their trees stack 75 cells in a 7 x 4 um spot. Detailed routing of route_4
       spent most of its three hours there.
     - Gates closer than 4 um to each other are set out on a 4 um lattice around their mean, with
       the buffers that they drive (Clock tree).
     - Detailed-route record of route_5 (violations by place and iteration)
   * - C2
     - medium
     - Registers hung on an upper level of a tree, and leaves with long wires, reach 65 to 83 ps of
       clock-pin slew, over the 60 ps limit at TT, even at the largest buffer.
     - Drivers over 50 ps at SS are sized up, and pins that stay over move to a buffer of their own
       at their centre, before and after the leaf balance. On the routed layout the ECO stage swaps
       the driver of any clock net over 57 ps at SS to a faster flavour, and its own driver where
       it is already SLVT.
     - Sign-off ``clocks`` (slew at TT); clock report (fails over 60 ps at any corner and mode)
   * - C3
     - medium
     - The leaf balance delays any leaf ahead of the late tail, and so delays the launch clock of a
       path as readily as its capture clock. In route_4 it added 46 ps and 62 ps to the launch of
       the two worst setup paths (``early_match`` and ``fetch_key``).
     - Setup repair at global route now works in the functional mode with a 35 ps margin, so it
       sees these paths. No slack-aware balance is planned.
     - Sign-off setup at SS
   * - C4
     - low
     - ``axi_clk`` drives 278 registers and reaches them in about 120 ps, against about 400 ps for
       ``clk``. The chain of ``BUFx4`` at its pin that matches the two means holds about 270 ps of
       delay that ``clk`` does not share, and the means drift apart across corners.
     - Accepted. The chain scales with the corner like the ``clk`` tree, and the two means stay
       within 8 ps at SS, TT and FF in route_5 (Clock tree). The paths between the clocks carry the
       20 ps pin skew in their uncertainty besides. The clock-path slew step on the global route
       comes after the balance: on route_9, where nothing rebalanced after it, the ``clk`` mean was
       47.0 ps after the ``axi_clk`` mean at SS (33.5 ps at TT, 28.3 ps at FF). The global-route
       stage now adds ``BUFx4`` at the earlier clock's pin after each pass of the step until the
       means at SS on its parasitics differ by less than 15 ps (route_10's first pass: 47.6 ps to
       -2.1 ps). On route_10's hand-off database the clock report reads the ``clk`` mean 4.4 ps
       before the ``axi_clk`` mean at SS, 4.8 ps at TT and 2.2 ps at FF, and sign-off passes the
       crossing. The cost is hold on the paths from the ``clk`` counters into ``axi_clk``
       registers, which the earlier ``axi_clk`` had covered: the ECO round repaired 46 of them with
       flavour swaps, and the worst hold at FF ends at +5.0 ps on one.
     - Clock report (difference of means at each corner); sign-off setup and hold across the
       crossing
   * - C5
     - medium
     - Inside the tree, buffer and gate inputs see far more slew than the clock pins: on route_5 up
       to 143.6 ps at SS at the buffers below the miss-table group gate (``ICGx2``, three loads on
       long wires) and 124.3 ps at the macro clock buffers of the issue tree, 47 pins over 60 ps at
       TT. Slow edges there widen the tree's on-chip variation, which the 5% derate covers only on
       average.
     - The constraints limit the transition at every pin of the clock network to 60 ps at every
       corner. The clock stage reads every pin of the network, sizes drivers and clock gates up and
       cuts long wires with new buffers until none is over 50 ps at SS (Clock tree). On route_8 the
       worst pin of the network still read 72.9 ps at SS after the ECO (route_7: 144.0 ps), because
       the global router took three nets far off the estimate's tree. The global-route stage now
       repeats the step on the global route's own parasitics, to 48 ps at SS, after the first and
       the final global route. On route_9 the step left 8 pins on 3 nets over 48 ps at its last
       measure (54.3 ps), and after routing and the ECO the clock report read every pin of the
       network within 47.7 ps at SS at the tree pins and 56.2 ps at register clock pins, 50.4 ps
       at TT (sign-off: 50.4 ps at TT). On route_10 the step's last measure found no pin over
       48 ps (46.1 ps), and the clock report read 48.8 ps at the tree pins and 47.3 ps at register
       clock pins at SS, 41.0 ps at TT (sign-off: 41.0 ps at TT).
     - Clock report (every pin of the network, fails over 60 ps at any corner and mode); sign-off
       ``electrical`` (the constraints' clock-path limit)
   * - H1
     - high
     - The approved-list script removed the fractional drives xp33, xp5 and xp67 only, and the kit
       also has xp2, xp25 and xp75. Release 1.0's routed netlist held 3,208 instances of
       ``A2O1A1O1Ixp25``, ``NAND4xp25``, ``NOR4xp25`` and ``NOR4xp75``, and the cell-list check,
       which reads the same list, passed it.
     - Every fractional drive goes, fillers aside, and the check also refuses a fractional drive by
       its name (Cell list). The RTL was synthesized again on the corrected list and rebuilt
       (route_8).
     - Cell-list check, and its bad case with one ``NAND4xp25``
   * - H2
     - medium
     - The timing models give each output only its latest clock-to-output. ``lookup_req_ready``
       can change 228.5 ps earlier at SS, so a top that times hold from the models reads it that
       much later than it can change.
     - An early model beside the late one at each corner, with each output's earliest change
       (integration notes, Timing views). No port changes.
     - ``make own-views`` (early and late models against flat timing, and in a top), and its bad case
       with a changed early arc
   * - H3
     - medium
     - The ECO's hold passes at FF and TT see only their own corner, so a swap to a slower flavour
       there is not checked against setup at SS.
     - Each pass runs a functional SS session beside it that makes every swap and keeps it only if
       the paths it moves still meet the setup margin (Timing closure).
     - ECO logs (setup after each swap); sign-off setup at SS
   * - H4
     - low
     - An unused macro output is a bare pin whose end-of-line keep-out reaches the free M4 tracks
       beside it. route_6 and route_7 ended detailed routing with one such violation at the waiter
       macro, mended only by a recorded route of that layout.
     - The route stage obstructs the tracks beside every unused macro output (Timing closure). The
       recorded repair stays as a checked fallback.
     - Sign-off ``routing``; the route stage's violation count
   * - P1
     - high
     - The clock-power bound is a goal in both sign-off configurations. If the new base misses it
       and the miss is listed, sign-off reads SIGNOFF OPEN and ``--release`` cannot pass, so a block
       that is not signed off could take the place of release 1.2, which passes everything.
     - Release 1.3 is made only on SIGNOFF PASS in both configurations and a ``--release`` run with
       nothing open. Otherwise release 1.2 stays the hand-off, and the new base's figures go into
       its run record and the README as a listed miss. On route_11 both configurations read SIGNOFF PASS with ``--record`` (``runs/route_11.rst``, ``runs/reserve_range_3.rst``).
     - The release's ``--release`` run; README status
   * - P2
     - high
     - Changing the ECO round for run time after the new base is signed off would change an input of
       the ECO stage, so the signed-off base would no longer be what ``make signoff`` builds, and
       "as good as before" had no measure.
     - Every flow change, the ECO round's included, is settled before the build of record, which is
       one ``make signoff`` in a clean clone, and the base's sign-off, records and repeat runs come
       from its build folder. Batched swaps count as good only if, on one database, they end with no
       more swaps and no worse worst setup and hold in each mode and corner than one swap at a time.
       On route_10's final database the batched round made 42 swaps against 47 with setup no worse,
       but ended 0.014 ps lower in worst hold at FF (5.012 against 5.026 ps), which is listed. The build of record, route_11, ran every flow change settled: its ECO round made 0 swaps in 4.8 minutes, and ``make signoff`` took 4 h 07 min.
     - One database through both ECO rounds; the timed ``make signoff``
   * - P3
     - medium
     - Trials judged at the clock stage and the global route cannot see what the new tree costs in
       detailed routing (102 to 169 minutes, 28 GB of 47 GB) and in the ECO round (about 1.7 minutes
       a swap), which decide whether ``make signoff`` fits in 5.5 hours. The flow's slew targets and
       margins were set by correlation on the old clock wiring.
     - The adopted plan goes once through detailed routing and the ECO round before the build of
       record, against route_10 (route time, peak memory, swaps). No two detailed routes run side by
       side. The parasitics correlation is repeated if the clock wires' layers or rules change. Trial H routed in 137 minutes at 27.9 GB and route_11 in 160 minutes at 28.4 GB; trial H also showed a signal-slew miss, row P7.
     - The trial's route and ECO logs; the correlation run where it applies
   * - P4
     - medium
     - The ``clk`` and ``axi_clk`` means are balanced at SS only, and the match holds at FF only
       because both trees are chains of buffers that scale alike. Fewer buffer levels or longer upper
       wires remove that reason, and the worst hold at FF already sits at its 5 ps margin on the
       crossing that the means set.
     - Trials report the difference of the means and the crossing's worst hold at SS, TT and FF, and
       the balance adds a buffer only while it brings the worst corner's difference down. On trial H
       the clock report reads 3.1, 4.4 and 6.9 ps at SS, TT and FF, and the crossing needed no hold
       swap (worst hold +5.2 ps at FF). On route_11: 2.9, 4.3 and 6.9 ps, no swap, +5.9 ps at FF.
     - Clock report at SS, TT and FF; sign-off hold at FF
   * - P5
     - medium
     - The power baseline was a sum by instance from the integration notes, not sign-off's
       ``clock_power_mw``. Idle power by kind was in no report, and two different workload figures
       (sign-off's 5.81 mW and the idle check's 5.008 mW) were mixed in the idle argument.
     - The goal is 0.85 times sign-off's ``clock_power_mw`` on release 1.2's layout. The idle check
       also writes its power by instance, and the idle headroom is stated in the check's own terms:
       with idle unchanged its workload figure may fall to about 4.35 mW before 15%, and idle may not
       rise.
     - The clock power table of release 1.2 (runs/clock_power_1.rst); the idle check's file
   * - P6
     - medium
     - On release 1.2 a third of the clock network's 3.18 mW at TT is in cells that only add delay:
       104 ``BUFx12f`` in the tree builder's chains (0.54 mW) and 1,310 ``BUFx4`` of the leaf
       balance (0.55 mW). The chains sit above the gated trees, 20 of them on the free-running path,
       and the leaf balance repeats one chain for every leaf behind a gate.
     - The chains are taken out after the build, and one balance step evens the tree out on the
       timer's arrivals, putting a delay that every leaf below a tree buffer needs once ahead of that
       buffer, below the gate, with the delay cell of least power. Gating, levels, clusters, leaf
       drivers and clock layers stay (Clock power). Trial H, taken once through routing, read
       2.396 mW at sign-off and 10.3% idle, and failed only on the signal slew of one net, which is
       listed. route_11 read 2.396 mW and 10.3% and signed off.
     - Sign-off ``clock_power_mw`` goal (2.70 mW) in both configurations; idle check; clock report
   * - P7
     - high
     - Trial H handed the router 37 input pins over the global-route stage's own 240 ps target,
       because no repair followed its last full global route, and the extraction read one net's
       loads at 347.9 ps against 320 ps. The ECO round swaps flavours only and could not mend it.
     - The global-route stage repairs slew once more on its final route, with hold after it, and
       routes only the changed nets again (Timing closure). On route_11 it left no pin over 240 ps,
       and sign-off's worst signal slew read 281.6 ps. A net just under 240 ps can still read up to
       about 1.35 times that after routing, which is listed.
     - Sign-off ``electrical`` on the build of record; the stage's slew lines
