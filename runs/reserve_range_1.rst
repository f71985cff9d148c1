ECO reserve_range on route_9: trial of release 1.2's change
===========================================================

Release 1.1 checks only bits [4:0] of a ``PREFETCH_RESERVE`` write, so a write of 32 stores 1. In
release 1.2 a write whose bits [5:0] exceed 31 is ignored. This run took the change as a functional
ECO on route_9's hand-off database, to try the ECO stage and its sign-off before the base is rebuilt.
route_9 itself cannot be rebuilt from its commit (``repeat_1.rst``), so release 1.2 will be the same
ECO on the rebuilt base, with a record of its own.

Bench
-----

The bench's ``axi`` run goes on into the ``reserve_range`` checks: writes of 31, 32, 33, 63 and 64,
each read back, then three cases with a demand miss parked and five entries free, where the number of
probes that allocate shows the reserve in force. On the frozen RTL, with the patched model and bench
(sign-off's bench check, Verilator, commit efe877a), the run failed with 14 errors:

.. code-block:: text

   ERROR [cycle 3508] PREFETCH_RESERVE reads 1 after a write of 32, expected 31
   ERROR [cycle 3580] PREFETCH_RESERVE reads 31 after a write of 63, expected 7
   reserve_range: reserve 4, 5 entries free with a miss parked, 4 probes allocated (expected 1)
   ERROR [cycle 3884] 4 probes allocated with 5 entries free and a demand miss parked; reserve 4 allows 1, the 1 that release 1.1 stores would allow 4
   reserve_range: reserve 3, 5 entries free with a miss parked, 0 probes allocated (expected 2)
   BENCH FAIL (14 errors)

On the patched RTL all 12 runs pass, the ``axi`` run with 1, 2 and 4 probes as expected. Variants of
the patched RTL that ignore every write to the register, ignore a write of 31, store 0 for 64, or
give the core a constant reserve of 2 each failed the checks run alone as ``+test=reserve_range``
(3 to 25 errors). They were throwaway copies and are not kept.

Gate-level change
-----------------

The five ``u_csr.prefetch_reserve`` registers have no clock gate (five flops are below the flow's
minimum of eight). Their data cones share one net, ``_28999_``, an ``OR4x1`` that is 0 on a write of
the register (commit, low byte and word 5), so it holds them. The ECO ORs it with write data bit 5:

.. list-table::
   :header-rows: 1

   * - Change
     - Objects
   * - Cells added
     - ``reserve_range_data_inverter`` (``INVx1_ASAP7_75t_R``, from ``u_csr.write_data[5]`` QN),
       ``reserve_range_gate`` (``OR2x2_ASAP7_75t_R``)
   * - Cells removed, resized, moved
     - none (25 fill cells taken out, 31 put back)
   * - Nets rerouted
     - ``_00429_`` and ``_28999_`` (new pins), ``reserve_range_data_bit`` and ``reserve_range_decode``
       (new, the latter to the ten loads that ``_28999_`` had)

.. image:: reserve_range_1.png
   :width: 560

The route region (32 x 31 um) with the new cells in red and the wires of the four nets.

Stage times
-----------

``make eco-reserve-range`` on 8 threads, base database given as a copy of route_9's:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ECO script (read 22.1 s, edit 8.2 s, place 3.4 s, hold nets 7.2 s, global route 0.9 s,
       detailed route 31.7 s, release 2.8 s, checks 9.5 s, write 1.8 s, extraction 19.6 s)
     - 108 s
   * - Router's rule check of the route region, base and ECO
     - 37 s
   * - DEF comparison
     - 5 s
   * - Timing, six sessions
     - 133 s
   * - GDS
     - 6 s
   * - Whole stage
     - 4 min 50 s

The router reported 0 violations. Its rule check finds 16 markers in the region on both databases and
none new. A plain detailed route of the same four nets on the full database, tried first, had not
finished a tenth of its first iteration after about seven minutes (4 threads).

Sign-off
--------

``signoff run signoff/lowland_tpf_reserve_range.toml`` (``-j 4``, commit d86b47c) passed 29 checks:
frozen (ports, pins, pin order, outline, placement and clock tree unchanged; cells added 2, removed
0, resized 0, moved 0, nets rerouted 4), goals, equiv against the resynthesized patched RTL, rtl,
gatesim, bench, coverage, mutants, DRC, LVS and the rest. It failed only ``record``, since
``runs/signoff.csv`` has no row for this configuration. This trial is not recorded there, because the
release's figures must come from the rebuilt base.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route_9
     - route_9 with the ECO
   * - Setup at SS, TT, FF (ps)
     - +27.9, +167.6, +225.4
     - +27.9, +167.6, +225.4
   * - Hold at SS, TT, FF (ps)
     - +28.1, +17.1, +5.4
     - +28.1, +17.1, +5.4
   * - Signal slew at SS (ps)
     - 294.8
     - 294.8
   * - Clock-pin slew at TT (ps)
     - 50.4
     - 50.4
   * - Port register skew at SS (ps)
     - 49.3
     - 49.3
   * - Static IR drop, VDD and VSS
     - 1.12%, 0.91%
     - 1.12%, 0.91%
   * - Power, workload (mW)
     - 50.47
     - 50.47

Through the new gate the worst setup slack is 1,831 ps at SS and the worst hold slack 65.3 ps at FF,
so no timing repair ran.

Our own checks (``make own-checks`` on the ECO database, with the sign-off run's parasitics) passed:
0 instances off the approved list and SLVT 0.2% of 50,461 cells, all 8 chains shift back, no unknown
control value after reset on the patched RTL, idle power 12.9% of the workload, the clock report at
56.2 ps worst at a register clock pin and 47.7 ps at the tree pins at SS (limit 60 ps), and the
views (late and early models within 0.6 ps of flat timing at SS, TT and FF). The utilization check
first failed because the trial's build folder had no ``synth.v``. With route_9's copied in it passed
alone (52.3% starting, 52.8% placed).

Not checked
-----------

The script's branches for a reserve register behind a clock gate and for a decode that loads rather
than holds did not run, since route_9 has neither. The ECO database keeps pin access points only for
the changed nets. The router's rule check of the whole hand-off database read back finds 601 markers
where the route stage ended with 0 and sign-off's DRC passes; the ECO requires only that its region
gains none.
