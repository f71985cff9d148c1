Tenth layout: the base rebuilt from an empty folder
====================================================

route_10 is release 1.1's design, the frozen RTL, built by ``make eco`` from an empty build folder in
a clean clone of main at 0f09032, 8 threads. It replaces route_9 as the base of 1.1's design and of
release 1.2's ECO, since route_9 cannot be rebuilt from its commit (``repeat_1.rst``). The ECO round
was stopped once when a working session ended, and ran again from the final stage's saved database
in the same build folder, the clone then at ac22ff8 (no stage input changed between the two commits;
the content hashes held every earlier stage). Sign-off, our own checks and the views ran on its ECO
database in the same folder.

.. image:: route_10.png
   :width: 560

Synthesis, floorplan, placement and the clock stage wrote the same files as the repeat runs of the
mirroring fix, byte for byte (``place.def`` and ``cts.def``); the clock stage read +13.1 ps of setup
and +12.1 ps of hold.

Global route
------------

The stage took 57 minutes, against 43 for route_9, with the mean balance and its full global routes
added. Its log, functional mode at SS on the global-route estimate:

.. code-block:: text

   grt: global route, func setup -6.9 ps, func hold -0.0 ps, shift hold 13.3 ps
   grt: clock-path slew first, 40 drivers sized up, 63 buffers added, 0 nets left over the target
   grt: clock means first round 0 at slow, clk 444.5 ps, axi_clk 397.0 ps, difference 47.6 ps
   grt: clock means first round 0, 2 delay buffers at the axi_clk root
   grt: clock means first round 1 at slow, clk 444.5 ps, axi_clk 446.6 ps, difference -2.1 ps
   grt: after repair round 2, func setup 27.3 ps, func hold 15.0 ps, shift hold 15.1 ps
   grt: repair and global route after clock pass 2, func setup -6.0 ps, func hold 7.3 ps, shift hold 15.4 ps
   grt: clock-path slew final_check round 0, 11585 pins, worst 46.1 ps at clkbuf_2_1_0__36796_/A, 0 pins of 0 nets over 48 ps
   grt: clock means at the end at slow, clk 444.0 ps, axi_clk 446.1 ps

The last measure of the clock-path slew step found no pin over its 48 ps target (route_9: 8 pins,
54.3 ps). The -6.0 ps is one endpoint. A trial of the base built before the mirroring fix showed the
same kind of miss at -38.3 ps on ``fill_valid`` to a clock gate's enable, where the input budget
counted from a register whose arrival had become 514 ps against a mean of 444 ps. The stage reads the
constraints before any parasitics (``signoff/pending``, port reference), and sign-off picks the
reference register again on its own extraction.

Detailed route and final stage
------------------------------

The router took 140 minutes (route_9: 169) and stopped clean after its seventh iteration. Its peak
memory was 28.0 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 17,050
     - 2,560
     - 1,862
     - 50
     - 3
     - 3
     - 0

The final stage applied no recorded repair and read +30.6 ps of functional setup on its extraction,
with 50,549 cells and 55.8% utilization.

ECO round
---------

The ECO round took 86 minutes (route_9: 25). Its main pass, which times the three corners together,
made 47 flavour swaps in 83 minutes; the six one-corner passes made none and took 3 minutes. The
functional hold on the final stage's extraction was -0.6 ps (route_9: -1.9 ps), but 20 paths lay
under the 5 ps margin in the first round where route_9 had 2. The 46 hold swaps all sit at the
two ends of the paths from the ``clk`` counters (``u_counters.counter_value``) into ``axi_clk``
registers of ``u_csr``, and sign-off's worst hold at FF is one of them (``counter_value[40]`` to
``u_csr.snapshot[8]``). The mean balance on the global route put two delay buffers at the
``axi_clk`` root, so ``axi_clk`` now arrives about as late as ``clk``, where on route_9 it arrived
47.0 ps earlier; an earlier capture clock is what gave these crossing paths their hold margin on
route_9. This reading comes from the swaps and the worst path; no path-by-path comparison with
route_9 was made. The swaps were 26 counter registers from L to R and 20 leaf buffers (11 on the
``axi_clk`` registers L to SL, 9 on the counters' gated clock L to R); each was timed for functional
setup at SS on the paths it moves before it was kept, and setup stayed at +30.6 ps throughout. One
more swap (``_64468_``, R to L) came from the slew step. Each swap costs the main pass about
1.7 minutes, most of it in the three-corner timing update and the setup guard.

.. code-block:: text

   eco: main pass, start, func setup 30.6 ps, func hold -0.6 ps, shift hold 14.8 ps
   eco: hold in func, round 0, 20 paths under 5.0 ps
   eco: hold in func, round 1, 6 paths under 5.0 ps
   eco: hold in func, round 2, 1 paths under 5.0 ps
   eco: main pass, end, func setup 30.6 ps, func hold 5.0 ps, shift hold 13.8 ps
   eco: main pass, 47 flavour swaps
   eco: func/fast pass, end, func/fast setup 233.7 ps, func/fast hold 5.0 ps, func/slow setup 30.6 ps
   eco: func/slow pass, end, func/slow setup 30.6 ps, func/slow hold 25.6 ps, func/slow setup 30.6 ps

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - route_10 (8 threads)
   * - Cell list, synthesis, floorplan, placement, clock stage
     - 16 min
   * - Global route
     - 59 min
   * - Detailed route
     - 142 min
   * - Final stage
     - 3 min
   * - ECO round
     - 86 min
   * - Sign-off (``-j 6``, beside the reserve_range ECO for its first 7 minutes)
     - 21 min

The stages up to the ECO round took 3 h 40 min and the ECO round 1 h 26 min: 5 h 06 min to the
hand-off database.

Sign-off
--------

``signoff run signoff/lowland_tpf.toml -D layout=eco -j 6 --record --out build/signoff/base`` in the
clone at ac22ff8 (``make signoff-base``'s sign-off call with ``--record`` added), 21 minutes::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PASS lowland_tpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the ``lowland_tpf`` rows of ``runs/signoff.csv``. Worst paths: setup at SS
``u_issue.l1_key[6]`` to ``u_miss_table.early_match[17]`` +30.6 ps; outputs ``fetch_key[29]``
+33.7 ps; setup at TT and FF ``fill_valid`` to a clock gate's enable, +177.8 and +233.7 ps; hold at
FF ``u_counters.counter_value[40]`` to ``u_csr.snapshot[8]`` +5.0 ps in both modes; hold at SS
``u_issue.l2_tag[3]`` to ``u_issue.park_tag[27]`` +25.6 ps; hold at TT ``u_tag_store.plru[432]`` to
``u_miss_table.fetch_line[17]``'s scan input +15.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_10
     - route_9 (release 1.1 as first signed off)
   * - Setup at SS, TT, FF
     - +30.6, +177.8, +233.7 ps (outputs +33.7 ps at SS)
     - +27.9, +167.6, +225.4 ps (outputs +70.1 ps at SS)
   * - Hold at SS, TT, FF (both modes)
     - +25.6, +15.3, +5.0 ps
     - +28.1, +17.1, +5.4 ps
   * - Signal slew at SS
     - 296.3 ps
     - 294.8 ps
   * - Clock-pin slew at TT (sign-off)
     - 41.0 ps
     - 50.4 ps
   * - Clock-network pins at SS (clock report), tree and register pins
     - 48.8 and 47.3 ps
     - 47.7 and 56.2 ps
   * - Port register skew at SS
     - 45.7 ps (limit 58.8)
     - 49.3 ps
   * - Mean register arrival at SS, ``clk`` and ``axi_clk`` (clock report)
     - 448.1 and 452.6 ps (-4.4 ps; -4.8 at TT, -2.2 at FF)
     - 449.3 and 402.3 ps (+47.0 ps)
   * - Static IR drop
     - 1.12% VDD (7.81 mV), 0.91% VSS
     - 1.12% VDD (7.81 mV), 0.91% VSS
   * - Power on the workload (TT)
     - 50.49 mW
     - 50.47 mW
   * - Standard-cell area, cells
     - 7,329 um2, 50,549
     - 7,322 um2, 50,459
   * - Wire length
     - 530,878 um
     - 528,507 um
   * - Detailed route
     - 142 min, 0 violations after 7 iterations, no recorded repair
     - 169 min, 0 violations after 8 iterations, no recorded repair
   * - ECO round
     - 86 min, 47 swaps
     - 25 min, 5 swaps
   * - DRC, LVS
     - passed, passed
     - passed, passed

The clock plan's 15 ps between the two means at SS now holds (-4.4 ps). Its cost is the ECO round's
time above and a functional hold at FF that ends at the ECO's 5 ps margin on the counter-to-snapshot
crossing.

Own checks and views
--------------------

``make own-checks LAYOUT=eco SIGNOFF_RUN=build/signoff/base CHECKS_DIR=build/checks_base
VIEWS_DIR=build/lowland_tpf/views_base`` (what ``make signoff-base`` runs after sign-off) on the ECO
database, after the sign-off run, so the clock report read sign-off's parasitics::

    check_cells: PASS (0 instances off the list, SLVT 0.2% of 50549 standard cells (limit 35%), build/lowland_tpf/eco/lowland_tpf.odb)
    scan_shift_sim: PASS (8 chains, 8256 scan flops, 1204-bit patterns at 10 ns, build/lowland_tpf/eco/lowland_tpf.odb)
    four_state_sim: PASS (0 unknown control values in 867 clk cycles after the release of both resets held 8 clk cycles, 3 lookup responses, 2 fetches, 4 AXI responses)
    utilization: PASS (starting 52.3%, placed 52.8% of 39490.3 um2 core, build/lowland_tpf/place.odb)
    idle_power: PASS (idle 0.6533 mW is 13.0% of the workload's 5.0077 mW (limit 15%), typical corner, build/lowland_tpf/eco/lowland_tpf.odb)
    clock_report: PASS (6 mode and corner pairs on build/lowland_tpf/eco/lowland_tpf.odb)
    check_views: PASS (layout, sdc, spef, liberty agree; late Liberty within 0.7 ps at SS, 0.7 ps at TT, 0.7 ps at FF of flat timing, 42.9 ps, 30.8 ps, 24.0 ps with derates; early Liberty within 0.7 ps at SS, 0.7 ps at TT, 0.7 ps at FF, a top reading both within 0.7 ps, 0.7 ps, 0.7 ps; build/lowland_tpf/views_base)

::

    func       SS     clk          register     7978      333.8     394.2      448.1     510.3   116.0      47.3  u_miss_table.entry_line[79]$_DFFE_PP_/CLK
    func       SS     axi_clk      register      278      394.2     446.7      452.6     458.5    11.8      25.4  u_csr.snapshot[190]$_SDFFE_PP0P_/CLK
    func       SS     tree pins    0 over       3315                                                        48.8  clock_route_2815323/A
    func       SS     clk-axi_clk  difference                                   -4.4
    func       TT     clk-axi_clk  difference                                   -4.8
    func       FF     clk-axi_clk  difference                                   -2.2

What failed or went unchecked
-----------------------------

Nothing failed. The route stage, run once more from route_10's global-route database, wrote the same
``route.odb`` byte for byte (``repeat_1.rst``). The ECO round's time, 86 minutes, is the largest cost of the mean
balance; the round's swaps are timed one at a time and were not batched. The global-route stage's
own setup figure (-6.0 ps) reads the constraints before any parasitics (``signoff/pending``, port
reference); sign-off on the extracted layout reads +30.6 ps.
