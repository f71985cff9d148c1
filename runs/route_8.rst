Eighth layout: the frozen RTL on the corrected cell list, release 1.1
====================================================================

Release 1.0 (route_7) was read against the requirements after it landed. Its routed netlist held
3,208 instances of fractional drives that the approved-list script had kept (``A2O1A1O1Ixp25``
1,133, ``NAND4xp25`` 1,122, ``NOR4xp25`` 951, ``NOR4xp75`` 2), because the script removed only the
suffixes xp33, xp5 and xp67 where the requirements remove every fractional drive. The same reading
found the inner pins of the clock tree at up to 144.0 ps at SS with no limit on them, the router's
one violation at the waiter macro mended only by a route recorded for that layout, the ECO's FF and
TT hold passes unguarded against setup at SS, and timing models with only the latest
clock-to-output. This run is ``make signoff`` in a clean clone of main with an empty build folder,
8 threads, with all of those fixed. Each flow commit landed before its stage ran.

.. image:: route_8.png
   :width: 70%

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Cells
     - Notes
   * - synth
     - 3
     - 39,107
     - corrected list, 20,397.5 um2 in Yosys
   * - floorplan, place
     - 4
     - 38,890
     - 52.3% starting utilization (52.2% at the freeze), 52.8% placed, +28.0 ps with ideal clocks
   * - cts
     - 13
     - 49,341
     - clock-path slew 47.8 ps worst at SS on the estimate; +13.1 ps, hold +12.1 ps
   * - grt
     - 13
     - 49,708
     - +10.8 ps (estimate), hold -6.7 ps, 0 overflow
   * - route
     - 139
     - 49,708
     - 0 violations after the seventh iteration; 63 M4 obstructions beside unused macro outputs
   * - final
     - 2
     - 49,708
     - no recorded repair applied; +23.5 ps, hold -3.0 ps on the extraction
   * - eco
     - 55
     - 49,708
     - 37 swaps; setup +37.8 ps, hold +5.2 ps; 6 slew pins and 3 clock nets left
   * - sign-off, own checks and views
     - 14, 15
     - 
     - FAIL on signal slew; clock report FAIL

Cell list
---------

``flow/cells/approved.tcl`` now removes every fractional drive but the fillers: xp2 (8 cells in
four flavours), xp25 (12), xp33 (120), xp5 (60), xp67 (36) and xp75 (8), and the cell-list check
also refuses a fractional drive by its name. On a placed database with one ``NAND4xp25`` added
(``tests/cases/cells_fractional_drive.tcl``) the check reads::

    off the list: NAND4xp25_ASAP7_75t_R (1)
    check_cells: FAIL (1 instances off the list, SLVT 0.0% of 38891 standard cells (limit 35%), ...)

Synthesis of the frozen RTL maps the lost 4-input cells to ``AND4x1``, ``OR4x1`` (1,191 instances,
against 157) and two-input gates: 39,107 cells against 38,769 on the old list, and nearly the same
area. The floorplan stage reads 20,648.3 um2 of standard cells, 52.3% of the fixed core, against
52.2% at the freeze, so the locked outline stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_8
     - route_7
   * - Cells at synthesis, placed, routed
     - 39,107, 38,890, 49,708
     - 38,769, 38,690, 49,606
   * - Starting utilization, routed
     - 52.3%, 55.6%
     - 52.2%, 55.5%
   * - Setup at placement (ideal clocks), global route (estimate)
     - +28.0, +10.8 ps
     - +42.1, +12.9 ps
   * - Detailed-route violations by iteration
     - 17,142, 2,661, 1,865, 45, 3, 3, 0 (iterations 0 to 6)
     - 17,275, 2,562, 1,752, 66, 26, 14, 14, 1 ... 1 (18 iterations)
   * - Detailed route, minutes
     - 139 (nothing else running for most of it)
     - 172 (two ECO trials beside it)

Clock tree
----------

The constraints now limit the transition at every pin of the clock network to 60 ps
(``set_max_transition -clock_path``), and the clock report judges every pin of the network, not only
register and macro clock pins. With a weak inner buffer (``tests/cases/clock_slow_tree.tcl`` on the
clock stage's database) it reads::

    clock_report: FAIL (6 problems, first: func SS: 4 clock tree pins over 60 ps slew, worst 162.4 ps at clkbuf_2_1_0__36798_/A; ...)

The clock stage's slew step now reads every pin of the network. Its first version did not
converge: each round read the same 145.9 ps at the input of a tag macro's clock buffer, because a
fresh estimate after ``insert_buffer`` left the slews of the moved pins at their old values, and a
buffer placed for all of a net's slow pins at their common centre served none of them. The step now
finds every delay again after each estimate, splits the slow pins by where they lie, sizes clock
gates as well as buffers, and legalizes its buffers before each measure (one set down on a data
macro had moved 31 um to the macro's edge and left an ICG clock pin at 71.6 ps).

::

    clock: clock-path slew round 0, 10108 pins, worst 144.2 ps at the slow corner at clock_macro_116594/A, 44 nets over 50 ps
    clock: clock-path slew round 4, 10180 pins, worst 50.0 ps at the slow corner at clkbuf_leaf_1__36784_/A, 0 nets over 50 ps
    clock: clock-path slew, 24 drivers sized up, 72 buffers added

On the clock stage's database the clock report read 47.8 ps at the worst tree pin at SS (route_7's
ECO database: 144.0 ps). The ``axi_clk`` chain is again 12 ``BUFx4``, since ``clk`` reaches its
registers in 403.6 ps at SS on the estimate against 121.7 ps for ``axi_clk``.

Routing
-------

The route stage put 63 one-track M4 obstructions beside the unused macro outputs (the cause is in
the specification, *Timing closure*). The router ended at 0 violations after its seventh iteration
(``0`` to ``6``), and the final stage applied no recorded repair::

    route: 63 M4 obstructions beside unused macro outputs
    final: route repair of u_miss_table.u_waiter.read_data\[37\] not applied, its violation is not in the router's report

ECO round
---------

The ECO stage took 55 minutes, nearly all in the main pass. It made 37 swaps: none for slew or
setup, 10 for clock slew and 27 for hold (13 functional paths). Every hold swap was checked for
functional setup at SS on the paths it moves, and none was refused (the lowest figure read was the
worst setup itself, 37.8 ps). The six passes by mode and corner found no path under 5 ps, and each
logged the guard session's setup at SS.

::

    eco: main pass, start, func setup 30.7 ps, func hold -3.0 ps, shift hold 8.5 ps
    eco: clock slew, 10 clock nets with a pin over 57.0 ps, worst 75.3 ps
    eco: clock slew, 3 clock nets left with a pin over 57.0 ps, worst 72.9 ps on clknet_0__36822_
    eco: clock slew left 64.0 ps on clknet_3_1__leaf__36826_
    eco: clock slew left 60.2 ps on clock_slew_net_36554
    eco: main pass, end, func setup 37.8 ps, func hold 5.2 ps, shift hold 8.5 ps
    eco: func/fast pass, start, func/fast setup 241.2 ps, func/fast hold 5.2 ps, func/slow setup 37.8 ps

Two misses came through. The slew step found six pins over 304 ps at SS, all on the net of
``u_miss_table.entry_line[94]`` (an ``SDFHx1`` with six loads, 338.2 ps), and made no swap. Its
swap to SLVT takes the net to 292.5 ps, but it cost the worst hold, on another path, 0.017 ps
(-3.0078 to -3.0247 ps, read in a session of its own), and the step refused any loss of worst hold.
The step now accepts up to 0.5 ps, which the hold step repairs after it (commit f11a124, not run
yet). And the clock-slew step left three clock nets over 57 ps at SS. The clock stage had read
every pin of these nets under 50 ps on its placement estimate. On the extraction the worst,
``clknet_0__36822_`` (a ``BUFx12f`` driving three buffers 23 to 35 um away), reads 75.3 ps: its
route runs a 46 um M4 trunk that changes track through M3 and M2 a dozen times, with M5 drops to
the loads, much longer than the estimate's tree. So the estimate's 50 ps target leaves too little for
the longer routes of the tree's upper levels, and flavour swaps cannot take back 15 ps.

Sign-off
--------

``make signoff`` in the clone at commit e872362, where every stage's inputs matched what had run,
ran ``signoff run signoff/lowland_tpf.toml -D layout=eco``: SIGNOFF FAIL, 28 passed, failed only
``electrical``.

::

    fail slew/func/SS: 6 pins over; worst _65755_/B1 0.3382 ns (at most 0.32), _65775_/A 0.3369 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF FAIL lowland_tpf (not signed off): 28 passed; failed: electrical

Sign-off does not apply the constraints' clock-path limit at SS (its worst signal slew item names
only the six data pins), so the three clock nets over 60 ps show only in our clock report. A sign-off
run on the final stage's database before the ECO, beside the ECO, read the same six slew pins and
hold -3.0 ps at FF; its DRC and LVS could not run there, because ``make eco`` does not write the
final stage's GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_8
     - route_7
   * - Setup at SS
     - +37.8 ps (outputs +58.7 ps, ``fetch_key[29]``)
     - +22.5 ps (outputs +32.5 ps)
   * - Hold at SS, TT, FF (both modes)
     - +26.8, +14.3, +5.2 ps
     - +14.9, +13.7, +5.4 ps
   * - Signal slew at SS
     - **338.2 ps, 6 pins over 320 ps**
     - 294.1 ps
   * - Clock-pin slew at TT (sign-off)
     - 58.5 ps
     - 48.6 ps
   * - Port register skew at SS
     - 40.4 ps (limit 58.8)
     - 33.5 ps
   * - Mean register arrival at SS, ``clk`` and ``axi_clk``
     - 391.7 and 387.0 ps
     - 390.5 and 384.0 ps
   * - Static IR drop
     - 1.12% VDD (7.81 mV), 0.91% VSS
     - 1.12% VDD, 0.91% VSS
   * - Power on the workload (TT)
     - 50.42 mW, 44.68 mW of it macros
     - 50.12 mW
   * - Standard-cell area
     - 7,250 um2
     - 7,214 um2
   * - DRC, LVS, router violations
     - passed, passed, 0
     - passed, passed, 0 (1 mended)

Own checks
----------

On the ECO round's database, from ``make signoff``: 0 instances off the corrected list and SLVT 0.2%
of 49,708 standard cells; all 8 chains (8,256 flops) shift a 1,204-bit pattern back; no unknown
control output in 867 ``clk`` cycles after both resets; utilization 52.3% starting and 52.8% placed;
idle standard-cell power 0.640 mW, 12.9% of the workload's 4.944 mW (typical corner). The clock
report fails:

::

    func       SS     clk          register     7978      324.9     377.8      422.3     470.7    92.9      64.0  u_miss_table.fetch_key[16]$_DFFE_PP_/CLK
    func       SS     tree pins    4 over       3232                                                        72.9  clock_slew_126609/A
    func       TT     tree pins    3 over       3232                                                        68.8  clock_slew_126609/A
    func       FF     tree pins    2 over       3232                                                        67.4  clock_slew_126609/A
    FAIL func SS: 4 clk register clock pins over 60 ps slew, worst 64.0 ps at u_miss_table.fetch_key[16]$_DFFE_PP_/CLK

The register pins over 60 ps at SS are the leaf ``clknet_3_1__leaf__36826_`` (``fetch_key`` of the
miss-status table, driver 25 to 43 um away, already SLVT after the ECO); the tree pins are the
inputs of the buffers below ``clknet_0__36822_`` and ``clock_slew_net_36554``.

``make views`` built every view from this database, with the cell-list report and the new early
models, and the views check passed:

::

    check_views: PASS (layout, sdc, spef, liberty agree; late Liberty within 0.9 ps at SS, 0.9 ps at TT, 0.9 ps at FF of flat timing, 40.5 ps, 29.2 ps, 23.2 ps with derates; early Liberty within 0.9 ps at SS, 0.9 ps at TT, 0.9 ps at FF, a top reading both within 0.9 ps, 0.9 ps, 0.9 ps; build/lowland_tpf/views)

What failed or went unchecked
-----------------------------

The block is not signed off. Sign-off fails on signal slew at SS (six pins on one register's
output net, up to 338.2 ps) and our clock report on three clock nets over 60 ps, both listed in
``signoff/pending`` with their causes. The fix of the first is committed but not run (f11a124: the
ECO's slew step may cost 0.5 ps of worst hold). The second needs a change in the clock stage that
was not made in this run: a lower target than 50 ps on the placement estimate, or an estimate
closer to the routed wires of the upper levels, judged on a new clock tree and route. ``make
check-scripts`` on route_8's databases and views saw every bad case fail as it must, the new ones
included (``cells_fractional_drive``, ``clock_slow_tree``, ``views_lib_early_arc_changed``), up to
the idle-power case, which had not finished when this record was written. ``--record`` and
``--release`` were not run, so no release 1.1 exists, and ``runs/signoff.csv`` still holds
route_7's figures. The stale comment in ``flow/lowland_tpf/setup.tcl`` that says the five-input
NAND and NOR stay on the approved list was left, because an edit there runs every stage again.
