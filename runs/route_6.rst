Sixth layout: make signoff from a clean clone
=============================================

This run is ``make signoff`` in a clean clone of main, with an empty build folder, on 8 threads:
the frozen RTL (content of c5a5eaf) through synthesis, placement, clock tree, routing and the final
stage at the flow of commit beb7677, whose stages up to the final one have the same content as the
flow that made route_5, then the ECO round, the whole sign-off and our own checks at commit 95e8708
(the clone brought forward, which changed only the ECO stage, checks and documents, so no earlier
stage ran again). It was to show that the committed flow rebuilds a signed-off layout. It does not:
sign-off fails on one hold endpoint and one routing rule.

.. image:: route_6.png
   :width: 70%

Against route_5
---------------

The clone's placement was identical to route_5's, but the clock stage was not (its detailed
placement mirrored 21,425 instances against 21,424, and hold at the clock stage read 9.0 ps for
9.1), so from there on the run is a layout of its own. Global route left setup at +12.9 ps on its
estimate (route_5: +18.1) and 49,606 cells (49,637). Detailed routing took 128 minutes (route_5:
114) and stopped at its limit of ten iterations with one violation: 17,275, 2,562, 1,752, 66, 26,
14, 14, 1, 1, 1, 1. The final stage's extraction then read setup -8.1 ps at SS on the miss-status
compare that route_4 had failed on (``u_issue.l1_line[8]`` to ``u_miss_table.early_match[22]``,
capture clock 49 ps ahead of launch, the key through ``BUFx2`` and ``BUFx5`` placement buffers of
fanout 9 and 25), hold -6.7 ps and one slew pin at 423.3 ps. So route_5's closure of that path was
not a fix at its cause, and the ECO needed a setup step, which it now has.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Cells
     - SLVT
     - Notes
   * - synth, floorplan
     - 3
     - 38,758
     - 0
     - 
   * - place
     - 5
     - 38,690
     - 0
     - +42.1 ps with ideal clocks, as route_5
   * - cts
     - 10
     - 48,959
     - 86
     - +36.1 ps, hold 9.0 ps
   * - grt
     - 12
     - 49,606
     - 145
     - +12.9 ps (estimate), 0 overflow
   * - route
     - 128
     - 49,606
     - 145
     - 1 violation left after ten iterations; final stage -8.1 ps, hold -6.7 ps
   * - eco
     - 76
     - 49,606
     - 
     - 62 swaps; started while another openroad and CI ran

ECO round
---------

The round made 62 swaps: 3 for slew, 11 for the one setup path, 28 for 13 hold paths and 20 for
clock slew (29 cells to SLVT in all, 23 registers and clock buffers from L to R, 10 cells from R to
L). The setup step took the compare path from -8.1 ps to +162.8 ps, since it swaps each cell as far
as the endpoint gains rather than stopping at the margin.

::

    eco: start, func setup -8.1 ps, func hold -6.7 ps, shift hold 11.7 ps
    eco: _63876_ NAND4xp25_ASAP7_75t_L to NAND4xp25_ASAP7_75t_SL, -332.0 to -285.6
    eco: setup, round 0, 1 paths under 5.0 ps
    eco: u_issue.l1_line\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, -8.1 to 13.3
    eco: hold in func, round 0, 13 paths under 5.0 ps
    eco: clock slew, 22 clock nets with a pin over 57.0 ps, worst 144.0 ps
    eco: clock slew, 16 clock nets left with a pin over 57.0 ps, worst 121.6 ps on clknet_3_3_0_issue_clk_regs
    eco: 62 flavour swaps
    eco: end, func setup 22.2 ps, func hold 5.4 ps, shift hold 11.6 ps

Sign-off
--------

``make signoff`` ran ``signoff run signoff/lowland_tpf.toml -D layout=eco``: SIGNOFF FAIL, 27
passed, failed ``slack`` and ``routing``.

::

    slack hold/func/SS fail -0.003124 ns (at least 0), scan_in[1] to u_prefetch.sequential_written[47]$_DFFE_PP_/SI; 1 of 18181 endpoints miss
    slack hold/scan_shift/SS fail -0.003124 ns (at least 0), scan_in[1] to u_prefetch.sequential_written[47]$_DFFE_PP_/SI
    routing rules/Lef58EolKeepOut/M4 fail 1 in routing/violations.txt: u_miss_table.u_waiter.read_data[37] and u_miss_table.u_waiter.read_data[40] at 78.731 160.164 um

Hold. The ECO said +5.4 ps where sign-off reads -3.1 ps. The port budgets count from the registers'
mean clock arrival, by a reference register that the SDC picks when it is read. The ECO read the SDC
once, before its swaps, and its hold and clock-slew steps then swapped 48 registers and clock
drivers, so its input paths were still timed from the old reference. Reading the SDC again on the
ECO's database in a session of its own (SS only, sign-off's parasitics) picks
``u_issue.l2_key[26]/CLK`` at 349.9 ps as sign-off does, and reads the same -3.1 ps on this path.
The scan inputs carry the hint port's budget in the functional mode, so ``scan_in[1]`` is held to
its input buffer and a hold buffer, and the capturing register sits behind the prefetch clock gate
at 424.4 ps. The ECO must read the SDC again after its clock steps and repair hold after them; that
was not run.

Routing. The one violation is an end-of-line keep-out on M4 between two read-data pins of the
waiter macro, left by the detailed router after its tenth iteration (route_5 converged in eight).
Sign-off counts it. The flow has no routing step after the final stage, so nothing mends it.

Other figures of the run, which pass: setup +22.2 ps at SS, outputs +48.3 ps (``fetch_key[21]``),
hold +0.2 ps at TT and +0.9 ps at FF (both on the same scan input), clock-pin slew at TT 48.6 ps
(route_5: 59.1), port skew 37.4 ps against 58.8 ps, clock means at SS 378.7 ps on ``clk`` and
384.0 ps on ``axi_clk``, signal slew 294.1 ps at SS, IR drop 1.12% (7.83 mV), power 50.12 mW,
DRC and LVS passed, coverage 100% lines and branches, bench, mutants and gate-level runs passed.

Own checks
----------

On the ECO round's database, from ``make signoff``: 0 instances off the approved list and SLVT 0.4%
of 49,606 standard cells; all 8 chains (8,256 flops) shift a 1,204-bit pattern back; no unknown
control output in 867 ``clk`` cycles after both resets; utilization 52.2% starting and 52.7% placed;
idle standard-cell power 0.642 mW, 13.9% of the workload's 4.632 mW (typical corner); the clock
report passes, with the worst clock pin at SS 54.3 ps on registers and 56.5 ps on macros, and inner
tree pins up to 121.6 ps at SS (61 of 2,872 over 60 ps), which it reports without judging. ``make
views`` built every view from this database, with the cell-list report, and ``make own-views``
passed: the Liberty models within 0.8 ps of flat timing at SS, TT and FF, and 43.4, 31.1 and 24.3 ps
worse than flat timing with the 5% derates. ``make signoff`` ended with an error because the
sign-off run failed; every own check passed.

What failed or went unchecked
-----------------------------

Sign-off fails, so this layout is not signed off, and no release was made from it. The hold miss is
the ECO's stale port reference; its fix (read the SDC again after the clock steps, then repair hold)
is written down but was not run. The routing miss needs either more router iterations or a
scripted repair of the two nets, and neither was run. Hold at TT and FF keeps under 1 ps on the same
scan input, which leaves nothing for the top. The setup step spends more SLVT swaps than the margin
needs. ``signoff run --record`` on this layout was run in a folder of its own and its record was not
taken into ``runs/signoff.csv``, which stays route_5's.

Correction
----------

The cause given above for the hold miss was wrong. The ECO did not time its port paths from a
reference that its clock swaps had moved: it read the SDC before the SPEF, so the SDC picked its
reference register from clock arrivals without the extracted wires. Sessions on this run's ECO
database, each reading its files afresh in the functional mode, read at SS:

.. list-table::
   :header-rows: 1

   * - Order and corners
     - Reference register at SS
     - Hold on ``scan_in[1]``
   * - SDC, then SPEF, three corners (the ECO)
     - ``u_issue.l1_key[2]``, 358.4 ps
     - +5.4 ps
   * - SPEF, then SDC, three corners
     - ``u_miss_table.entry_line[549]``, 348.1 ps
     - -4.9 ps
   * - SPEF, then SDC, SS alone (sign-off)
     - ``u_issue.l2_key[26]``, 349.9 ps
     - -3.1 ps

The session that reproduced sign-off's figure had read the SPEF first, which is what mattered. The
ECO stage now reads the SPEF first and times each mode at each corner on its own (commit c1ad9d9).
