Stage repeat test: why route_9 could not be rebuilt
===================================================

A clean clone of b595098 built another layout than route_9, whose build folder had been seeded with
route_8's synthesis, floorplan, placement and clock stage. The two runs agreed up to the global-route
stage's first repair round (``after repair round 1`` read +21.5 ps of setup there against route_9's
-32.1 ps) and went apart from there. We ran each stage again from one input database at the flow's
8 threads and compared what it wrote.

Global route
------------

The global-route stage was run again from route_9's own ``cts.odb``, with the same flow files. Its log
repeats route_9's line for line (only run times differ), and the DEF and the route guides written
from both ``grt.odb`` files are byte-identical. The ``.odb`` files themselves differ in the order of
one internal list, and ``grt.sdc`` lists four ``set_timing_derate`` lines of ``fakeram_256x64`` in
another order. So the stage repeats, and the difference came from its input.

Placement and clock stage
-------------------------

The placement stage run four times from one ``floorplan.odb`` (byte-identical in all four) wrote the
same DEF three times. The fourth, the clean build's, had flop
``u_fill_port.staging_data_high[74]$_DFFE_PP_`` at the same place but mirrored (``S`` for ``FS``).
The clock stage from the two placements then differed in five orientations
(``clkbuf_4_2__f__36776_``, ``delaybuf_92_clk`` to ``delaybuf_94_clk``,
``u_fill_port.east_data[83]``), with the same positions and netlist, and the global-route stage's
repair grew that into another layout.

A copy of the placement stage that wrote a DEF after each step showed every step identical up to
``optimize_mirroring``. With ``set_debug_level DPL opt_mirror 1`` its visiting order differed in every
pair of runs, in about 5,800 of 37,671 positions. The tool builds its net list from a map keyed by net
address and sorts it by length alone, so nets of equal length come in memory order, which follows the
process's allocation history, and its greedy flips follow that order. The flop above shares net
``_06083_`` with ``staging_data_high[81]``: with [81] first it stays ``FS``, with [74] first it flips.
Run alone on a freshly read database the tool repeats, but only because a fresh process lays out its
memory the same way: on one database written just before mirroring, a fresh session flipped 14,943
cells and the stage's own session 14,942, and a changed ``malloc`` threshold changed the order
again. Two clock-stage runs from one ``place.odb`` gave six orientations otherwise.

Fix
---

``flow_optimize_mirroring`` (``flow/lib/openroad.tcl``) makes the same flips about the y axis in
Tcl: nets by decreasing length, ties by net id, supply, special and nets of more than 100 pins left
out, and a flip kept unless it lengthens the cell's nets. Fed the tool's own visiting order it wrote
the tool's DEF byte for byte. It takes 5 to 6 s a stage.

.. list-table::
   :header-rows: 1

   * - Stage, 8 threads
     - Runs from one input
     - Result
   * - Placement with the fix
     - 3 (two side by side, then the clean build of the base)
     - ``place.def`` byte-identical, and equal to the usual result of the tool's pass
   * - Clock stage with the fix
     - 3 (two side by side, then the clean build of the base)
     - ``cts.def`` byte-identical; setup +13.1 ps, hold +12.1 ps as before
   * - Global route (flow at db62279)
     - 2 (route_9 and a repeat)
     - DEF and guides byte-identical
   * - Final stage (flow at db62279, route_9's routed database)
     - 2 (route_9 and a repeat)
     - DEF byte-identical, SPEF identical but for its date line, the stage's figures the same
   * - ECO round (flow at db62279, route_9's final database)
     - 3 (route_9 and two repeats side by side)
     - DEF and netlist byte-identical, every pass's log the same
   * - Route stage (flow at 0f09032, route_10's global-route database)
     - 2 (route_10 and a repeat)
     - ``route.odb`` byte-identical, and its DEF; the same violations after each of the seven
       iterations (17,050, 2,560, 1,862, 50, 3, 3, 0)

The route stage's repeat ran after route_10, in a build folder of its own holding only a copy of
route_10's ``grt.odb`` (``FLOW_BUILD_DIR``), in 102 minutes (route_10: 142), with only a four-minute
timing probe beside it. The router logged a peak of 27.5 GB (route_10: 28.0 GB). The constraints
that the stage writes back (``route.sdc``) hold the same lines, but the four timing derates of the
``fakeram_256x64`` macro come in another order; no stage reads that file, and the content hashes of
the next stage take ``route.odb``.
