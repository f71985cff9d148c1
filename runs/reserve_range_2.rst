ECO reserve_range on route_10: release 1.2
==========================================

Release 1.1 checks only bits [4:0] of a ``PREFETCH_RESERVE`` write, so a write of 32 stores 1. In
release 1.2 a write whose bits [5:0] exceed 31 is ignored and answered ``OKAY``, as the interface
document gives it. This run took the change as a functional ECO on route_10's hand-off database (the
base rebuilt from an empty folder, ``route_10.rst``), with ``make eco-reserve-range`` in the clone
at ac22ff8 whose build folder holds route_10, 8 threads. The same ECO on route_9 was its trial
(``reserve_range_1.rst``).

Bench
-----

The bench's ``axi`` run goes on into the ``reserve_range`` checks: writes of 31, 32, 33, 63 and 64,
each read back, then three cases with a demand miss parked and five entries free, where the number of
probes that allocate shows the reserve in force. On the frozen RTL, with the patched model and bench,
the run failed with 14 errors (commit efe877a, recorded in ``reserve_range_1.rst``). On the patched
RTL all 12 runs of this sign-off passed, as did the 24 gate-level runs on the resynthesized netlist
and on the ECO's netlist.

Gate-level change
-----------------

Synthesis of the frozen RTL wrote the same netlist as for route_9, so the script found the same
objects by query: the five ``u_csr.prefetch_reserve`` registers, which have no clock gate, share the
data-cone net ``_28999_``, an ``OR4x1`` that is 0 on a write of the register and holds them
otherwise. The ECO ORs it with write data bit 5, taken inverted from ``u_csr.write_data[5]``'s QN:

.. list-table::
   :header-rows: 1

   * - Change
     - Objects
   * - Cells added
     - ``reserve_range_data_inverter`` (``INVx1_ASAP7_75t_R``, at 129.060, 166.590 um, FS),
       ``reserve_range_gate`` (``OR2x2_ASAP7_75t_R``, at 129.438, 160.380 um, N)
   * - Cells removed, resized, moved
     - none (25 fill cells taken out, 31 put back)
   * - Nets rerouted
     - ``_00429_`` (8 pins) and ``_28999_`` (2 pins) with new pins; ``reserve_range_data_bit``
       (2 pins) and ``reserve_range_decode`` (11 pins, to the ten loads that ``_28999_`` had) new

.. image:: reserve_range_2.png
   :width: 560

The route region with the new cells in red and the wires of the four nets.

Stage times
-----------

``make eco-reserve-range`` on 8 threads, beside the base's sign-off (``-j 6``), from 13:16:18 to
13:22:55:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ECO script (read 38.0 s, edit 23.8 s, place 10.5 s, hold nets 21.6 s, global route 1.8 s,
       detailed route 57.4 s, release 3.5 s, checks 17.4 s, write 4.2 s, extraction 24.5 s)
     - 203 s
   * - Router's rule check of the route region, base and ECO
     - 36 s
   * - DEF comparison
     - 5 s
   * - Timing, six sessions
     - 131 s
   * - GDS and picture
     - 22 s
   * - Whole stage, base database to GDS and extraction
     - 6 min 37 s

The trial on route_9 took 4 min 50 s with the machine to itself; the steps here ran beside a sign-off
run. The router reported 0 violations on the four nets, with 52,132 other nets held (8,077 of them as
49,709 special-wire shapes). Its rule check finds 16 markers in the region on both databases and
none new.

Timing through the new gates
----------------------------

From the ECO's own sessions on the ECO database, one mode and corner each (``reserve_range_timing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup through ``reserve_range_gate``
     - Hold through ``reserve_range_gate``
   * - func SS
     - 1,832.8 ps
     - 151.3 ps
   * - func TT
     - 1,992.0 ps
     - 96.8 ps
   * - func FF
     - 2,081.2 ps
     - 66.3 ps
   * - scan_shift SS, TT, FF
     - 9,480.8, 9,640.0, 9,729.2 ps
     - 175.5, 114.1, 80.1 ps

No timing repair ran in the ECO.

Sign-off
--------

``signoff run signoff/lowland_tpf_reserve_range.toml -j 8 --record --out build/signoff/full``
(``make signoff``'s sign-off call with ``--record`` added), 16 minutes::

    PASS  frozen       6 of 6 items passed
    PASS  goals        11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS lowland_tpf_reserve_range: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the ``lowland_tpf_reserve_range`` rows of ``runs/signoff.csv``. ``frozen`` read 0 changes
to ports, pins, pin order, outline, placement and clock tree against route_10's hand-off database;
the goals read 2 cells added, 0 removed, 0 moved and 4 nets rerouted. ``equiv`` proved the ECO
netlist equal to the resynthesized patched RTL (8,260 registers, 187 outputs, 1,762 macro inputs);
``rtl`` proved 8,327 of 8,335 registers' next states equal to the patched RTL, within its bar, with
0 differences in 64 random runs. Mutants: 28 of 30 caught in the whole draw and 19 of 20 in the
control draw (1 set aside). The three survivors are the ``u_miss_table.u_group_gate`` enable, a
``u_csr.snapshot`` bit (counter bits 32 and up) and ``l2_wake`` in ``u_issue``'s data-store enable,
each already listed in ``signoff/pending``; none lies in the changed logic. Line and branch coverage
100%.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route_10 (base)
     - route_10 with the ECO (release 1.2)
   * - Setup at SS, TT, FF (ps)
     - +30.6, +177.8, +233.7 (outputs +33.7 at SS)
     - +30.6, +177.8, +233.7 (outputs +33.7 at SS)
   * - Hold at SS, TT, FF, both modes (ps)
     - +25.6, +15.3, +5.0
     - +25.6, +15.3, +5.0
   * - Scan shift setup at SS (ps)
     - +413.9
     - +413.9
   * - Signal slew at SS (ps)
     - 296.3
     - 296.3
   * - Clock-pin slew at TT (ps)
     - 41.0
     - 41.0
   * - Port register skew at SS, ``clk`` (ps)
     - 45.7
     - 45.7
   * - Static IR drop, VDD and VSS
     - 1.12%, 0.91%
     - 1.12%, 0.91%
   * - Power, workload (mW)
     - 50.49
     - 50.49
   * - Standard-cell area (um2), cells
     - 7,329.2, 50,549
     - 7,329.4, 50,551
   * - Wire length (um)
     - 530,878
     - 530,885

Every slack, slew and skew figure is the same to the printed digit; the ``axi_clk`` port skew moved
by 0.001 ps.

``signoff run signoff/lowland_tpf_reserve_range.toml --release -j 8`` in a clean clone of fdb6bd3,
whose build folder is a link to the same one, passed with nothing open::

    SIGNOFF PASS lowland_tpf_reserve_range: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed there: every figure within its bar of the rows that the ``--record`` run wrote.

Own checks and views
--------------------

``make own-checks`` (what ``make signoff`` runs after sign-off) on the ECO database, after the
sign-off run, so the clock report read sign-off's parasitics, 20 minutes::

    check_cells: PASS (0 instances off the list, SLVT 0.2% of 50551 standard cells (limit 35%), build/lowland_tpf/reserve_range/lowland_tpf.odb)
    scan_shift_sim: PASS (8 chains, 8256 scan flops, 1204-bit patterns at 10 ns, build/lowland_tpf/reserve_range/lowland_tpf.odb)
    four_state_sim: PASS (0 unknown control values in 867 clk cycles after the release of both resets held 8 clk cycles, 3 lookup responses, 2 fetches, 4 AXI responses)
    utilization: PASS (starting 52.3%, placed 52.8% of 39490.3 um2 core, build/lowland_tpf/place.odb)
    idle_power: PASS (idle 0.6533 mW is 13.0% of the workload's 5.0077 mW (limit 15%), typical corner, build/lowland_tpf/reserve_range/lowland_tpf.odb)
    clock_report: PASS (6 mode and corner pairs on build/lowland_tpf/reserve_range/lowland_tpf.odb)
    check_views: PASS (layout, sdc, spef, liberty agree; late Liberty within 0.7 ps at SS, 0.7 ps at TT, 0.7 ps at FF of flat timing, 42.9 ps, 30.8 ps, 24.0 ps with derates; early Liberty within 0.7 ps at SS, 0.7 ps at TT, 0.7 ps at FF, a top reading both within 0.7 ps, 0.7 ps, 0.7 ps; build/lowland_tpf/views)

The four-state check ran on the patched RTL. The clock report reads the same figures as on the base
(48.8 ps at the tree pins and 47.3 ps at register clock pins at SS; means -4.4 ps apart), and the
views are release 1.2's hand-off views.

Time of ``make signoff``
------------------------

``make signoff`` was not run in one piece from an empty folder for this release; its parts ran as
recorded here and in ``route_10.rst``: 5 h 06 min to the base's hand-off database, 7 minutes for
this ECO, 16 minutes of sign-off and 20 minutes of our own checks and views, with the patched
sources' ``design.json`` and synthesis besides. That is about 5 h 50 min on 8 threads, over the
5.5 hours aimed at. The route stage's repeat from the same database took 102 minutes with the
machine nearly to itself (``repeat_1.rst``), and with that figure the parts add up to about
5 h 10 min. The detailed route and the base's ECO round (86 minutes, 47 hold swaps each timed at
three corners) take most of it.

Bad cases
---------

``make check-scripts`` in the same clone, on route_10's placement and clock-stage databases and
this ECO's DEF and views, 21 minutes: each of the 20 bad cases in ``tests/cases`` failed its check
as it must (two for the ECO's comparison, seven for the views, three for the cell list, two for the
scan chains, one each for the reset check and utilization, three for the clock report, one for idle
power).

What failed or went unchecked
-----------------------------

Nothing failed. The script's branches for a reserve register behind a clock gate and for a decode
that loads rather than holds did not run, since this netlist has neither. The ECO database keeps pin
access points only for the changed nets. The router's rule check finds 16 markers in the route
region on both databases; the whole die read back was not checked by it here (601 markers on route_9
read back, where the route stage ended with 0 and sign-off's DRC passes). The lock compares the
locked files for this configuration but does not check that it includes the locked limits, which it
does by its first line.
