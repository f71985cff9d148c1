Runs of lowland_tpf
===================

Each row is one flow run that decided something. Slack is at the SS corner in the functional mode
with 5% OCV and 35 ps setup uncertainty. Clocks are ideal before the clock stage. Hold is at FF
after the clock stage. Area is the standard-cell area without taps, fill or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `place_1 <place_1.rst>`_
     - RTL 7a74ecb, flow 9d60fc6 with the earlier cell list (every xpNN removed)
     - placement, scan_en as placed by repair
     - -1,271
     - not read
     - not run
     - not run
     - not run
     - not read
     - 43,717
   * - `place_2 <place_1.rst>`_
     - same, planned scan_en tree
     - placement
     - -101
     - -5.59
     - not run
     - 0 (trial global route)
     - not run
     - 6,360
     - 43,717
   * - `place_3 <place_3.rst>`_
     - afd02af (clean clone, CI)
     - placement
     - +49.5 (flow mode +36.5)
     - 0
     - not run
     - not run
     - not run
     - 6,104
     - 38,597
   * - `route_1 <route_1.rst>`_
     - netlist of 7a74ecb, flow d5f09cd
     - full sign-off, FAIL
     - -18.9
     - -0.019
     - -1.0 (FF)
     - 0
     - 0 (router), drc passed
     - 7,211
     - 51,625
   * - `route_2 <route_2.rst>`_
     - c5a5eaf, flow d5f09cd
     - global route (detailed route not finished)
     - -133.3
     - not read
     - not read
     - 0
     - not run
     - not read
     - 46,492
   * - `route_3 <route_3.rst>`_
     - c5a5eaf (frozen), flow 4dff47e
     - detailed route, 4,517 violations after five iterations (stopped)
     - +2.0 after global route
     - 0
     - +2.6 (FF, global route)
     - 0
     - not run
     - 7,096
     - 48,334
   * - `dens_a <route_3.rst>`_
     - c5a5eaf, flow 4dff47e with 45% placement density and one site of padding
     - global route
     - +10.2
     - 0
     - not read
     - 0
     - not run
     - 7,122
     - 48,214
   * - `route_4 <route_4.rst>`_
     - c5a5eaf (frozen), flow 6a3d0bd
     - full sign-off, FAIL
     - -7.3
     - -0.009
     - -16.8 (FF)
     - 0
     - 0 (sign-off; router log 1), drc passed
     - 7,130
     - 48,097
   * - `route_5 <route_5.rst>`_
     - c5a5eaf (frozen), flow d93b8a1, ECO de9315f
     - full sign-off, PASS
     - +39.6
     - 0
     - +4.4 (FF)
     - 0
     - 0, drc passed
     - 7,218
     - 49,637
   * - `route_6 <route_6.rst>`_
     - c5a5eaf (frozen), clean clone: flow beb7677, ECO 95e8708
     - make signoff, FAIL (hold, routing)
     - +22.2
     - 0
     - -3.1 (SS)
     - 0
     - 1 (end-of-line keep-out, M4), drc passed
     - 7,214
     - 49,606
   * - `route_7 <route_7.rst>`_
     - c5a5eaf (frozen), clean clone of route_6: route f17c0fe, final 118b190, ECO c1ad9d9
     - make signoff and --record, PASS; release 1.0, superseded (cell list)
     - +22.5
     - 0
     - +5.4 (FF)
     - 0
     - 0 (1 mended by a recorded route), drc passed
     - 7,214
     - 49,606
   * - `route_8 <route_8.rst>`_
     - c5a5eaf (frozen) on the corrected cell list, clean clone, flow e872362
     - make signoff, FAIL (signal slew at SS, 6 pins); release 1.0 superseded
     - +37.8
     - 0
     - +5.2 (FF)
     - 0
     - 0 (no recorded repair), drc passed
     - 7,250
     - 49,708
   * - `route_9 <route_9.rst>`_
     - c5a5eaf (frozen) on the corrected cell list, clean clone: route_8's stages to the clock tree, global route on 1e060fa, ECO f14991d
     - sign-off (--record, --release), PASS; own checks pass; release 1.1 (ca97dec)
     - +27.9
     - 0
     - +5.4 (FF)
     - 0
     - 0 (no recorded repair), drc passed
     - 7,322
     - 50,459
   * - `repeat_1 <repeat_1.rst>`_
     - stage repeat test: placement and clock stage from one database each, before and after the mirroring fix (0f09032); global route and ECO round from route_9's databases
     - each stage run two or three times at 8 threads
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
   * - `reserve_range_1 <reserve_range_1.rst>`_
     - route_9's hand-off database with the reserve_range ECO (patched RTL, make eco-reserve-range at d8e6e76)
     - sign-off of the ECO configuration: 29 passed, record failed (no row; trial not recorded); frozen and goals passed
     - +27.9
     - 0
     - +5.4 (FF)
     - 0
     - 0 router violations on 4 nets, drc passed
     - 7,322
     - 50,461
   * - `route_10 <route_10.rst>`_
     - c5a5eaf (frozen), empty build folder, clean clone at 0f09032 (mirroring fix, mean balance on the global route)
     - sign-off (--record), PASS; own checks and views pass; base of release 1.2, replaces route_9 as 1.1's layout
     - +30.6
     - 0
     - +5.0 (FF)
     - 0
     - 0 (7 iterations, 142 min, no recorded repair), drc passed
     - 7,329
     - 50,549
   * - `reserve_range_2 <reserve_range_2.rst>`_
     - route_10's hand-off database with the reserve_range ECO (patched RTL, make eco-reserve-range at ac22ff8); release 1.2
     - sign-off of the ECO configuration (--record), PASS, 29 passed, frozen and goals among them; own checks and views pass
     - +30.6
     - 0
     - +5.0 (FF)
     - 0
     - 0 router violations on 4 nets, drc passed
     - 7,329
     - 50,551
   * - `trial H <clock_trials_1.rst>`_
     - c5a5eaf (frozen), the flow at 88b920f to the global route and ddac9b4 on (delay chains out, shared balance, batched ECO round), synthesis and placement byte for byte as route_10's
     - sign-off of the ECO configuration with the reserve_range ECO, FAIL, 28 passed: signal slew on one net (327.5 ps at FF) and record; goals pass (clock power 2.396 mW); own checks pass
     - +29.1
     - 0
     - +5.2 (FF)
     - 0
     - 0 (8 iterations, 137 min, no recorded repair), drc passed
     - 7,138
     - 48,766
   * - `route_11 <route_11.rst>`_
     - c5a5eaf (frozen), make signoff in one piece from an empty build folder, clean clone at 5a4d389 (chains out, shared balance, batched ECO round, closing slew repair on the global route); base of release 1.3
     - sign-off (--record), PASS, 28 passed, goals among them (clock power 2.396 mW); own checks and views pass
     - +31.6
     - 0
     - +5.9 (FF)
     - 0
     - 0 (7 iterations, 160 min, no recorded repair), drc passed
     - 7,141
     - 48,792
   * - `reserve_range_3 <reserve_range_3.rst>`_
     - route_11's hand-off database with the reserve_range ECO (patched RTL, in the same make signoff); release 1.3, --release passed at 09f7af2
     - sign-off of the ECO configuration (--record), PASS, 29 passed, frozen and goals among them; own checks and views pass
     - +31.6
     - 0
     - +5.9 (FF)
     - 0
     - 0 router violations on 4 nets, drc passed
     - 7,141
     - 48,794
