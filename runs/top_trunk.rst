Top clock trunk: trial T16a, run T16 and trial T17
==================================================

Run T16 replaces the top's clock tree with a placed trunk and band taps, and takes in the RTL changes of the AXI4 write data and the AXI4 reset synchronisers and the new power grid. The flat insertion delay at SS falls from 619.2–711.5 ps to 573.0–653.9 ps and the skew from 92.3 to 80.9 ps, and the routed hold repair no longer has to trade setup away. Insertion still misses 650 ps at SS by 3.9 ps.

Cause on T15
------------

The tree builder took the west-edge port as its root and balanced 27,826 sinks (321 clock gates, 5,329 registers and the four slices' pins) through 9 to 18 levels:

::

    [INFO CTS-0102]  Path depth 9 - 18
    [INFO CTS-0901]  Latency 319.7 - 598.5 ps, skew 278.8 ps, largest slew at a register 59.1 ps, wire 127459 um

The slices were then put in step with the top's registers by two to four BUFx12f buffers on each clock pin, and the port registers' arrivals moved against the mean by different amounts at each corner.

Trunk trials on T15's placement
-------------------------------

Each trial built only the trunk on T15's placement and read the arrival at the slices' clock pins at SS from the placement's estimate. Wide wires are what made the difference:

.. list-table::
   :header-rows: 1

   * - Trunk cells
     - Repeater pitch
     - Wire
     - Slice clock pins
   * - BUFx24
     - 130 um
     - plain
     - 401 ps
   * - BUFx16f
     - 130 um
     - plain
     - 371 ps
   * - BUFx16f
     - 250 um
     - plain
     - 376 ps
   * - BUFx16f
     - 250 um
     - 0.16 um, 0.16 um spacing
     - 261 ps
   * - BUFx16f
     - 300 um
     - 0.288 um, 0.288 um spacing
     - 232 ps

Built in one call, the trees behind the 321 clock gates were not balanced against the taps' trees (gated nets at 18 to 160 ps of their own), so the gated nets are now built first and the taps' trees second, which then see the time behind each gate.

Trial T16a built the trunk at 0.288 um and 300 um on T15's netlist and placement and routed it: after the tree WNS -45.1 ps (T15 -95.7), routed WNS -29.4 ps, TNS -6.9 ns and hold +1.4 ps (T15 -39.7 ps, -17.2 ns, -19.6 ps). The flat check still read 569.0 to 708.6 ps at SS. Extraction showed why: the buffer at the central split drove 664 um of wide wire (slew 161 ps), the drop to the south band drove 509 um, the tap nets had taken the trunk's rule and layers and handed them to their trees, and the placement's estimate had put the slices' pins 90 ps earlier than extraction did. Run T16 adds a head buffer to each branch, keeps the rule off the tap nets, and takes its estimates from the extraction rules.

Run T16
-------

RTL at commit ``aec7591`` (AXI4 write data on a load enable, two AXI4 reset synchronisers), the new grid of trial T15g, and the trunk of commit ``5b4628b``. The tap balance at SS, by the extraction rules' estimate:

::

    tap balance: target 515.9 ps
      tap north0  mean register arrival 368.1 ps before balance      10 delay buffers
      tap north1  mean register arrival 471.6 ps before balance       3 delay buffers
      tap north2  mean register arrival 496.6 ps before balance       2 delay buffers
      tap north3  mean register arrival 387.4 ps before balance       9 delay buffers
      tap south0  mean register arrival 512.3 ps before balance       0 delay buffers
      tap south1  mean register arrival 499.1 ps before balance       1 delay buffers
      tap south2  mean register arrival 515.9 ps before balance       0 delay buffers
      tap south3  mean register arrival 512.4 ps before balance       0 delay buffers
      slices      mean register arrival 468.0 ps before balance       3 delay buffers each

.. list-table:: Flow's timing at SS
   :header-rows: 1

   * - Step
     - T15
     - T16
   * - placement (ideal clocks)
     - -26.0 ps
     - -50.0 ps
   * - after the tree
     - -95.7 ps, TNS -0.50 ns
     - -86.5 ps, TNS -4.98 ns
   * - routed
     - -39.7 ps, TNS -17.2 ns
     - -39.5 ps, TNS -37.4 ns
   * - routed hold (tightened spill inputs)
     - -19.6 ps
     - +1.3 ps
   * - global-route overflow
     - 829 tracks
     - 751 tracks
   * - cell area
     - 22,455 um2
     - 22,916 um2

.. list-table:: Flat insertion delay and skew (own check)
   :header-rows: 1

   * - Corner
     - T15
     - T16
   * - SS
     - 619.2 to 711.5 ps, skew 92.3 ps
     - 573.0 to 653.9 ps, skew 80.9 ps
   * - SS, SRAMs
     - 650.5 to 711.5 ps
     - 604.8 to 642.3 ps

Extraction still reads the trunk slower than the estimate. On T16's routed database the north leaves are reached at 323 to 334 ps and the south leaves at 394 to 399 ps, each stage about 30 ps of buffer and 9 to 29 ps of wire. Eight stages to a north leaf cost more than the wide wires saved.

The worst paths moved. The new load enable of the AXI4 write-data register now carries ``axi_wready`` to 257 flops along the north edge (-120 ps after the tree, -50 ps at placement), the AXI4 write channels' reset synchroniser still reaches ``axi_awvalid`` and ``axi_bready`` through eight repeaters (-60 ps after the tree), and the spill broadcast into the slices lost 40 ps.

Trial T17
---------

T17 took two stages out of the way to every leaf (no head buffer on the leaf runs, repeaters every 300 um) on T16's placement. The balance target fell to 501.9 ps and the flow's latest register to 643.2 ps, but every tap took more delay buffers, and routed WNS came out at -48.3 ps and TNS -41.1 ns against T16's -39.5 ps and -37.4 ns. It was not taken.

Not done
--------

* The slices' clock pins still take three delay buffers each, because the bands' trees below the taps, through 320 clock gates, are about 200 ps deep.
* The slice's own tree is unchanged (R5), so a slice's registers sit 224 to 266 ps behind its pin.
