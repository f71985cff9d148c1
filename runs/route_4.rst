Fourth layout, the first routed layout from the frozen RTL
==========================================================

This run is ``make final`` on the flow of commit 6a3d0bd and the frozen RTL (content of c5a5eaf),
from synthesis, on 8 threads, followed by ``signoff run signoff/lowland_tpf.toml -j 11 --record``
(no ``--only``, both modes) and ``make own-checks`` on its final database. Its flow differs from
route_3 in three ways: placement at 45% target density with a site of padding each side, global-route
capacity held back per layer (M2 0.5, M3 0.4, M4 0.3, M5 to M7 0.15, in place of 0.25 on every
layer), and detailed routing capped at ten iterations.

.. image:: route_4.png
   :width: 70%

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Utilization
     - WNS func SS (ps)
     - Notes
   * - place
     - 38,690
     - 0
     - 52.7%
     - +42.1 (ideal clocks)
     - 8,256 flops
   * - cts
     - 47,399
     - 158
     - 55.0%
     - +15.5
     - 1,164 leaf delay buffers over two balance rounds
   * - grt
     - 48,097
     - 220
     - 55.3%
     - -6.9 (TNS -14.3 ps)
     - 0 overflow, 22.7% usage, wire 646,008 um
   * - route
     - 48,097
     - 220
     - 55.3%
     - -7.3 (flow estimate)
     - 1 router violation left (M3 spacing) after ten iterations, wire 547,501 um

The per-layer adjustment moved wire off M2 and M3: the global route's usage read M2 40.9%, M3 37.5%,
M4 32.5%, M5 14.0%, M6 21.7%, M7 2.2%. Detailed routing took about three hours on 8 threads. Its
violations fell 17,706, 3,099, 2,110, 319, 181, 146, 71, 68, 14, 5 and 1; the first three
iterations took 20 to 32 minutes each, the later ones 5 to 19 minutes with one to three threads busy.
route_3 stood at 33,997 after its first iteration and 4,517 after its fifth.

Sign-off
--------

``SIGNOFF FAIL lowland_tpf (not signed off): 22 passed; failed: rtl, ir, slack, clocks, electrical,
record; open: gatesim``. The failures of rtl, ir and record, and of port skew under clocks, are pending
rows that no longer fail (the command asks for their removal); the rows were written for route_1.
What fails on this layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - setup/func/SS
     - -7.3 ps, 3 of 18,183 endpoints, 9.2 ps in all
     - ``u_issue.l1_line[8]`` to ``u_miss_table.early_match[22]``
   * - output_setup/func/SS
     - -7.3 ps, 2 of 192 outputs, 8.2 ps in all
     - ``u_miss_table.fetch_key[20]`` to port ``fetch_key[20]``
   * - hold, both modes
     - -21.2 ps at SS (3 endpoints), -17.1 ps at TT (2), -16.8 ps at FF (11)
     - scan inputs: ``u_response.l4_error`` to ``u_miss_table.entry_line[63]/SI``
   * - slew, both modes
     - 70 pins over 320 ps at SS (worst 375.9 ps), 14 at TT and FF
     - ``_38119_/A2`` and ``_37350_/A2``
   * - clock slew at TT, both modes
     - 65.5 ps against 60 ps, 16 of 8,256 clock pins
     - ``u_issue.port_line[10]/CLK``
   * - gatesim, synthesized netlist
     - 12 tests fail with initial states seed1 and seed2; all pass on the final netlist
     - ``AXI response in reset`` at the third ``axi_clk`` edge

Passed, among others: DRC (0), LVS, routing (0 router violations read by sign-off), equivalence,
structure, crossings, placement, grid, IR drop 1.12% on VDD (7.83 mV) and 0.91% on VSS, power
50.08 mW (44.68 mW macros, 2.76 mW clock), port skew 46.7 ps against 58.8 ps, bench, coverage 100%
lines and branches, mutants, sdc, exceptions, constrained, corners, goals. Mean clock arrival at the
registers at SS: 394.8 ps on ``clk`` and 384.2 ps on ``axi_clk``. The 19 figures of this run are in
``runs/signoff.csv``.

The worst setup path runs from the issue tree's ``l1_line[8]`` through two placement buffers with
fanouts of 9 and 25 and a NOR4/NAND4/NOR4 compare into ``early_match[22]``, 1,064 ps of data,
and its capture clock arrives 51 ps before the launch clock. The output path from
``fetch_key[20]`` spends 236 ps in two placement buffers on its way to the port. The two worst hold
misses are on scan inputs (SI), which sign-off also times in the functional mode; the others, within
5 ps, include data inputs (``u_counters.event_q[1]``, counter snapshots into ``u_csr``).

The gate-level failure on the synthesized netlist comes from the bench, not the netlist: its AXI
monitor counted the initial reset's fall at edge 0, one edge before the first edge that samples it,
so with a random initial ``rvalid`` or ``bvalid`` of 1 it judged the value one edge too early (a
trace of seed 1 shows ``rvalid`` cleared by the third edge, as the specification's section Resets
gives). The same seeds passed on the final netlist; why was not traced. With the monitor corrected,
a rebuild of the same gate-level bench in the build folder passed ``axi``, ``workload`` and
``resets_axi`` on the synthesized netlist with seeds 1 to 3.

Own checks
----------

``make own-checks`` on the final database: all pass. 0 instances off the approved list, SLVT 0.5%
of 48,097 standard cells; all 8 chains (8,256 scan flops) shift a 1,204-bit pattern back; no unknown
control output in 867 ``clk`` cycles after both resets; starting utilization 52.2%, placed 52.7%;
idle standard-cell power 0.644 mW, 14.0% of the workload's 4.604 mW (typical corner); clock report
in both modes at three corners.

ECO round
---------

``make signoff-eco`` was started on route_4's final database against its sign-off parasitics (flow
of commit ae946b6). Repair on those parasitics began at -7.3 ps setup and -21.2 ps hold, mended 37
slew violations (26 buffers, 6 resized cells), one setup endpoint (a Vt swap) and 142 hold endpoints
(132 buffers, with 5 ps of margin at both corners), and left 342 nets to reroute. Its detailed route
then worked over the whole die: 2,183 violations after the first iteration (31 minutes) and 1,937
at 40% of the second (16 minutes more). It was stopped there, so the round has no database and no
sign-off; the new cells' pins under the existing wires are the likely cause of the violations, which
was not checked.
