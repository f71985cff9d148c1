Seventh layout: route_6 routed to the end and its ECO read as sign-off reads it
==============================================================================

This run continues the clean clone of route_6 (empty build folder at the start of route_6, 8
threads). Its stages up to global route are route_6's, since their content did not change. The route
stage ran again with an iteration limit of 20 (commit f17c0fe), the final stage with the scripted
routing repair (118b190), and the ECO stage with the extraction read before the constraints and the
passes by mode and corner (c1ad9d9); then ``make signoff`` (sign-off, our own checks and the views)
at commit 118b190.

.. image:: route_7.png
   :width: 70%

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Cells
     - Notes
   * - synth to grt
     - route_6's
     - 49,606
     - not run again; content unchanged
   * - route
     - 172
     - 49,606
     - 18 iterations, 1 violation left; two ECO trials ran beside it
   * - final
     - 2
     - 49,606
     - routing repair, 0 violations in its box; fill, extraction
   * - eco
     - 71
     - 49,606
     - main pass 69 min, 61 swaps; six passes by mode and corner, no swap
   * - sign-off (``make signoff``)
     - 18
     - 
     - every check passed; FAIL on three stale pending rows
   * - own checks and views
     - 22
     - 
     - all passed

Detailed routing to the end
---------------------------

The router repeated route_6's first ten iterations exactly (17,275, 2,562, 1,752, 66, 26, 14, 14,
1, 1, 1, 1 violations, iterations 0 to 10) and kept the same one violation through its 18th and
last iteration (it ends its own schedule before the limit of 20): the end-of-line keep-out on M4
between ``u_miss_table.u_waiter.read_data[37]`` and the unused pin ``read_data[40]``. The seven
iterations after route_6's last took about 6 minutes. The stage took 172 minutes, against 128 for route_6, because two
ECO trials ran beside it.

Routing repair
--------------

The final stage now applies recorded routes to violations that the route stage's report names
(``flow/lowland_tpf/route_repair.tcl``). ``read_data[37]`` left its pin on M4 at y = 159.900 um,
dropped to M3 at x = 78.633 um, climbed again on M4 at y = 160.140 um and went up to M6 at
x = 78.684 um. That M4 piece carried a patch for the minimum area that ended at x = 78.731 um,
0.001 um short of the unused pin ``read_data[40]`` and 0.024 um beside it. The recorded route goes up
from the pin's own M4 at x = 78.684 um on M5 to the same M6 wire. Checked with the router's rule
check on a 3.5 x 3 um box around it, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - Wire of ``read_data[37]``
     - Violations in the box
   * - as routed
     - 1, the end-of-line keep-out on M4
   * - up on M5 from the via at y = 159.900 um
     - 1, corner spacing on M5 with ``read_data[36]`` (dx 0.024, dy 0.026 um against 0.040)
   * - up on M5 from y = 159.727 um, beside ``read_data[36]``'s M5
     - 0

The final stage applied the last one and read 0 violations in its box:

::

    final: route repair of u_miss_table.u_waiter.read_data\[37\] applied
    final: route repair of u_miss_table.u_waiter.read_data\[37\], 0 violations in its box


ECO round
---------

The ECO stage took 71 minutes: 69 for the main pass, which reads the three corners at once, and
about 20 seconds for each of the six passes by mode and corner. The main pass made 61 swaps: 3 for
slew, 1 for setup (the launching register of the miss-status compare, -8.1 to +13.3 ps, where
route_6's step had gone on to +162.8 ps in 11 swaps), 20 for clock slew and 37 for hold on 16
functional paths; 30 of them to SLVT. The passes by mode and corner found nothing under 5 ps and made
no swap, so the main pass, which now reads the extraction first, had left every mode and corner at
5.4 ps of hold or more.

::

    eco: main pass, start, func setup -8.1 ps, func hold -6.7 ps, shift hold 11.7 ps
    eco: u_issue.l1_line\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, -8.1 to 13.3
    eco: clock slew, 16 clock nets left with a pin over 57.0 ps, worst 144.0 ps on u_miss_table.group_clk
    eco: hold in func, round 0, 16 paths under 5.0 ps
    eco: main pass, end, func setup 22.5 ps, func hold 5.4 ps, shift hold 11.6 ps
    eco: func/fast pass, start, func/fast setup 261.2 ps, func/fast hold 5.4 ps
    eco: func/typical pass, start, func/typical setup 181.8 ps, func/typical hold 13.7 ps
    eco: func/slow pass, start, func/slow setup 22.5 ps, func/slow hold 14.9 ps
    eco: scan_shift/fast pass, start, scan_shift/fast setup 459.5 ps, scan_shift/fast hold 11.6 ps

The same stage on route_6's final database, run beside the route stage as a trial, also made 61
swaps and read the same figures in every pass.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/lowland_tpf.toml -D layout=eco`` at commit 118b190:
every check passed, and the run read SIGNOFF FAIL only because the three pending rows of route_6
(hold at SS in both modes, the end-of-line keep-out) had nothing left to fail under them:

::

    fail pending/hold/func/SS: nothing fails under the pending row lowland_tpf:slack:hold/func/SS: remove the row
    fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row lowland_tpf:routing:rules/Lef58EolKeepOut/M4: remove the row

With the rows removed (commit ff938bf), ``signoff run signoff/lowland_tpf.toml -D layout=eco
--record`` on the same database read SIGNOFF PASS, 28 passed, and wrote ``runs/signoff.csv``
(commit 4712d60). ``signoff run signoff/lowland_tpf.toml -D layout=eco --release`` on a clean clone
of 4712d60, on the same database, read SIGNOFF PASS, 29 passed with the record check, as a release
(nothing open). That commit is release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_7
     - route_6
   * - Setup at SS
     - +22.5 ps (outputs +32.5 ps, ``fetch_key[21]``)
     - +22.2 ps (outputs +48.3 ps)
   * - Hold at SS, TT, FF (both modes)
     - +14.9, +13.7, +5.4 ps
     - -3.1, +0.2, +0.9 ps
   * - Router violations (sign-off's rule check)
     - 0
     - 1
   * - Clock-pin slew at TT
     - 48.6 ps
     - 48.6 ps
   * - Port register skew at SS
     - 33.5 ps (limit 58.8)
     - 37.4 ps
   * - Mean register arrival at SS, ``clk`` and ``axi_clk``
     - 390.5 and 384.0 ps
     - 378.7 and 384.0 ps
   * - Signal slew at SS
     - 294.1 ps
     - 294.1 ps
   * - Static IR drop
     - 1.12% VDD (7.83 mV), 0.91% VSS
     - 1.12% VDD
   * - Power on the workload (TT)
     - 50.12 mW, 44.68 mW of it macros
     - 50.12 mW
   * - DRC, LVS
     - passed, passed
     - passed, passed

``make signoff`` run again in the same clone at 4712d60, where no stage had to run again, read
SIGNOFF PASS, 29 passed, and its own checks and view checks all passed with the figures below.

The mean arrivals at TT are 286.3 ps on ``clk`` and 283.9 ps on ``axi_clk``, and 228.5 and 224.9 ps
at FF. Bench, coverage (100% lines and branches), mutants, gate-level runs and every other check
passed as on route_6.

Own checks
----------

On the ECO round's database, from ``make signoff``: 0 instances off the approved list and SLVT 0.4%
of 49,606 standard cells; all 8 chains (8,256 flops) shift a 1,204-bit pattern back; no unknown
control output in 867 ``clk`` cycles after both resets; utilization 52.2% starting and 52.7% placed;
idle standard-cell power 0.642 mW, 13.9% of the workload's 4.633 mW (typical corner); the clock
report passes, with the worst clock pin at SS 54.3 ps on registers and 56.5 ps on macros, and inner
tree pins up to 144.0 ps at SS (61 of 2,872 over 60 ps at SS, 47 at TT, worst at the input of the
buffer below the miss-table group gate), which it reports without judging. ``make views`` built
every view from this database, with the cell-list report, and ``make own-views`` passed: the Liberty
models within 0.8 ps of flat timing at SS, TT and FF, and 43.4, 31.1 and 24.3 ps worse than flat
timing with the 5% derates. ``make pin-map`` on the abstract gives the same pin map as route_6's.

What failed or went unchecked
-----------------------------

Nothing that sign-off or our own checks judge fails. What stays open is listed as weaknesses in
``signoff/pending``: detailed routing took 172 minutes here (128 in route_6, with no other run beside
it), against the hour aimed at; the router still leaves the one violation, which only the recorded
route mends, and a layout whose router leaves another would need a route of its own; the inner pins
of the clock tree reach 144.0 ps at SS; the clock, global-route and final stages still read the SDC
before parasitics, so their own port slacks are off; the ECO's FF and TT passes do not guard setup
at SS (here they made no swap). The clock stage's difference from route_5, which made route_6 and
route_7 a layout of their own, was not traced. The first ``make signoff`` ended with an error, because
its sign-off run failed on the three stale pending rows; run again after they were removed, it passed.
