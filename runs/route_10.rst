Tenth layout: the base rebuilt from an empty folder
====================================================

route_10 is release 1.1's design, the frozen RTL, built by ``make eco`` from an empty build folder in
a clean clone of main at 0f09032, 8 threads. It is to replace route_9 as the base of 1.1's design and
of release 1.2's ECO, since route_9 cannot be rebuilt from its commit (``repeat_1.rst``). This record
holds the stages that had run when it was written: the ECO round, the sign-off and our own checks
had not finished, so no sign-off figure is given here.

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
