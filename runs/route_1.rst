First routed run and first full sign-off
========================================

This run took the netlist synthesized at 00:52 from the RTL of commit 7a74ecb, before the
placed-trial timing changes, through the clock stage, global and detailed routing, fill and GDS,
with the flow of commit d5f09cd (its ECO stage was written after this run). The full sign-off ran on it once. The RTL moved on while the
route ran, so the run judges the flow and the layout, and its ``rtl`` and ``gatesim`` failures
only say that the layout is older than the RTL.

Clock stage
-----------

The first clock stage inserted 9,178 hold buffers. Most of them sat on scan SI paths, because the
chains were ordered by location alone and stepped between gated branches with 100 to 130 ps of
skew at every turn::

    [INFO RSZ-0032] Inserted 9178 hold buffers.

The chains are now grouped by clock net within each placement strip, and the root gates' SE pins
are driven straight from ``scan_en``. The next clock stage inserted 3,196 hold buffers. Insertion
delay at SS was 397 ps for ``clk`` and 398 ps for ``axi_clk`` after 11 BUFx4 balanced the AXI root.
The SRAM clock pins are taken off the net before the tree is built and hung on the nearest register
leaf afterwards.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Utilization
     - WNS func SS (ps)
     - Hold (ps)
     - Notes
   * - place
     - 43,215
     - 0
     - 52.7%
     - -163.2 (ideal clocks)
     -
     - same netlist as place_1
   * - cts
     - 51,409
     - 1,182
     - 54.8%
     - -23.1
     -
     - 3,196 hold buffers
   * - grt
     - 51,625
     - 1,251
     - 54.8%
     - +2.9
     - +5.6
     - 0 overflow, 16.0% usage
   * - final (flow's extraction)
     - 51,625
     - 1,251
     - 54.8%
     - -18.9
     - -3.1
     - 0 router violations

Detailed routing needed about 95 minutes on 8 threads shared with other runs. The violation count
fell 21,833, 3,920, 2,748, 12, 5 and 0 over its iterations, mostly M2 end-of-line keep-out and M3
spacing. The final stage found ``scan_en_root`` as both an instance and a net name, which stops
Yosys in sign-off, and renames such pairs.

Sign-off
--------

``signoff run signoff/lowland_tpf.toml -j 8`` (18 minutes)::

    SIGNOFF FAIL lowland_tpf (not signed off): 22 passed; failed: gatesim, rtl, ir, slack,
    clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, placement, size, structure, grid, design, crossings, parasitics, corners, equiv,
bench, lvs, macros, coverage, exceptions, constrained, sdc, power (50.4 mW), routing, drc, mutants
and goals.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - setup/func/SS
     - -18.9 ps, 1 endpoint
     - global route left +2.9 ps, detailed route took it
   * - hold, func and scan_shift
     - -1.0 ps at FF, -0.4 ps at SS, 3 endpoints
     - 10 ps hold margin at global route, and sign-off extracts afresh
   * - electrical slew at SS
     - 355.7 ps against 320 ps, 50 SE pins
     - leaves of the planned ``scan_en`` tree after extraction
   * - clocks port_skew/func/SS/clk
     - 71.5 ps against 58.8 ps, 6 of 629 port registers
     - the ungated port registers sit deeper in the tree than the gated groups' mean
   * - clocks slew at TT
     - 69.9 ps against 60 ps, 17 clock pins
     - a few leaf nets of the issue tree are too long for BUFx4
   * - ir
     - 7.80% on VDD, 7.59% on VSS, against 2%
     - the grid between the M8/M9 straps and the rows is too weak: the drop map reads 4 to 6 mV
       near the north-east bumps and 30 to 55 mV over the west half and the macros
   * - gatesim, rtl
     - 2 runs fail, 5,995 registers differ
     - the layout is older than the RTL

An ECO round on this database (repair of slew, setup and hold against sign-off's parasitics, then
an incremental route) was written and started. Its repair found 5 slew nets and inserted 63 hold
buffers, but its detailed route re-scanned the whole die and was stopped, so no ECO result is
recorded. Not run on this layout: our own idle-power and clock reports on extracted parasitics
(see the README for what ran), and the record of figures (``runs/signoff.csv``), which waits for a
layout made from the current RTL.

The picture shows the logic packed into the north-west half (miss table, issue, prefetch) and the
north-east mostly fill. The long detailed route and the drop both follow that density.
