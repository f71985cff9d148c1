Eleventh layout: release 1.3's base, built in one piece
=======================================================

route_11 is the frozen RTL taken through the flow at 5a4d389: the clock stage without the tree
builder's delay chains and with the shared balance (specification, Clock tree and Clock power), the
batched ECO round and the global-route stage's closing slew repair (Timing closure). It was built by
``make signoff`` in one piece from an empty build folder in a clean clone of main at 5a4d389, on
8 threads, which also applied the reserve_range ECO to it, signed that off with
``signoff/lowland_tpf_reserve_range.toml`` (``reserve_range_3.rst``) and ran our own checks and the
views on it. Everything below ran in that clone's build folder, or in a second clone of 5a4d389
linked to the same folder.

.. image:: route_11.png
   :width: 560

Synthesis to the global route
-----------------------------

Synthesis wrote ``synth.v`` byte for byte as route_10's (39,107 cells), and placement and the clock
stage wrote the same ``place.odb`` and ``cts.odb`` as trial H, byte for byte (``clock_trials_1.rst``).
The clock stage took the tree builder's 104 chain buffers out and added 546 delay buffers in four
balance rounds (306, 165, 58 and 17; route_10: 1,307 ``BUFx4``), which took the register arrivals at
SS from 331.5 to 447.7 ps after the first round to 357.7 to 447.7 ps against a target of 373.1 ps on
the placement estimate. It matched ``axi_clk`` with 13 ``BUFx2`` at its pin: clk minus axi_clk 4.2,
6.3 and 8.1 ps at SS, TT and FF on the placement estimate. Its hold repair found 2,892 failing
endpoints and inserted 5,681 hold buffers (route_10: 3,434 and 6,495).

The global-route stage logged the same lines as trial H up to its last full route, and then the
closing slew step:

.. code-block:: text

   grt: global route, func setup -12.0 ps, func hold -2.9 ps, shift hold 13.3 ps
   grt: clock-path slew first, 9 drivers sized up, 71 buffers added, 0 nets left over the target
   grt: clock means first round 0, clk minus axi_clk at slow, typical and fast -0.2, 2.6, 5.8 ps
   grt: after repair round 2, func setup 35.4 ps, func hold 15.0 ps, shift hold 15.2 ps
   grt: final global route, func setup 16.5 ps, func hold 5.8 ps, shift hold 15.0 ps
   grt: repair and global route after clock pass 2, func setup 25.1 ps, func hold 12.1 ps, shift hold 15.4 ps
   grt: signal slew on the final route, 37 input pins over 240 ps, worst 314.7 ps at place4209/A
   grt: signal-slew repair on the final route, 28 cells added, func setup 25.1 ps, func hold 15.0 ps, shift hold 15.4 ps
   grt: signal slew after the repair, 0 input pins over 240 ps, worst 237.7 ps at _65184_/B1
   grt: clock-path slew final_check round 0, 10750 pins, worst 47.1 ps at clock_macro_106593/A, 0 pins of 0 nets over 48 ps, 0 pins not found in timing
   grt: clock means at the end at slow, clk 398.6 ps, axi_clk 397.5 ps

The stage inserted 851 more hold buffers (route_10: 939), 16 of them in the closing step, and ended
with no overflow. It added no buffer to the ``axi_clk`` chain (route_10: 2).

Detailed route, final stage and ECO round
-----------------------------------------

The router took 159 minutes (2 h 38 min 55 s by its own log; route_10: 140, trial H: 137) with a
peak of 28.4 GB, and stopped clean after its seventh iteration: 17,225, 2,474, 1,727, 88, 14, 13
and 0 violations. Its last iteration, a stubborn-tiles pass over 13 violations, took 28 minutes. The
final stage applied no recorded repair, and read 48,792 cells at 55.3% utilization.

The ECO round made no swap, in 4.8 minutes for the stage (the main pass 1.5 minutes; route_10: 47
swaps in 86 minutes, one at a time). Its slew step found one net over 304 ps, the tie cell
``_67676_`` that holds macro inputs low, whose swap it refused; every functional path met the 5 ps
setup and hold margins before the round started.

.. code-block:: text

   eco: main pass, start, func setup 31.6 ps, func hold 5.9 ps, shift hold 14.5 ps
   eco: slew, 1 nets with a pin over 304.0 ps
   eco: main pass, end, func setup 31.6 ps, func hold 5.9 ps, shift hold 14.5 ps
   eco: main pass, 0 flavour swaps in 1 batches, 1.5 min
   eco: func/fast pass, end, func/fast setup 225.3 ps, func/fast hold 5.9 ps, func/slow setup 31.6 ps
   eco: func/slow pass, end, func/slow setup 31.6 ps, func/slow hold 28.5 ps, func/slow setup 31.6 ps

Stage times
-----------

``/usr/bin/time make signoff`` exited 2 after 4 h 07 min 09 s, with a peak resident size of
29.1 GB (the router's). It exited non-zero because sign-off read FAIL on ``record`` alone: a new
layout's figures are not in ``runs/signoff.csv`` until a ``--record`` run writes them (below and
``reserve_range_3.rst``). By the output files' times, against the clean-clone run of 0997023
(route_10's flow, the same command):

.. list-table::
   :header-rows: 1

   * - Stage
     - Clean-clone run of 0997023
     - route_11
   * - Cell list, synthesis, floorplan, placement, clock stage
     - 16 min
     - 13.5 min
   * - Global route
     - 45 min
     - 37.7 min (a repeat of the stage ran beside it)
   * - Detailed route
     - 101 min
     - 160.1 min
   * - Final stage
     - 2 min
     - 1.2 min
   * - ECO round
     - 72 min
     - 4.8 min
   * - reserve_range ECO, its sources and synthesis
     - 2 min
     - 4.9 min
   * - Sign-off
     - 22 min
     - 11.8 min
   * - Own checks and views
     - 20 min
     - 13.2 min
   * - In all
     - 4 h 40 min
     - 4 h 07 min

The ECO round is no longer the largest part beside detailed routing; detailed routing is 65% of the
command. The router's time varies from run to run by more than any flow change here explains
(101, 137, 140 and 160 minutes for nearly the same design), and its stubborn-tiles iterations took
28 minutes here against 14 in trial H.

Sign-off of the base
--------------------

``signoff run signoff/lowland_tpf.toml -D layout=eco -j 5 --record --out build/signoff/base`` in the
build clone at 5a4d389, after ``make eco`` had written the base's GDS, beside the ECO configuration's
``--record`` run and the bad cases (17 minutes)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS lowland_tpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the ``lowland_tpf`` rows of ``runs/signoff.csv`` (``logic_power_mw`` among them). A first
start of this run was stopped after two minutes: the ``make eco`` ahead of it had failed at once,
since the bad cases' ``make`` in the same folder wrote the cell list's hash file at the same moment,
so the base's GDS was missing. The run above started after ``make eco`` had passed alone.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route_10 (release 1.2's base)
     - route_11
   * - ``clock_power_mw`` at TT, workload (goal at most 2.70 mW)
     - 3.179
     - 2.396
   * - Standard-cell power (``power_mw`` less ``macro_power_mw``, mW)
     - 5.807
     - 5.019
   * - Outside the clock network (``logic_power_mw``, goal at most 2.728 mW)
     - 2.629
     - 2.623
   * - Power, workload (mW)
     - 50.49
     - 49.70
   * - Setup at SS, TT, FF, func (ps)
     - +30.6, +177.8, +233.7
     - +31.6, +170.9, +225.3
   * - Hold at SS, TT, FF, both modes (ps)
     - +25.6, +15.3, +5.0
     - +28.5, +17.2, +5.9
   * - Scan shift setup at SS (ps)
     - +413.9
     - +412.2
   * - Signal slew at SS (ps, at most 320)
     - 296.3
     - 281.6
   * - Clock-pin slew at TT (ps, at most 60)
     - 41.0
     - 36.9
   * - Port register skew at SS (ps, at most 58.8)
     - 45.7
     - 48.4
   * - Static IR drop, VDD and VSS
     - 1.12%, 0.91%
     - 1.12%, 0.91%
   * - Placed cells, standard-cell area
     - 50,549, 7,329 um2
     - 48,792, 7,141 um2
   * - Wire length (um)
     - 530,878
     - 522,159

The clock network's cut is 0.783 mW (25%), and standard-cell power fell by 0.788 mW, so no power
moved from the clock into the logic (the bar is the cut less 0.1 mW).

Clock power by kind
-------------------

``make clock-power LAYOUT=eco SIGNOFF_RUN=build/signoff/base CHECKS_DIR=build/checks_base``: the
2,480 cells add up to sign-off's ``clock_power_mw``, 2.3960 mW. Against release 1.2 (``clock_power_1.rst``),
mW at TT on the workload:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2: cells, mW
     - route_11: cells, mW
   * - Leaf drivers
     - 287, 1.065
     - 287, 1.102
   * - Leaf-balance delay buffers
     - 1,310, 0.548
     - 546, 0.210
   * - Tree builder's delay buffers
     - 104, 0.538
     - 0, 0
   * - Tree buffers (trunk, root and register-gate trees)
     - 921, 0.551
     - 921, 0.569
   * - ``axi_clk`` delay chain
     - 13, 0.016
     - 13, 0.008
   * - Macro clock buffers
     - 14, 0.134
     - 14, 0.134
   * - Slew buffers, clock and global-route stages
     - 73 and 81
     - 82 and 105, 0.302
   * - Clock network
     - 3,315, 3.179
     - 2,480, 2.396

The idle check's idle run puts 0.282 mW in the clock network (release 1.2: 0.490 mW by the corrected
check), 0.267 mW of it on the ungated trunk.

Clock report and own checks
---------------------------

``make own-checks LAYOUT=eco SIGNOFF_RUN=build/signoff/base CHECKS_DIR=build/checks_base
VIEWS_DIR=build/lowland_tpf/views_base`` after that run, 13 minutes::

    check_cells: PASS (0 instances off the list, SLVT 0.2% of 48792 standard cells (limit 35%), build/lowland_tpf/eco/lowland_tpf.odb)
    scan_shift_sim: PASS (8 chains, 8256 scan flops, 1204-bit patterns at 10 ns, build/lowland_tpf/eco/lowland_tpf.odb)
    four_state_sim: PASS (0 unknown control values in 867 clk cycles after the release of both resets held 8 clk cycles, 3 lookup responses, 2 fetches, 4 AXI responses)
    utilization: PASS (starting 52.3%, placed 52.8% of 39490.3 um2 core, build/lowland_tpf/place.odb)
    idle_power: PASS (idle 0.5137 mW is 10.3% of the workload's 4.9953 mW (limit 15%), typical corner, build/lowland_tpf/eco/lowland_tpf.odb)
    clock_report: PASS (6 mode and corner pairs on build/lowland_tpf/eco/lowland_tpf.odb)
    check_views: PASS (layout, sdc, spef, liberty agree; late Liberty within 1.1 ps at SS, 1.1 ps at TT, 1.1 ps at FF of flat timing, 39.2 ps, 27.8 ps, 21.4 ps with derates; early Liberty within 1.1 ps at SS, 1.1 ps at TT, 1.1 ps at FF, a top reading both within 1.1 ps, 1.1 ps, 1.1 ps; ...)

The clock report (functional mode; scan shift reads the same):

.. list-table::
   :header-rows: 1

   * - Clock report
     - route_10
     - route_11
   * - ``clk`` registers at SS: early min, late min, mean, max, spread (ps)
     - 333.8, 394.2, 448.1, 510.3, 116.0
     - 310.3, 357.8, 399.6, 463.6, 105.8
   * - ``clk`` at TT: mean, spread (ps)
     - 330.8, 86.8
     - 293.1, 78.8
   * - ``clk`` at FF: mean, spread (ps)
     - 264.3, 69.7
     - 232.4, 63.7
   * - ``axi_clk`` mean at SS, TT, FF (ps)
     - 452.6, 335.6, 266.5
     - 396.7, 288.8, 225.5
   * - ``clk`` minus ``axi_clk`` at SS, TT, FF (ps, plan: within 15)
     - -4.4, -4.8, -2.2
     - 2.9, 4.3, 6.9
   * - Worst tree pin at SS, TT, FF (ps, at most 60)
     - 48.8, 40.5, 36.6
     - 49.1, 41.4, 38.2
   * - Clock network cells
     - 3,315
     - 2,480

.. list-table::
   :header-rows: 1

   * - Buffers
     - route_10
     - route_11
   * - Delay buffers of the leaf balance
     - 1,310 ``BUFx4`` (1,307 at the clock stage)
     - 546 ``BUFx2``
   * - Tree builder's delay-chain buffers
     - 104 ``BUFx12f``
     - 0
   * - ``axi_clk`` chain
     - 12 ``BUFx4`` at the pin, 2 from the global-route balance
     - 13 ``BUFx2`` at the pin
   * - Hold buffers (clock stage, global-route stage)
     - 7,434 (6,495, 939)
     - 6,532 (5,681, 851)
   * - ECO round
     - 47 swaps, 86 min
     - 0 swaps, 4.8 min

Repeats at 8 threads
--------------------

* Clock stage: route_11's ``cts.odb`` equals trial H's byte for byte, each built from the same
  ``place.odb`` (which equals route_10's).
* Global-route stage, with the closing slew step: run again in the main checkout's build folder from
  trial H's ``cts.odb`` (byte for byte route_11's), beside route_11's own. It logged the same
  ``grt:`` lines; a DEF written from each database is identical, and so are all 559,256 route guides.
  The ``grt.odb`` files differ in their bytes, as in trial H's repeat.
* ECO stage: run again from route_11's final-stage database in a folder of its own; it wrote the same
  ``eco/lowland_tpf.odb``, DEF, netlist and SPEF, byte for byte. Its log differs only in the main
  pass's time (1.4 against 1.5 minutes).
* The route stage was not run twice for route_11 (route_10's route stage was, ``repeat_1.rst``).

What failed or went unchecked
-----------------------------

``make signoff`` read FAIL on ``record`` alone, as a new layout does before its ``--record`` run.
``make check-scripts`` failed once on route_11's views: the early-model bad case read 23.9 ps where
its expected message allowed 24 to 25 ps; the case had failed the check, but the pattern left no
room for the model's own 1.1 ps. The pattern now allows 23 to 26 ps (38aee0c), and the whole bad-case
run, repeated in a clone of 38aee0c, saw all 21 cases fail as they must (``reserve_range_3.rst``).
The route stage was not run twice. The CI run of 31e9857 ran beside the first ten minutes of
detailed routing, niced.
