Runs
====

Each row is one run of the flow at full size. Slack is at the slow corner from the flow's own timing (5% derates, 21 ps setup and 8 ps hold uncertainty), after global route for placement and clock tree, and with the router's extraction after detailed routing. Area is standard-cell area without fill. Overflow is the global router's count of gcell edges over their adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - R1 (first flow)
     - acc_slice
     - detailed route
     - -58.6
     - -5,258
     - 3.6
     - not recorded
     - not recorded
     - 17,355
     - `slice_trial`_
   * - R2
     - acc_slice
     - detailed route
     - -51.0
     - -1,880
     - 2.2
     - none
     - 0
     - 16,899
     - `slice_trial`_
   * - R3 (commit cfb8b52)
     - acc_slice
     - detailed route
     - +4.6
     - 0
     - +5.4
     - none
     - 0
     - 17,143
     - `slice_trial`_
   * - R4 (commit 2362ded)
     - acc_slice
     - final (fill, GDS, views)
     - +5.7
     - 0
     - +5.7
     - none
     - 0
     - 17,143
     - `slice_final`_
   * - T1 (commit cfb8b52)
     - acc_top
     - clock tree (global route stopped with congestion)
     - -702.6 (-391.0 after the tree)
     - -4,127,270
     - -6.9
     - not recorded
     - not routed
     - 13,639
     - `top_trial`_
   * - T2 (commit b79e276)
     - acc_top
     - placement, trial global route without overflow
     - -559.9
     - -2,949,289
     - -6.4
     - none
     - not routed
     - not recorded
     - `top_trial`_
   * - T3 (commit b79e276)
     - acc_top
     - global route (stopped after repair with congestion)
     - -817.5 after the tree
     - -3,549,109
     - +1.2
     - 6% of the die after repair
     - not routed
     - not recorded
     - `top_trial`_
   * - R5 (commit 028f98e, sign-off at 57c6a49)
     - acc_slice
     - final (fill, GDS, views), whole sign-off passed
     - +2.8
     - 0
     - +5.2
     - none
     - 0
     - 17,329
     - `slice_final`_
   * - T4 to T11 (commits 1664d5c to 7efdeee)
     - acc_top
     - placement
     - -336.7 to -25.4
     - -110,700 to -92
     - -6.7
     - none at the trial route
     - not routed
     - 16,596 (T11)
     - `top_place`_
   * - T12 (commit df6944a)
     - acc_top
     - final (fill, GDS), routed ECO
     - -82.4
     - -36,910
     - +3.4
     - none left
     - 0
     - not recorded
     - `top_route`_
   * - T13 (frozen RTL, gather register centred; not committed as a flow)
     - acc_top
     - final (fill, GDS), routed ECO
     - -103.9
     - -73,011
     - not comparable (tightened spill inputs)
     - none left
     - 0
     - 23,150
     - `top_freeze`_
   * - T14 (commit e287ec6)
     - acc_top
     - final (fill, GDS), routed ECO
     - -103.2
     - -56,506
     - not comparable (tightened spill inputs)
     - none left
     - 0
     - 22,552
     - `top_freeze`_
   * - T15 (commit f254159)
     - acc_top
     - final (fill, GDS), routed ECO
     - -39.7
     - -17,219
     - -19.6 (tightened spill inputs)
     - 829 tracks over adjusted capacity, all with free tracks
     - 0
     - 22,455
     - `top_clock`_
   * - E1 (revision with AXI4 on the east edge on T15, commit c64b658)
     - acc_top
     - final (fill, GDS), revision script
     - -226.6
     - -123,911
     - +0.8
     - not recorded
     - 0
     - 22,682
     - `top_eco`_
   * - T15h (trial, not committed)
     - acc_top
     - detailed route, routed ECO, from T15's tree
     - -40.6
     - -7,419
     - -17.1 (tightened spill inputs)
     - not recorded
     - 0
     - not recorded
     - `top_clock`_
   * - T16a (trial, not committed)
     - acc_top
     - final, from T15's netlist and placement with the placed clock trunk
     - -29.4
     - -6,878
     - +1.4 (tightened spill inputs)
     - 2,782 tracks over adjusted capacity, all with free tracks
     - 0
     - not recorded
     - `top_trunk`_
   * - T16 (commit 5b4628b)
     - acc_top
     - final (fill, GDS), routed ECO
     - -39.5
     - -37,353
     - +1.3 (tightened spill inputs)
     - 751 tracks over adjusted capacity, all with free tracks
     - 0
     - 22,916
     - `top_trunk`_
   * - T17 (trial, not committed)
     - acc_top
     - detailed route, routed ECO, from T16's placement
     - -48.3
     - -41,121
     - +3.2 (tightened spill inputs)
     - 1,392 tracks over adjusted capacity, all with free tracks
     - 0
     - not recorded
     - `top_trunk`_
   * - T18 (commit 0ab6eba)
     - acc_top
     - detailed route, routed ECO, final, from T16's placement
     - -47.5
     - -2,250
     - +0.7 (tightened spill and scan inputs)
     - 727 tracks over adjusted capacity, all with free tracks
     - 0
     - 21,563
     - `top_closure`_
   * - T18b (trial, six routed rounds, commit 63e8878)
     - acc_top
     - final (fill, GDS), from T18's tree
     - -41.8
     - -1,440
     - +0.7 (tightened spill and scan inputs)
     - 727 tracks over adjusted capacity, all with free tracks
     - 0
     - 21,570
     - `top_closure`_
   * - T19 (commit 8b31858)
     - acc_top
     - final (fill, GDS)
     - -29.1
     - -663
     - +5.2 (tightened spill and scan inputs)
     - 332 tracks over adjusted capacity, all with free tracks
     - 0
     - 20,578
     - `top_closure`_
   * - T20 (trial, not committed)
     - acc_top
     - final (fill, GDS), from T19's placement
     - -26.6
     - -3,772
     - +3.7 (tightened spill and scan inputs)
     - 566 tracks over adjusted capacity, all with free tracks
     - 0
     - 20,917
     - `top_closure`_
   * - T21 (trial, trunk at the default width, not committed)
     - acc_top
     - final (fill, GDS), from T19's placement
     - -91.8
     - -29,576
     - -41.3
     - 1,136 tracks over adjusted capacity, all with free tracks
     - 0
     - 21,068
     - `top_closure`_
   * - T22 (trial, routed setup margin 15 ps)
     - acc_top
     - final (fill, GDS), from T19's tree
     - -29.3
     - -1,592
     - +2.9 (tightened spill and scan inputs)
     - 332 tracks over adjusted capacity, all with free tracks
     - 0
     - 20,517
     - `top_closure`_
   * - T23 (trial, port registers' delay step, ``PORT_EARLY=20``)
     - acc_top
     - final (fill, GDS), from T19's tree
     - -25.4
     - -856
     - +7.4 (tightened spill and scan inputs)
     - 332 tracks over adjusted capacity, all with free tracks (T19's global route, repeated)
     - 0
     - 20,599
     - `top_closure`_

   * - T24 (trial, not committed: framing copies of the spill pins in the RTL)
     - acc_top
     - final (fill, GDS)
     - -42.5
     - -7,573
     - +3.7 (tightened spill and scan inputs)
     - not recorded
     - 0
     - not recorded
     - `top_closure`_
   * - T25 (trial: T24's tree, route stage of T26)
     - acc_top
     - detailed route, routed ECO
     - -44.2
     - -4,069
     - +2.8 (tightened spill and scan inputs)
     - not recorded
     - 0
     - not recorded
     - `top_closure`_
   * - T26 (trial: T19's tree, port registers at both ends, rounds for any gain)
     - acc_top
     - final (fill, GDS)
     - -25.6
     - -622
     - +7.8 (tightened spill and scan inputs)
     - not recorded
     - 0
     - 20,611
     - `top_closure`_
   * - T27 (trial: as T26, with hold margin at the gather registers)
     - acc_top
     - final (fill, GDS)
     - -24.2
     - -562
     - +3.2 (tightened spill and scan inputs, gather margin)
     - not recorded
     - 0
     - 20,664
     - `top_closure`_
   * - T28 (trial: as T27, without rounds for any gain)
     - acc_top
     - final (fill, GDS)
     - -28.0
     - -642
     - +7.2 (tightened spill and scan inputs, gather margin)
     - not recorded
     - 0
     - 20,696
     - `top_closure`_
   * - R6 (mended RTL, shift scenes with the scan enable free, commit cf8e634)
     - acc_slice
     - final (fill, GDS, views), whole sign-off passed
     - +4.5
     - 0
     - +4.5
     - 494 tracks over adjusted capacity, all with free tracks
     - 0
     - 17,226
     - `slice_final`_
   * - T29 (stopped at the route stage)
     - acc_top
     - tree
     - -2,301.9 (scan enable under the register handshake's bound)
     - -185,712
     - +6.7
     - not recorded
     - not routed
     - not recorded
     - `top_closure`_
   * - T30 (mended RTL, commit ab13b17)
     - acc_top
     - final (fill, GDS)
     - -1.2
     - -1.8
     - +0.8
     - 447 tracks over adjusted capacity, all with free tracks
     - 0
     - 20,910
     - `top_closure`_
   * - E3 (revision with AXI4 on the east edge on T30)
     - acc_top
     - final (fill, GDS), revision script
     - -257.8
     - -71,536
     - +1.1
     - not recorded
     - not recorded
     - not recorded
     - `top_eco`_
   * - T31 (trial: NPU ports at the revision's budget in the repairs)
     - acc_top
     - final (fill)
     - -57.3
     - -5,546
     - -29.3
     - 281 tracks over adjusted capacity, all with free tracks
     - 0
     - 20,918
     - `top_closure`_
   * - E4 (revision on trial T31)
     - acc_top
     - final, revision script
     - -343.8
     - -101,364
     - -36.1
     - not recorded
     - not recorded
     - not recorded
     - `top_closure`_
   * - T32 (trial: T31's tree routed without the late port-register step)
     - acc_top
     - final (fill)
     - -28.9
     - -1,780
     - -5.0
     - 281 tracks over adjusted capacity, all with free tracks
     - 0
     - 20,774
     - `top_closure`_
   * - T33 (trial: T30's tree routed with the request inputs' hold margin and the scan enable on both clocks)
     - acc_top
     - final (fill)
     - +0.4
     - 0
     - +6.7
     - 447 tracks over adjusted capacity, all with free tracks
     - 0
     - 20,913
     - `top_closure`_
   * - E5 (revision on trial T32)
     - acc_top
     - final, revision script
     - -284.1
     - -91,116
     - +0.8
     - not recorded
     - not recorded
     - not recorded
     - `top_closure`_
   * - T33-C1 (trial: closure version C1 on T33's route database)
     - acc_top
     - closure ECO
     - -12.2
     - -24
     - +11.9
     - not recorded
     - 0
     - 21,120
     - `top_closure`_
   * - T33-C3 (trial: closure version C3 on T33's route database)
     - acc_top
     - closure ECO
     - -18.6
     - -286
     - +3.5
     - not recorded
     - 0
     - 20,950
     - `top_closure`_
   * - T34 (make at commit 270b9f3: route stage)
     - acc_top
     - detailed route
     - -43.7
     - -5,082
     - +6.6
     - not recorded
     - 0
     - 20,425
     - `top_closure`_
   * - T34 (closure stage and final)
     - acc_top
     - final (fill), GDS
     - -26.9
     - -2,040
     - +2.0
     - not recorded
     - 0
     - 20,435
     - `top_closure`_
   * - T35 (make at commit 557271f on a new machine: T34's route, closure stage C4)
     - acc_top
     - final (fill), GDS
     - -25.3
     - -2,249
     - +4.2
     - not recorded
     - 0
     - 20,442
     - `top_closure`_
   * - T36 (make at commit ae624ae: T34's route, closure stage C8)
     - acc_top
     - final (fill), GDS
     - -26.1
     - -238
     - +2.5
     - not recorded
     - 0
     - 20,446
     - `top_closure`_
   * - C11 (trial: the closure script run again on T36's closure output, on sign-off's extraction of T36's final layout)
     - acc_top
     - final (fill)
     - -10.1
     - -179
     - +3.7
     - not recorded
     - 0
     - 20,453
     - `top_closure`_
   * - T37 (make at commit 1eb4cf7: T34's route, closure in two passes, the base)
     - acc_top
     - final (fill), GDS
     - -10.8
     - -212
     - +3.8
     - not recorded
     - 0
     - 20,454
     - `top_closure`_

.. _slice_trial: slice_trial.rst
.. _slice_final: slice_final.rst
.. _top_trial: top_trial.rst
.. _top_place: top_place.rst
.. _top_route: top_route.rst
.. _top_freeze: top_freeze.rst
.. _top_clock: top_clock.rst
.. _top_trunk: top_trunk.rst
.. _top_eco: top_eco.rst
.. _top_closure: top_closure.rst
