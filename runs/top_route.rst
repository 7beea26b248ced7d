Top route: clock tree, routing and the routed ECO
=================================================

Run T12 took the placement of T11 through the clock tree, routing, a routed ECO, fill and GDS. The top routes with no router violation. It misses setup by 82.4 ps and the insertion-delay limit by 105 ps at the slow corner.

Clock tree
----------

The tree builder's BUFx12 tree reached the slices' clock pins at about 500 ps and the top's registers at 748 to 771 ps, because its trunk runs from the west edge in stages of about 65 um at 28 ps each. On the same placement, BUFx24 at the root and on the trunk took about 100 ps off every arrival (slice pins 397 to 424 ps, top registers 656 to 690 ps by the placement's estimate), while a shorter buffer distance, a wire model on M6 alone and a higher effort changed nothing. The top's clock now runs on M6 and M7. The tree builder balances the top's registers against the registers inside the slices, whose latency the slice's views give (190 to 245 ps at SS).

.. list-table:: Flat insertion delay of core_clk, every flop and SRAM clock pin (make check-clock-tree)
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Limit
   * - SS
     - 669.4 to 755.4
     - 86.0
     - 650, 120
   * - TT
     - 545.2 to 623.5
     - 78.3
     - 650, 120
   * - FF
     - 480.9 to 556.8
     - 76.0
     - 650, 120

Routing
-------

The first route (run on T10's placement) ended with a WNS of -432 ps although the tree stage had left -106 ps. Two repairs at the route caused it. Electrical repair on the global routes rebuffered 33,772 nets of the stream buses with chains of small buffers, and the scan controls' slew repair, run after timing repair with the case analysis lifted, rebuffered 4,224 more:

::

    1188.2 ( 529.5, 151.5) load_slew241728   BUFx2_ASAP7_75t_R   M6 39 um
    1280.6 ( 570.8, 151.5) load_slew241729   BUFx2_ASAP7_75t_R   M6 20 um, M5 20 um

Both are gone from the route stage. The scan controls are repaired at the tree stage with ``repair_design -case_ports``, ahead of timing repair, and the route stage repairs timing only. A routed ECO then evens out the tree on its extracted wires and repairs timing in routed rounds, keeping a round only if it gains:

.. list-table:: T12 at each step, slow corner
   :header-rows: 1

   * - Step
     - WNS (ps)
     - Hold (ps)
   * - placement (ideal clocks)
     - -25.4
     - -6.7
   * - after the tree and its repair
     - -99.6
     - +7.0
   * - detailed route
     - -131.3
     - -15.3
   * - tree evened out on routed wires
     - -109.4
     - -12.0
   * - routed timing repair, three rounds
     - -82.4
     - +3.4

The detailed router left no violation. The remaining misses lie on the spill capture slots, the reload gather register's clock-gate enable, which ORs the four slices' ``rl_valid`` across the die in one cycle, and the write engine's gather from the slices' ``cw_data``. The tree clocks the top's registers about 80 ps after the slices' own registers, which costs every path into a slice.

Not done
--------

The enable of the gather register and the write engine's gather need a register stage each, which is an RTL change. The insertion delay needs a faster trunk than the tree builder makes, or a clock entry nearer the die's centre, which the requirements do not allow. The top's scan shift simulation did not run to the end (see ``signoff/pending``).
