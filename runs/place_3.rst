Placed trial after the RTL timing changes
=========================================

This run is ``make ci`` on a clean clone of commit afd02af, with an empty HOME, as CI runs it.
The RTL now picks the next pending fetch a cycle ahead into a one-hot select, registers the fill's
key, line, set and pseudo-LRU bits when the fill is scheduled, reads the hit's pseudo-LRU bits at
L1, and keeps the fill id one-hot in the east register. The cell list keeps the xp25, xp75 and xp2
drives.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_2
     - place_3
   * - Cells at synthesis (with 11 macros)
     - 44,486
     - 38,813
   * - Cells after placement (no taps)
     - 43,717
     - 38,597
   * - Flops, clock gates
     - 8,142, 83
     - 8,256, 85
   * - Standard-cell area (um2)
     - 6,360
     - 6,104
   * - Core area (um2), utilization
     - 40,100, 52.5%
     - 39,590, 52.5%
   * - WNS at SS, func (ps)
     - -101
     - +49.5
   * - TNS at SS, func (ns)
     - -5.59
     - 0

The worst functional endpoint is now the tag macros' ``ce_in`` (+49.5 ps), then the data store's
word-select registers (+66 ps). The flow's own mode, which also times ``scan_en``, reads +36.5 ps.
``signoff run --early`` on this database gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing, and the floorplan check passed its 242 checks. The whole
``make ci`` took about 20 minutes on a loaded machine. Clocks are ideal here, and no clock tree,
hold repair or routing was run in this record.

The placed count is about 11,000 cells below the planned 50,000, with ``MISS_ENTRIES`` already at
its largest value of 32. The count after the clock tree and hold repair decides the planned size.
