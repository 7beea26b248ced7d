Top clock tree and long paths: run T15
======================================

Run T15 takes the frozen RTL through the top's flow again with five flow changes, each from a report of run T14. The routed top misses setup by about 40 ps in the flow's timing instead of 103 ps, and the flat insertion delay at SS falls from 844 ps to 712 ps. RTL, floorplan and slice are unchanged.

Causes on T14
-------------

``report_failing_paths`` on T14's routed database split each miss into clock skew, logic, buffers and wire, and gave the delay that the best wires would take:

::

    register                                  slack   skew   buffers  wire  best wire  distance
    u_slice0/sp_data                         -103.2  -295.2   339.5   84.1   133.6     400 um
    u_reload_port.g_gathered[7].captured      -74.6  +199.3   366.2  149.5   190.6     572 um
    u_spill_port.g_slot[1].g_group[5]         -57.7   -65.4   310.9    5.9    22.1      70 um

* The tree builder balances the top's registers against each slice's longest internal clock path (245 ps rise and up to 305 ps fall at SS), so the slices' pins led the top's mean register arrival (810 ps) by 260 to 300 ps, and the slices' registers stood about 60 ps ahead of the top's. The spill broadcast into the slices lost that, and the reload gather out of them took a 105-ps hold cell on its setup-critical path.
* Both long crossings met at placement (+60 and +55 ps) and then lost 130 to 160 ps through the tree, hold cells and the routed wires. The placement's repair had stopped at zero slack with chains of BUFx2 and BUFx3 repeaters, two and a half times the delay of the best wires.
* The leaves of the tree aimed at 37.5 ps of slew at the registers, the libraries' own pace, which took 19 levels, and the trunk crosses the die from the west edge.
* ``scan_mode``'s port buffer, a BUFx2 that the route stage inserts after the tree stage's slew repair, drove gates 513 um away (3.0 ns of slew).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Trial or reason
   * - placement
     - setup repair aims at a 60-ps margin
     - the 130 to 160 ps that the crossings lost after placement on T14
   * - clock tree
     - leaves aim at 60 ps of slew, the sign-off limit of clock-pin slew at the typical corner
     - on T14's placement the tree builder's latest arrival fell from 741 to 625 ps (90 ps: 671, 120 ps: 645, 60 ps with a larger sink cluster: 662)
   * - clock tree
     - each slice's clock pin gets BUFx12f buffers until it leads the top's mean register arrival by at most 220 ps, the slices' mean internal path at SS
     - two to four buffers a slice on T15 (leads of 211 to 220 ps after them)
   * - route
     - the scan controls' port buffers are BUFx12f, and the routed repair also repairs the nets of ports under case analysis for slew
     - ``scan_mode``'s gates read 58 to 220 ps of slew in the flow's timing after it (T14: 2.5 to 3.0 ns)
   * - route
     - setup repair on the global routes gives long late nets wider wires and spacing
     - long crossings on T14

A first try of the placement change modelled the slices' pin lead as a clock latency of -280 ps on the slices' pins. Ideal clocks already lead each slice's pin by its own internal path, so that counted the lead twice: the repair ended at -138 ps with 2,615 endpoints missing and the run was stopped.

Results
-------

.. list-table:: Flow's timing at SS, worst slack and total negative slack
   :header-rows: 1

   * - Step
     - T14
     - T15
   * - placement (ideal clocks)
     - -21.3 ps
     - -26.0 ps, TNS -0.1 ns
   * - after the tree and its repair
     - -72.5 ps
     - -95.7 ps, TNS -0.5 ns (one clock gate, below)
   * - routed, after the routed repair
     - -103.2 ps, TNS -56.5 ns
     - -39.7 ps, TNS -17.2 ns, hold -19.6 ps
   * - global-route overflow (adjusted capacity)
     - 4,256 tracks
     - 829 tracks on 804 gcell edges, all with free tracks
   * - router violations
     - 0
     - 0
   * - cell area
     - 22,552 um2
     - 22,455 um2

The worst path after the tree is the clock gate of the AXI write-data port register, whose enable comes from ``axi_wready`` while the gate is clocked 177 to 233 ps ahead of its 257 registers. On the global routes it read -91.5 ps, and the repair judged the target out of reach there and took fewer steps (RSZ-9960).

The routed misses of T15 in the flow's timing, worst first, are the reload gather from the slices (-26 to -40 ps, eight groups), the NPU reload outputs and the spill inputs, whose registers carry hold cells (-37 and -33 ps), the AXI valid and ready outputs of the AXI block's reset synchroniser (-33 ps), deep logic in the write engine, size table and request path (-21 to -33 ps), the clock gate above (-32 ps) and the spill broadcast into the slices (-22 to -26 ps).

Sign-off and own checks on T15
------------------------------

The whole sign-off run on T15's layout (``signoff run signoff/acc_top.toml -j 5 --record``, ``runs/signoff/acc_top.txt``) passes DRC on its sampled windows, LVS by tracing, equivalence, the gate-level bench, crossings, power, grid and the rest, and fails slack, clocks and IR drop. Electrical, which failed on T14 with 201 pins over the slew limit, passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T15
   * - sign-off setup at SS
     - -100.2 ps, 1,403 endpoints
     - -71.3 ps, 546 endpoints, 7.46 ns in all
   * - sign-off output setup at SS
     - -66.1 ps, 90 endpoints
     - -25.4 ps, 5 endpoints
   * - sign-off hold at FF
     - -15.0 ps, 684 endpoints
     - -7.3 ps, 19 endpoints (``scan_in[28]`` to a scan input)
   * - slew over the limit at SS
     - 201 pins
     - none
   * - port registers over 35 ps from the mean arrival (sign-off ``clocks``)
     - not run
     - 49 of 4,883, worst 69.0 ps at SS
   * - static IR drop
     - not run
     - VDD 6.90%, VSS 6.35% (limit 1.5%)
   * - flat insertion at SS, ``make check-clock-tree``
     - 729.8 to 844.0 ps, skew 114.2 ps
     - 619.2 to 711.5 ps, skew 92.3 ps
   * - flat insertion at TT
     - 602.2 to 707.5 ps
     - 502.7 to 580.6 ps, skew 77.8 ps (met)
   * - flat insertion at FF
     - 535.6 to 635.8 ps
     - 442.2 to 515.6 ps, skew 73.4 ps (met)
   * - flat timing, ``make check-flat-timing``
     - setup -108.9 ps at SS, hold -49.7 ps at FF
     - setup -47.4 ps at SS, hold +5.2 ps at FF, shift met
   * - SLVT share with the slices, ``make check-vt``
     - 17.2%
     - 15.0%
   * - scan shift, ``make check-scan-acc_top``
     - pass
     - pass, 36 chains, 9,497 shift cycles
   * - equivalence of the final netlist, ``make eq-acc_top``
     - equivalent
     - equivalent

Sign-off reads the reload gather about 30 ps worse than the flow's routed timing (-71.3 against -40 ps); we have not yet traced the difference. The insertion limit is missed at SS only, by the slices' staging SRAMs (711.5 ps) and the top's latest flops (695.3 ps).

The IR drop is worst at the single node where the analysis puts each slice's whole current (about 117 mA) into the top's grid. The top's own cells drop up to 12.7 mV (1.8%), still over the top's share of 1.5%, so the top's grid needs more than a different model of the slices.

What remains
------------

* The port registers' clock arrivals move against the mean differently at each corner. The spill capture flops, reached through heavily loaded leaf buffers, stand 32 ps before the mean at SS and 51 ps after it at FF, so hold repair at FF pads their inputs with cells that cost setup at SS. The routed repair's rounds that met hold lost 45 ps of setup each time.
* The clock gate of the AXI write-data register is clocked 177 ps ahead of its registers while its enable comes from ``axi_wready``. A load enable on those registers in place of the gate would move the check to the registers' own clock, at the cost of an RTL change.
* The AXI valid and ready outputs share one reset synchroniser flop in the AXI block.
* The top's power grid and the slices' connection to it.

Trial at high effort
--------------------

A trial route stage (T15h) from T15's tree stage set the router's effort to high and allowed five routed repair rounds. It took 14 minutes of tool time instead of 8 and ended at -40.6 ps, TNS -7.4 ns and hold -17.1 ps. Total slack halved, but the worst path did not move. The rounds that met hold (+0.2 and +0.7 ps) lost setup down to -84 and -86 ps and were undone, as on T15, because the hold misses are on the same port paths as the setup misses. The setting is not committed.
