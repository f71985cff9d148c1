ECO reserve_range on route_11: release 1.3
==========================================

The reserve_range ECO of release 1.2 (``reserve_range_2.rst``: a ``PREFETCH_RESERVE`` write whose
bits [5:0] exceed 31 is ignored and answered ``OKAY``) applied by its script to route_11's hand-off
database (``route_11.rst``). ``make signoff`` ran it in one piece with the base, in a clean clone of
main at 5a4d389, 8 threads; the ECO's script, patches and checks are those of release 1.2.

Gate-level change
-----------------

Synthesis of the frozen RTL wrote the same netlist as for route_10, byte for byte, so the script
found the same objects by its own queries: the five ``u_csr.prefetch_reserve`` registers share the
data-cone net ``_28999_``, which is 0 on a write of the register and holds them otherwise, and the
ECO ORs it with write data bit 5, taken inverted from ``u_csr.write_data[5]``'s QN.

.. list-table::
   :header-rows: 1

   * - Change
     - Objects
   * - Cells added
     - ``reserve_range_data_inverter`` (``INVx1_ASAP7_75t_R``, at 129.060, 166.590 um, FS),
       ``reserve_range_gate`` (``OR2x2_ASAP7_75t_R``, at 129.438, 160.380 um, N), the same places
       as on route_10
   * - Cells removed, resized, moved
     - none (25 fill cells taken out, 31 put back)
   * - Nets rerouted
     - ``_00429_`` (8 pins) and ``_28999_`` (2 pins) with new pins; ``reserve_range_data_bit``
       (2 pins) and ``reserve_range_decode`` (11 pins) new

.. image:: reserve_range_3.png
   :width: 560

The route region with the new cells in red and the wires of the four nets.

The router reported 0 violations on the four nets, with 50,375 other nets held (7,876 of them as
48,897 special-wire shapes). Its rule check finds 10 markers in the region on both databases and
none new (route_10: 16 on both). Steps (s): read 15.7, edit 5.7, place 2.4, hold nets 4.9, global
route 0.6, detailed route 17.7, release 1.5, checks 5.7, write 1.5, extraction 13.4; with the
region check (23 s), the DEF comparison (3 s), the six timing sessions (103 s) and the GDS (5 s), the
ECO took about 3.7 minutes after the base's ECO round, and the patched sources' ``design.json`` and
synthesis took 1.2 minutes more.

Timing through the new gates
----------------------------

From the ECO's own sessions on the ECO database, one mode and corner each (``reserve_range_timing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup through ``reserve_range_gate``
     - Hold through ``reserve_range_gate``
   * - func SS
     - 1,831.9 ps
     - 149.1 ps
   * - func TT
     - 1,991.9 ps
     - 95.6 ps
   * - func FF
     - 2,081.9 ps
     - 65.8 ps
   * - scan_shift SS, TT, FF
     - 9,479.9, 9,639.9, 9,729.9 ps
     - 181.7, 117.7, 81.9 ps

No timing repair ran in the ECO.

Sign-off
--------

``make signoff``'s own sign-off call read SIGNOFF FAIL, 29 passed, failed ``record`` only (the new
layout's figures were not yet in ``runs/signoff.csv``; ``cell_area_um2`` 7,140.8 against 7,329.4).
Then ``signoff run signoff/lowland_tpf_reserve_range.toml -j 5 --record --out build/signoff/full`` in
a second clone of 5a4d389 linked to the same build folder, beside the base's ``--record`` run and
the bad cases, 18 minutes::

    PASS  frozen       6 of 6 items passed
    PASS  goals        13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS lowland_tpf_reserve_range: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the ``lowland_tpf_reserve_range`` rows of ``runs/signoff.csv``. ``frozen`` read 0 changes
against route_11's hand-off database; the goals read 2 cells added, 0 removed, 0 moved, 4 nets
rerouted, ``clock_power_mw`` 2.396 (at most 2.7) and ``logic_power_mw`` 2.6229 (at most 2.728).
``equiv`` proved the ECO netlist equal to the resynthesized patched RTL (8,260 registers, 187 outputs,
1,762 macro inputs); ``rtl`` proved 8,327 of 8,335 registers' next states equal, with 0 differences
in 64 random runs. Mutants: 28 of 30 caught in the whole draw and 19 of 20 in the control draw
(1 set aside), the survivors already listed. Line and branch coverage 100%.

Every figure of the timing, slew, skew, IR drop and power reads as on the base (``route_11.rst``),
but for setup at TT (+170.4 against +170.9 ps) and 2 more cells (48,794) and 6 um more wire.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (route_10 with the ECO)
     - route_11 with the ECO
   * - ``clock_power_mw`` (mW)
     - 3.179
     - 2.396
   * - Standard-cell power (mW)
     - 5.807
     - 5.019
   * - Setup at SS, TT, FF (ps)
     - +30.6, +177.8, +233.7
     - +31.6, +170.4, +225.3
   * - Hold at SS, TT, FF, both modes (ps)
     - +25.6, +15.3, +5.0
     - +28.5, +17.2, +5.9
   * - Signal slew at SS (ps)
     - 296.3
     - 281.6
   * - Port register skew at SS (ps)
     - 45.7
     - 48.4
   * - Placed cells, wire length
     - 50,551, 530,885 um
     - 48,794, 522,165 um

Own checks and views
--------------------

``make signoff`` ran our own checks and the views on the ECO database after its sign-off call::

    reserve_range_compare: PASS
    check_cells: PASS (0 instances off the list, SLVT 0.2% of 48794 standard cells (limit 35%), build/lowland_tpf/reserve_range/lowland_tpf.odb)
    scan_shift_sim: PASS (8 chains, 8256 scan flops, 1204-bit patterns at 10 ns, build/lowland_tpf/reserve_range/lowland_tpf.odb)
    four_state_sim: PASS (0 unknown control values in 867 clk cycles after the release of both resets held 8 clk cycles, 3 lookup responses, 2 fetches, 4 AXI responses)
    utilization: PASS (starting 52.3%, placed 52.8% of 39490.3 um2 core, build/lowland_tpf/place.odb)
    idle_power: PASS (idle 0.5137 mW is 10.3% of the workload's 4.9953 mW (limit 15%), typical corner, build/lowland_tpf/reserve_range/lowland_tpf.odb)
    clock_report: PASS (6 mode and corner pairs on build/lowland_tpf/reserve_range/lowland_tpf.odb)
    check_views: PASS (layout, sdc, spef, liberty agree; late Liberty within 1.1 ps at SS, 1.1 ps at TT, 1.1 ps at FF of flat timing, 39.2 ps, 27.8 ps, 21.4 ps with derates; early Liberty within 1.1 ps at SS, 1.1 ps at TT, 1.1 ps at FF, ...)

The views in ``build/lowland_tpf/views`` are release 1.3's hand-off views. The idle check reads
0.5137 of 4.9953 mW, 10.3% (release 1.2 by the same check: 0.7214 of 5.7847 mW, 12.5%).

Release
-------

``signoff run signoff/lowland_tpf_reserve_range.toml --release -j 8`` in a clean clone of 09f7af2
(which holds both ``--record`` runs' rows), whose build folder is a link to the build of record's,
passed with nothing open, 12 minutes::

    SIGNOFF PASS lowland_tpf_reserve_range: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed there: every figure within its bar of the rows that the ``--record`` runs wrote.

Bad cases
---------

``make check-scripts`` in a clone of 38aee0c linked to the same build folder, on route_11's placement
and clock-stage databases and this ECO's DEF and views, 17 minutes: each of the 21 bad cases in
``tests/cases`` failed its check as it must (two for the ECO's comparison, seven for the views, three
for the cell list, two for the scan chains, one each for the reset check and utilization, three for
the clock report, one for idle power, one for the clock-power table). The first run, in the build
clone at 5a4d389, stopped on the views' early-model case: it failed the check, on the early model
differing from flat timing by 23.9 ps, but its expected message allowed 24 to 25 ps, with no room for
the model's own 1.1 ps on this layout. 38aee0c widens it to 23 to 26 ps.

What failed or went unchecked
-----------------------------

``make signoff``'s own sign-off call failed ``record`` before the ``--record`` runs, as any new layout
does. The script's branches for a reserve register behind a clock gate and for a decode that loads
rather than holds did not run, since this netlist has neither. The ECO database keeps pin access
points only for the changed nets, and the router's rule check was run on the route region only (10
markers on both databases), not on the whole die read back. The lock compares the locked files for
this configuration but does not check that it includes the locked limits, which it does by its first
line.
