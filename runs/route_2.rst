Second layout, from the current RTL (incomplete)
================================================

This run is ``make final`` on commit d5f09cd's flow and the RTL of c5a5eaf, started from
synthesis. Detailed routing was still running when these figures were taken, so the run has no
final database, no sign-off and no record of its own yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Utilization
     - WNS func SS (ps)
     - Notes
   * - place
     - 38,466
     - 0
     - 52.6%
     - -40.4 (ideal clocks)
     - 8,256 flops
   * - cts
     - 45,609
     - 294
     - 54.6%
     - +12.7
     - 4,300 hold buffers
   * - grt
     - 46,492
     - 367
     - 54.8%
     - -133.3
     - 0 overflow, 17.9% usage

The clock stage met setup, and the hold buffers rose from 3,196 (route_1) to 4,300. After global
routing the worst path ends at ``u_miss_table.early_match[4]``, the miss-status compare that the
RTL registers at L1, at -133.3 ps, with the stride detector's state next at -34 ps. The compare's
key fans out to all 32 entries, and its wires read much longer in the global route than in the
placement estimate. This is the first path to look at in the next run, together with the grid
rework that the IR drop of route_1 calls for. The routed count of about 46,500 cells agrees with
the planned size of about 46,000.
