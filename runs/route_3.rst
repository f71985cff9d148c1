Third layout, from the frozen RTL
=================================

This run is ``make final`` on the flow of commit 4dff47e and the frozen RTL (content of c5a5eaf),
from synthesis, on 8 threads. Its flow differs from route_2 in four ways: the outline is fixed, the
power grid has a dense M8 and M9 mesh with M7 every 10.8 um, the clock stage balances its leaves,
and the weak five-input NAND and NOR are left out of synthesis and repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Utilization
     - WNS func SS (ps)
     - Notes
   * - place
     - 38,406
     - 0
     - 52.6%
     - +50.6 (ideal clocks)
     - 8,256 flops, synthesized area 20,603.5 um2
   * - cts
     - 47,785
     - 217
     - 55.1%
     - +18.6
     - 1,487 leaf delay buffers, 2,857 hold endpoints before repair
   * - grt
     - 48,334
     - 276
     - 55.2%
     - +2.0
     - 0 overflow, 19.1% usage, hold +2.6 ps

Reading route_2's worst path showed two causes, neither in the RTL. The key compare at
``u_miss_table.early_match[4]`` ran through a ``NAND5xp2`` that drove a long wire with a 684 ps edge,
which repair did not mend, and its capture register was clocked 48 ps before the launch register.
The stride detector's path lost 115 ps to the same kind of skew. The first clock tree spread the
register arrivals at SS from 353 to 408 ps (5th to 95th percentile), with the data macros at 200 to
270 ps and the tag macros at 436 to 509 ps. The flow now keeps the weak five-input gates out, hangs
each macro clock pin on a buffer of its own, and delays every leaf that leads the 90th percentile by
more than 8 ps. On the same placement that brought the spread to 391 to 423 ps, with every macro
inside it.

Detailed routing was much slower than on route_1. Its violations fell 28,161, 12,388, 11,170,
5,323 and 4,517 over the first five iterations, 30 to 60 minutes each on 8 threads, nearly all on M2 to M4
(end-of-line keep-out, spacing and shorts) under the logic packed into the north-west half. The route
was stopped in its sixth iteration, so the run has no final database and no sign-off.

The cell density at global route matched route_1's (90th percentile per 10 um bin 0.70, 99th 0.89),
so the stall is not explained by density alone. Still, the logic leaves the north-east of the core
empty. A trial on the same floorplan with 45% target density and a site of padding on each side
(run dens_a, through global route) brought the peaks down after the clock stage:

.. list-table::
   :header-rows: 1

   * - Placement
     - Cell density p90 / p99
     - Pins per 100 um2 p90 / p99
     - Cells after global route
     - WNS func SS after global route (ps)
     - Wire length (um)
   * - 62%, no padding (route_3)
     - 0.70 / 0.88
     - 1,596 / 1,933
     - 48,334
     - +2.0
     - 574,533
   * - 45%, one site each side (dens_a)
     - 0.51 / 0.66
     - 1,182 / 1,444
     - 48,214
     - +10.2
     - 631,504

The placed layouts, before the clock stage (route_3 left, dens_a right):

.. image:: route_3_place.png
   :width: 48%
.. image:: dens_a_place.png
   :width: 48%

The flow now places at 45% with that padding. Neither setting has been through detailed routing yet.
