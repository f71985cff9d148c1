Lowland-TPF integration notes
=============================

Lowland-TPF is placed in the NIC top as one hard block, ``lowland_tpf``, between the send-queue
engine (north), the address translation unit (west) and the host read engine (east). These notes
give what the top must provide and what it receives. Figures that no run has yet produced are
marked "to be measured".


Outline and pins
----------------

The outline is a rectangle with a 4:3 aspect, long side east-west, fixed at RTL freeze: the die is
231.768 x 174.150 um and the core 229.608 x 171.990 um. All 11 SRAM macros are inside the outline.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Pins
     - Edge
     - Neighbour
   * - ``lookup_req_*``, ``lookup_rsp_*``
     - west
     - address translation unit
   * - ``hint_*``
     - north, west half
     - send-queue engine
   * - ``s_axi_*``
     - north, east half
     - control interconnect
   * - ``clk``, ``axi_clk``
     - north, centre
     - clock source
   * - ``rst_n``, ``axi_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - reset and test control
   * - ``fetch_*``
     - east, upper half
     - host read engine
   * - ``fill_*``
     - east, lower half
     - host read engine

Signal pins are on layers M4 and M5, on the outline itself. The order of the pins within each
group is the pin placer's, and the pin map (Lowland-TPF pin map) gives each bus with its edge, layer
and span. The abstract has every pin's exact shape.

The block routes signals on M2 to M7 only, and M8 and M9 carry its power grid. The abstract
obstructs M1 to M8 over the whole outline and M9 between the supply straps, so the top places
nothing inside the outline and routes no signal over it on any layer. The top reaches each pin from
outside the outline on the pin's own layer, and needs no other keep-out around the block.


Port timing
-----------

The block is closed with these external delays, in and out, which the top must meet.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Budget
     - Assumed driver and load
   * - ``lookup_*``
     - 470 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``hint_*``
     - 590 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``fetch_*``, ``fill_*``
     - 650 ps
     - ``BUFx4_ASAP7_75t_R``, 10 fF (the host read engine is distant)
   * - ``s_axi_*``
     - 1,180 ps of 2,352 ps
     - ``BUFx4_ASAP7_75t_R``, 5 fF
   * - ``clk``, ``axi_clk``
     - 
     - ``BUFx8_ASAP7_75t_R``

Every input is registered at the edge, and every ``ready`` and ``valid`` that the block drives comes
from flops, so no path runs through the block from an input to an output.


Clocks
------

``clk`` (850 MHz, 1,176 ps) and ``axi_clk`` (425 MHz, 2,352 ps) must come from the same source, with
the rising edges of ``axi_clk`` on every other rising edge of ``clk``. Paths between the two clocks
are timed inside the block as one ``clk`` period, with no synchronizer, so the skew between the two
clocks at the block pins must stay within 20 ps. The block's constraints add those 20 ps to the
uncertainty of every path between the clocks in both directions. Both trees inside the block are
built to the same insertion delay by the clock stage, and balanced again on the global route. On the
signed-off layout of release 1.3 (run route_11 with the reserve_range ECO) the mean arrival at the
registers is 399.6 ps on ``clk`` and 396.7 ps on ``axi_clk`` at SS, 293.1 and 288.8 ps at TT, and
232.4 and 225.5 ps at FF, and the block's sign-off times the paths between the clocks with these
arrivals. The top balances its clock pins to these insertion delays.

Hold inside the block keeps +28.5 ps at SS, +17.2 ps at TT and +5.9 ps at FF in both modes (release 1.3).
This is the margin that the top has for the block's own paths. Flat timing at the top usually reads
a few picoseconds worse than the block alone, so the top must recheck hold across the block's pins
flat at FF. In ``scan_shift`` both clocks run at 100 MHz.


Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI port) are active low and may be asserted and released
asynchronously. Each must stay asserted for at least 8 ``clk`` cycles (4 ``axi_clk`` cycles), alone
or together, while both clocks run. A core reset leaves the AXI registers as they are, and an AXI
reset leaves the core running. After a core reset the block clears its tags for 256 cycles and
takes no lookup, hint or fill until then.

The host read engine must share ``rst_n``, because the block forgets every outstanding fetch at a
core reset and would drop a late fill as stray.


Test
----

Scan is full, with eight chains: chains 0 to 6 on ``clk`` and chain 7 on ``axi_clk``. ``scan_en`` =
1 and ``test_mode`` = 1 select shift, at 100 MHz with 2.5 ns budgets on every port. The scan flops
have only an inverted output, so each chain inverts, and the tester patterns must allow for it.
On the first routed layout chains 0 to 6 hold 1,123 or 1,124 flops and chain 7 holds 278. In functional mode ``scan_en`` and
``test_mode`` must be held at 0.


Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9. The top feeds them at its bumps: 16 um pads,
VDD and VSS each on a 50 um grid, the two grids offset by 25 um. The block's static IR analysis
feeds each pad as several points on the M9 straps under it, so a top whose bumps sit elsewhere must
repeat the analysis. The block's limit is 2% static IR drop on each rail, measured from the bump,
and the drop in the top's own grid and bumps adds to it, so the top's budget must leave that 2% to
the block.

On release 1.3's layout sign-off measured 49.70 mW on the sustained workload at TT: 44.68 mW in the
macros, by their stated loads and Liberty, and 5.02 mW in standard cells, of which 2.40 mW in the
clock network. Leakage is 1.47 mW, all but 0.05 mW of it in the macros. Over the die of 40,362 um2
that is 1.23 W/mm2. The static drop with the bumps as the only sources was 1.12% on VDD (7.81 mV, at
the sequential detector's macro) and 0.91% on VSS. The idle standard-cell power is 10.3% of the
workload's (0.514 of 4.995 mW, the project's own check with wire capacitance, typical corner).


Hand-off
--------

``make views`` writes the hand-off views of the signed-off layout into ``build/lowland_tpf/views``,
and ``make own-views`` checks them against each other, against the layout and against flat timing.
For release 1.3 that layout is the reserve_range ECO's database on route_11; the base's own views
(``make signoff-base``) go to ``build/lowland_tpf/views_base``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - ``lowland_tpf.gds``
     - The layout that sign-off judged, with filler and decap cells and the kit's cell layouts. The
       kit has no layout for the SRAM macros, so they are empty cells named after their masters and
       the top merges its own macro layout before DRC and LVS.
   * - ``lowland_tpf.lef``
     - Outline, every signal pin on M4 or M5, and ``VDD`` and ``VSS`` as the M9 straps. M1 to M8
       and the M9 gaps between straps are obstructed, with a notch of one pitch round each pin, so
       the top routes no signal over the block.
   * - ``lowland_tpf.v``, ``lowland_tpf.pg.v``
     - The routed netlist with scan, clock and hold buffers, for timing and simulation, and the
       same with supplies, taps, fill and decap for LVS.
   * - ``lowland_tpf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Late timing models of the functional mode, one written per session with only its corner
       loaded. Setup and hold at the inputs and the latest clock-to-output at the outputs are
       against ``clk`` or ``axi_clk`` at the block pin, with the tree inside the block.
   * - ``lowland_tpf_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - Early timing models, written in the same session as the corner's late model. They have the
       same arcs and input checks, with the earliest clock-to-output at each output.
   * - ``lowland_tpf_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Sign-off's extraction. The three are identical, since the kit has one RC set.
   * - ``lowland_tpf_func.sdc``, ``lowland_tpf_scan_shift.sdc``
     - The block's constraints by mode with every value resolved. They refer the port budgets to
       the clock pin of a register near the mean arrival, so they time the block's own netlist.

The timing models carry no on-chip variation. The block's flat timing with its 5% derates reads up
to 39.2 ps worse than the SS model (27.8 ps at TT, 21.4 ps at FF) on release 1.3, against 1.1 ps without
them, so the top applies its own derates to the models.

Each corner has a late model for setup and an early model for hold. The top reads the late model of
a corner for max and the early model of the same corner for min:

.. code-block:: tcl

   read_liberty -max lowland_tpf_SS.lib
   read_liberty -min lowland_tpf_SS_early.lib

Setup at the top then sees each output's latest change and hold its earliest. The two differ most at
``lookup_req_ready``, whose latest change comes from the reset synchronizer and its earliest from the
register of the L0 schedule. On route_7 it rises 634.3 ps after ``clk`` at the earliest and 862.8 ps
at the latest at SS, 228.5 ps apart (157.6 ps at TT, 116.0 ps at FF). The next widest is
``hint_ready``, 114.8 ps apart at SS. The top must time the block with propagated clocks, because with
ideal clocks OpenSTA moves every figure of the models by the block's insertion delay, which it takes
from the clock tree path arcs of ``clk`` and ``axi_clk``. ``make own-views`` compares both models of
every corner with the block's flat timing without derates, and times them in a top as above. On
release 1.3's layout both agree with flat timing within 1.1 ps at every corner. The models time ``rst_n`` and
``axi_rst_n`` as setup to ``clk`` and ``axi_clk``, but both are asynchronous as described under
Resets.

The block's timing rests on typical-only SRAM views with a 10% derate, so macro timing in these
views is an estimate. Whether the block is signed off, and its measured figures, are in the README.
