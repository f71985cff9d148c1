Clock-power trials at the clock stage
=====================================

These trials take release 1.2's placement (route_10's ``place.odb``, which synthesis and placement
rebuild byte for byte) through the clock stage only, each in a build folder of its own, and judge the
tree on the placement estimate. They test the plan in the specification (Clock tree, Clock power):
take the tree builder's delay chains out and even the tree out in one balance step that shares a
delay among the leaves below a tree buffer. Nothing here was routed.

Each figure of clock power is ``scripts/clock_estimate.tcl`` on the stage's database: the clock
network's power at TT on the placement estimate, with clock wires on M5, and every gate's output
activity taken from sign-off's workload simulation of release 1.2. On route_10's own clock-stage
database it reads 3.150 mW (sign-off on the routed layout: 3.179 mW, which also holds the global-route
stage's 81 slew buffers), and its kinds stand within 0.02 mW of sign-off's (chains 0.541 against
0.538 mW, leaf balance 0.544 against 0.548, leaf drivers 1.061 against 1.065). Setup and hold are the
stage's own summary after repair, on the flow's constraints with its 35 ps setup and 15 ps hold
margins, so they read lower than sign-off will.

Trial A ran as a probe of the delay cell before the plan was written. It kept the tree builder's
chains and swapped their 104 ``BUFx12f`` to ``BUFx4``, as the plan's first draft had it. A ``BUFx4``
driving the next one is slower than a ``BUFx12f`` driving the next one, so the chains grew and every
other leaf had to follow: the late tail moved from 447.5 to 580.7 ps at SS and the mean from 400.7 to
491.5 ps. That cut clock power by a fifth, but it lost 59 ps of setup before repair and added 647
hold buffers, so the chains go instead.

Trial B took the chains out and let the leaf balance share its delay, with ``BUFx4`` cells. It missed
setup at ``_67628_/ENA`` (-14.6 ps on the estimate, -8.8 ps in the stage's summary). That register-level
gate sits on the ungated trunk, fed from the ``clk`` pin through buffers only, and its enable comes
from the input ``fill_valid``, whose budget counts from the mean register arrival. With the chain
ahead of it gone, the gate was clocked 270 ps ahead of its registers. Trial C only counted the
balance with 24 ps a buffer instead of 20 and gave the same miss. The balance now passes a
register-level gate on the ungated trunk, so that such a gate takes its share of delay ahead of it,
and never passes a root gate or a gate below one. Trials D and E, the first runs of that change, were
stopped at the balance: the shared delay went ahead of the trunk's slew buffer, above the root gates,
and moved every register 40 to 70 ps later. The search now refuses any buffer with a root gate below
it. Trial F is that fix with ``BUFx4``, and trial G the same with ``BUFx2``, which came out about
18 ps a stage at SS against 22 ps for ``BUFx4``, at less power a picosecond.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock power (mW)
     - Chains / balance cells
     - ``clk`` at SS, mean (min to max, ps)
     - ``clk`` - ``axi_clk`` SS / TT / FF (ps)
     - Setup / hold / shift hold (ps)
     - Hold buffers
   * - route_10
     - release 1.2's clock stage
     - 3.150
     - 104 / 1,310
     - 400.7 (370.8 to 447.5)
     - 4.0 / 2.4 / 4.1
     - 13.1 / 12.1 / 14.7
     - 6,495
   * - A
     - chains to ``BUFx4``, shared balance
     - 2.519
     - 104 / 501
     - 491.5 (458.9 to 579.8)
     - -2.8 / -3.9 / -2.5
     - 14.7 / 8.1 / 14.7
     - 7,142
   * - B
     - chains out, shared balance, ``BUFx4``, 20 ps a buffer
     - 2.413
     - 0 / 421
     - 376.7 (357.6 to 450.5)
     - 5.4 / 2.9 / 3.1
     - -8.8 / 7.3 / 14.7
     - 5,652
   * - C
     - as B, 24 ps a buffer
     - 2.396
     - 0 / 352
     - 371.6 (355.6 to 445.7)
     - 0.3 / -0.8 / 0.1
     - -3.7 / 7.8 / 14.7
     - 5,480
   * - F
     - as C, delay ahead of trunk gates
     - 2.416
     - 0 / 355
     - 371.8 (356.5 to 445.3)
     - 0.5 / -0.7 / 0.2
     - 19.9 / 7.8 / 14.7
     - 5,701
   * - G
     - as F, ``BUFx2``, 30 ps a buffer
     - 2.382
     - 0 / 451
     - 368.3 (353.6 to 445.6)
     - -9.3 / -3.0 / 1.3
     - 23.9 / 12.7 / 14.7
     - 5,681

   * - H
     - as G, 20 ps a buffer (the flow at 88b920f)
     - 2.390
     - 0 / 546
     - 372.5 (357.6 to 445.3)
     - -5.1 / 0.0 / 3.6
     - 35.9 / 7.8 / 14.7
     - 5,681

The mean differences are the estimate script's, read on the stage's final database; the clock
stage's own last measure, before repair and legalization, read within 9.3 ps at every corner in
each trial. G's balance undershot with 30 ps a buffer and had not closed in its four rounds (its earliest
leaf 348.9 ps against a 373.1 ps target), so the flow takes ``BUFx2`` with 20 ps a buffer. That
setting, trial H, is the flow at 88b920f, taken through routing and sign-off (below).

Each trial ran ``flow/stages/cts.tcl`` at 8 threads with ``FLOW_BUILD_DIR`` set to its folder and a
``FLOW_SETTINGS`` file holding its four settings (``clock_balance_most 24``, ``clock_balance_rounds 4``,
``clock_balance_step`` and ``clock_delay_buffer``), then the estimate with
``CLOCK_ESTIMATE_STAGE=cts`` and ``CLOCK_ESTIMATE_ACTIVITY`` set to release 1.2's
``build/signoff/full/activity/activity.tcl``. In trial C the delay cell was meant to be ``BUFx2``,
but the clock script then set its own ``BUFx4`` after the settings were read, so C ran with
``BUFx4``; the setting now lives in ``setup.tcl``. Not judged here: global routing, detailed routing,
sign-off's power and the idle check, which come with trial H's routed layout.

Trial H through the global route
--------------------------------

Trial H is ``make grt`` in the main checkout's build folder, whose synthesis and placement came out
byte for byte as route_10's (``synth.v`` and ``place.odb``). The clock stage ran again from the same
``place.odb`` in a folder of its own at 8 threads and wrote the same ``cts.odb`` and ``cts.def``, byte
for byte. The global-route stage took 47 minutes and ended with no overflow. Against route_10's
global-route stage:

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - route_10
     - Trial H
   * - Clock power on the estimate (mW)
     - 3.229
     - 2.446
   * - ``clk`` at SS, mean (min to max, ps)
     - 428.6 (378.4 to 494.2)
     - 383.8 (342.9 to 452.8)
   * - ``clk`` - ``axi_clk`` SS / TT / FF (ps)
     - -8.1 / -7.0 / -4.0
     - 0.1 / 2.3 / 4.9
   * - Slew-step buffers, clock and global-route stages
     - 73 and 81
     - 82 and 105
   * - Setup / hold / shift hold at the end (ps)
     - -6.0 / 7.3 / 15.4
     - 25.1 / 12.1 / 15.4
   * - Cells, of them buffers
     - 50,549, 18,298
     - 48,764, 16,513

The clock power is the estimate script on each stage's database, so it holds the global-route stage's
slew buffers but reads the clock wires on the placement estimate; sign-off read 3.179 mW on
route_10's routed layout, 1.6% under its estimate here. The stage's own balance measured the means at
-0.2, 2.6 and 5.8 ps at SS, TT and FF on the global route after its first slew pass, and 2.1, 4.6 and
7.5 ps after the last, so it added no buffer. Its clock-path slew step took eight rounds after the
first route and two passes on the final route, where one round read 87.9 ps at ``_67660_/CLK`` before
the last pass left no pin over 48 ps (47.1 ps at the final check).

Trial H through routing, the ECO round and sign-off
---------------------------------------------------

After the global route, ``make signoff`` took trial H on through detailed routing, the final stage,
the ECO round (batched, the flow at ddac9b4), the reserve_range ECO, sign-off with
``signoff/lowland_tpf_reserve_range.toml``, our own checks and the views, in the same build folder.
This is the trial that the plan goes through once before the build of record. It is not that build:
it ran in two commands, from a build folder whose synthesis and placement were copied from
route_10's, and the ECO round changed after the global route had started.

.. image:: trial_h.png
   :width: 480

Detailed routing took 137 minutes with a peak of 27.9 GB (route_10: 142 minutes, 28.0 GB) and ended
with 0 violations after eight iterations (17,527, 2,603, 1,770, 57, 6, 5, 5, 0). The
final stage took about a minute. The ECO round made 2 swaps, both in its slew step, in 1.7 minutes
for the main pass and about 6 minutes for the stage with its six passes, none of which made a swap
(route_10: 47 swaps, 46 of them for hold on the ``clk`` counters into ``u_csr``, in 86 minutes). The
``clk`` and ``axi_clk`` means now stay within 7 ps at every corner, and the hold on that crossing
needed no swap. The reserve_range ECO found its objects by its own queries and added its 2 cells, with
4 nets rerouted and 0 router violations.

Sign-off read SIGNOFF FAIL, 28 passed, failed ``electrical`` and ``record``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 5 pins over; worst _38006_/B1 0.3252 ns (at most 0.32), _38250_/B1 0.3248 ns (at most 0.32)
           fail slew/func/FF: 7 pins over; worst _38006_/B1 0.3275 ns (at most 0.32), _38250_/B1 0.327 ns (at most 0.32)
   PASS  goals        13 of 13 items passed
   FAIL  record       19 of 21 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): logic_power_mw
           fail cell_area_um2: 7138, recorded as 7329.4 (within 147)

Every pin over the limit is a load of ``net3851``, which ``place3895`` (``BUFx6f``) drives to 16
``OAI22x1`` inputs. The driver sits at x = 57 um and its loads at 17 to 34 um, so the net has about
200 um of route guides. The global-route stage read no pin over 320 ps on its own parasitics, the
final stage's extraction read 347.9 ps at SS, and the ECO's slew step brought it to 327.5 ps by the
driver's flavour (R to L to SL), which is all that a swap can do. The record check fails because the
layout is a new one (``--record`` was not run on it).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.2
     - Trial H with the ECO
   * - ``clock_power_mw`` at TT (goal at most 2.70)
     - 3.179
     - 2.396
   * - Standard-cell power (``power_mw`` less ``macro_power_mw``)
     - 5.807
     - 5.018
   * - Outside the clock network (goal at most 2.728)
     - 2.629
     - 2.623
   * - Power, workload (mW)
     - 50.49
     - 49.70
   * - Setup SS / TT / FF, func (ps)
     - +30.6 / +177.8 / +233.7
     - +29.1 / +150.6 / +206.1
   * - Hold SS / TT / FF, both modes (ps)
     - +25.6 / +15.3 / +5.0
     - +28.6 / +17.2 / +5.2
   * - Signal slew (ps, at most 320)
     - 296.3
     - 327.5 at FF (5 pins at SS, 7 at FF over)
   * - Clock-pin slew at TT (ps)
     - 41.0
     - 38.0
   * - Port register skew (ps, at most 58.8)
     - 45.7
     - 48.7
   * - IR drop, VDD
     - 1.12%
     - 1.12%
   * - Placed cells
     - 50,551
     - 48,766
   * - Wire length (um)
     - 530,885
     - 521,978

The standard-cell power fell by 0.789 mW for a clock cut of 0.783 mW, so nothing moved from the
clock into the logic. Our own checks all passed on the ECO database: cell list (0 off the list,
SLVT 0.2%), scan chains (8 chains shift back), four-state, utilization (52.3% and 52.8%), idle power
and the clock report. The idle check, which now counts wire capacitance, reads 0.5133 of 4.9949 mW
(10.3%), against 0.7214 of 5.7847 mW (12.5%) for release 1.2 by the same check; the idle clock power
fell from 0.490 to 0.282 mW, mostly the tree builder's chain of 20 ``BUFx12f`` on the free-running
path. The clock report on the ECO database:

.. list-table::
   :header-rows: 1

   * - Clock report, func
     - Release 1.2
     - Trial H
   * - ``clk`` at SS: early min, late min, mean, max (ps)
     - 333.8, 394.2, 448.1, 510.3
     - 310.3, 357.6, 399.6, 462.7
   * - ``clk`` spread at SS, TT, FF (ps)
     - 116.0, 86.8, 69.7
     - 105.1, 78.2, 63.2
   * - ``clk`` mean at TT, FF (ps)
     - 330.8, 264.3
     - 293.1, 232.4
   * - ``clk`` - ``axi_clk`` mean at SS, TT, FF (ps)
     - -4.4, -4.8, -2.2
     - 3.1, 4.4, 6.9
   * - Worst tree pin at SS (ps, at most 60)
     - 48.8
     - 49.6
   * - Clock network cells
     - 3,315
     - 2,480

``make clock-power`` on the ECO database reads, by kind (mW at TT, sign-off's workload and the idle
check's idle run):

.. code-block:: text

   Kind                                     cells   work    idle
   Leaf drivers                               287  1.102   0.079
   Leaf-balance delay buffers                 546  0.210   0.043
   Tree builder's delay buffers                 0      -       -
   Tree buffers (trunk, root and gate trees)  921  0.569   0.105
   Slew buffers, clock and global-route       187  0.302   0.039
   Macro clock buffers                         14  0.134   0.000
   Gates, root and register-level              85  0.032   0.003
   Dummy loads and the axi_clk chain          440  0.047   0.013
   Clock network                             2480  2.396   0.282

Trial H's two commands, ``make grt`` and ``make signoff``, rebuilt everything from synthesis (the
setting changes in ``setup.tcl`` are an input of every stage), reusing only the approved cell list,
on 8 threads, with a repeat of the clock stage beside the first ten minutes of detailed routing. By
the output files' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clean-clone run of 0997023 (route_10's flow)
     - Trial H
   * - Synthesis to the clock stage
     - 16 min
     - 12.5 min
   * - Global route
     - 45 min
     - 35 min
   * - Detailed route
     - 101 min
     - 137 min
   * - Final stage and ECO round
     - 74 min
     - 7 min
   * - reserve_range ECO and its sources
     - 2 min
     - 5 min
   * - Sign-off, own checks and views
     - 42 min
     - 26 min
   * - In all
     - 4 h 40 min
     - 3 h 42 min

``/usr/bin/time`` read a peak of 28.6 GB for ``make signoff``, the router's. Detailed routing took
137 minutes here against 101 in the clean-clone run and 142 in route_10's own build, so the router's
time varies by more than the trial can show.

The electrical miss is the one thing that keeps trial H from signing off. It does not come from the
clock change, but it shows that a single net can read 9% over its limit at extraction while the
global route read it within, and that the ECO round, which swaps flavours only, cannot mend it. A
fix goes into the flow before the build of record. ``signoff run signoff/lowland_tpf.toml -D layout=eco`` on the base read the same electrical and record
failures, with goals (7 of 7) and every other check passing; its ``drc`` and ``lvs`` first failed for
want of the base's GDS, which ``make signoff`` does not build, and passed once ``make eco`` had written
it (``--only drc,lvs``). Not run on trial H: ``--record``, ``make check-scripts`` and a repeat of the route stage.

Two more stages ran a second time at 8 threads, each from trial H's own input database in a
folder of its own:

* The ECO stage, from the final stage's database, wrote the same ``eco/lowland_tpf.odb``, DEF,
  netlist and SPEF, byte for byte (2 swaps again).
* The global-route stage, from ``cts.odb``, logged the same lines. Its ``grt.odb`` differs in its
  bytes, but a DEF written from each database is identical, and so are all 558,925 route guides, net
  by net and in order. Its ``grt.sdc`` lists the macro derates in another order, as ``route.sdc`` did
  in route_10's repeat, and no stage reads it.


Signal slew on the final global route
-------------------------------------

The global-route stage repairs slew (to 240 ps, the 320 ps limit less the flow's 25% margin) on
incremental routes, but then routes every net afresh, and on trial H it ended there with no repair
after that last full route. Two probes read trial H's databases at the slow corner
(``runs/probes/slew_dump.tcl``, compared by ``runs/probes/slew_ratio.py``): the global-route stage's
``grt.odb`` on its own global route, and the final stage's database with its extraction.

.. code-block:: text

   over 240 ps: global route 37 pins, extraction 204 pins
   over 280 ps: global route 5 pins, extraction 25 pins
   over 320 ps: global route 0 pins, extraction 13 pins
   pins listed (over 150 ps) in both: 15619
   ratio 1.348: place6089/A (net6047) 187.2 ps on the global route, 252.4 ps extracted
   worst extracted: _38006_/B1 (net3851) 347.9 ps, global route 273.0 ps

So the stage handed 37 standard-cell input pins over its own target to the router, net3851's loads
among them, and the extraction read up to 1.35 times the global route's figure (1.27 on net3851). The
global-route stage now ends with one more slew repair on its final route (``flow/lowland_tpf/route_slew.tcl``,
5a4d389): ``repair_design`` at the flow's margins, hold repair in both modes after it, and an
incremental route of the changed nets only, so that every other net keeps the final route's guides.
The first probe of the step, without the hold repair, took the worst hold on the estimate from 12.1
to 8.0 ps at FF: the split of ``u_miss_table.entry_valid[24]``'s output left the scan input of
``entry_fetch_pending[25]`` on a lighter, faster net. On trial H's ``grt.odb``, read with the
constraints that the stage wrote and routed afresh (the same 622,616 um of wire as the stage's last
route), the step as committed (``runs/probes/slew_repair.tcl``) logged:

.. code-block:: text

   probe: loaded, func setup 25.1 ps, func hold 12.1 ps, shift hold 15.4 ps
   grt: signal slew on the final route, 37 input pins over 240 ps, worst 314.7 ps at place4209/A
   [INFO RSZ-0038] Inserted 12 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   [INFO GRT-0009] rerouting 458 nets.
   Total          4141412        911479           22.01%             0 /  0 /  0
   grt: signal-slew repair on the final route, 28 cells added, func setup 25.1 ps, func hold 15.0 ps, shift hold 15.4 ps
   grt: signal slew after the repair, 0 input pins over 240 ps, worst 237.7 ps at _65184_/B1
   grt: clock-path slew final_check round 0, 10750 pins, worst 47.1 ps at clock_macro_106593/A, 0 pins of 0 nets over 48 ps, 0 pins not found in timing

No overflow, and the clock tree untouched. Since the extraction read up to 1.35 times the global
route, a net left just under 240 ps could still read about 324 ps after routing; only the routed
build of record shows whether any does.
