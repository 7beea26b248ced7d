Top trial: synthesis and placement
==================================

The top was synthesized with the four slices as hardened blocks and placed on a 951.7 x 475.8 um die, with a 90.7-um south band and a 220.2-um north band. The slice's abstract came from route R3. No timing view of the slice existed yet, so paths into and out of the slices carry no arcs in this run.

Synthesis gave 55,566 cells, 25,823 of them registers, and met 709 ps on the synthesis estimate. The largest parts are the nine-beat reload FIFO (9,400 flops) and the two 2048-bit valid vectors.

Placement missed setup by far.

::

    Startpoint: u_reload_side.u_read_router.stage_data[255]$_DFF_P_
    Endpoint:   scan_out[34] (output port clocked by core_clk)
    ... six BUFx3 repeaters across the die ...
    worst slack max -702.6
    tns max -4127269.6
    worst slack min -6.9

The worst path is the end of scan chain 34. It was stitched by location and ends on a flop of the read router in the north-east, while ``scan_out[34]`` sits on the west edge, 800 um away. The functional mode constrains scan outputs at 20% of the period, so such a chain end cannot meet timing without a last flop near its pin. The reset input to the slices' reset registers misses by 4 ps, and one AXI4 response input misses hold by 6.9 ps.

After the clock tree the worst setup slack was -391.0 ps (TNS -1,403 ns) and hold met (+6.0 ps). Global routing then stopped with congestion.

::

    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 150% near (413.8, 87.8) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The hot spot lies at the top of the south band, in front of the channel between ``u_slice1`` and ``u_slice2``, where the broadcast spill bus and the gathered reload bus turn north into the slices' south-edge pins. Review finding R9 sized the band for the buses' length along it, but not for the turn into about 2,100 pins a slice.

Two causes lie in the plan rather than the scripts:

* Gathering the four slices' 1,024-bit reload outputs into one FIFO, plus the spill broadcast, puts about 3,000 nets across the central cut of the south band, not the 2,048 that its 90-um height was sized for. The next run needs a taller band (about 120 um) or a reload gather chained from slice to slice, so that only 1,024 nets cross any cut.
* The clock enters on the west edge and the farthest south-band registers are about 1,000 um away. The tree reached 654 ps at the top's registers and 648 to 650 ps at the table SRAMs, and the slices' registers land at about 650 to 660 ps once the slice's own 210 to 230 ps is added, against the 650-ps cap. Moving the clock entry or the trunk needs a plan decision.

The top's own scan chains were not stitched in this run: the stitch step stops because ``scan_out[0]`` is driven by ``u_slice0`` and not by a tie cell, so chains 32 to 35 are open.

Not yet diagnosed: the spread of the total negative slack over other endpoints. The next run needs chain ends ordered towards their pins, timing views of the slice at each corner, and a report of failing endpoints by group before any fix is chosen.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
   * - die
     - 951.7 x 475.8 um
   * - standard-cell area
     - 13,639 um2
   * - setup WNS, placement
     - -702.6 ps
   * - setup TNS
     - -4,127,270 ps
   * - hold WNS
     - -6.9 ps
   * - setup WNS after the clock tree
     - -391.0 ps
   * - global route
     - stopped with congestion (GRT-0116)

Second floorplan (T2)
---------------------

The south band is now sized from the nets that cross its central cut: 1,024 spill nets and twice 1,024 reload nets, 3,072 in all, at 55% of the M4 and M6 tracks, which gives 153.36 um. The die grows to 1026 x 513 um, the slices stand at y 153.36 to 318.33 um with 8.2-um channels, and the NPU pins lie under the slice row only. The slices' timing views from R4 were read.

Three placements led there. With the taller band alone and a density of 0.40, WNS was -744.1 ps and the trial route still peaked at 140% at the mouth of the central channel. A lower density (0.25) with timing repair gave -265.3 ps, but the congestion grew, because the reload FIFO's 9,420 flops and the spill port were all pulled up against the slices' south pins and the buses ran in the band's upper 90 um while its lower 64 um stayed empty. Splitting the band into two rows settled it: the port registers, the skid buffer and the reload FIFO in the lower half next to the pins, dispatch in the upper half. The trial route then found no gcell over capacity (53 tracks over 115%) and placement WNS was -559.9 ps, TNS -2,949 ns, hold -6.4 ps.

Failing endpoints by block, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Block
     - Endpoints
     - Worst slack (ps)
   * - reload port
     - 7,057
     - -563
   * - dispatch
     - 2,062
     - -553
   * - size table
     - 784
     - -472
   * - ``npu_reload_data``
     - 771
     - -419
   * - slice inputs of ``u_slice0`` and ``u_slice3``
     - 610 and 406
     - -347 and -388
   * - ``scan_out[16]`` to ``scan_out[31]``
     - 16
     - -365

The worst paths are one-cycle crossings of the die. The spill port's read slot is one flop that selects the 1024-bit skid mux, which feeds the west and east broadcast registers (1,196 ps over 30 repeaters). The reload gather selects among the four slices' ``rl_data`` with a 4:1 mux fed straight from the slice pins into a FIFO entry (1,217 ps). Paths out of the slices read about 200 ps worse than they will be once the tree is balanced, because the slice's view counts its own clock insertion into its clock-to-output while the top's clocks are still ideal. The top's own chains 32 to 35 now go out and come back to the west edge and meet their pins, while the slices' chains 16 to 31 end 500 to 900 um from theirs.

An own clock trunk was tried on this placement: 31 BUFx24 buffers from the pin to the die's centre, down the channels and over each slice's clock pin, with the tree builder below its taps. The trunk's ends arrived at 478 ps (about 45 ps a 100 um). Below them, each of the reload FIFO's nine entry gates clocks 1,033 flops spread over about 930 um and took 280 to 315 ps, and the balancing step overshot every group. Latency came to 527.6 to 1,154.6 ps with 627 ps of skew, so the trunk was set aside and the tree builder's own tree kept.

Flow run (T3)
-------------

``make final-acc_top`` on the second floorplan, with the tree builder's tree, reached the clock tree and stopped in routing.

* After the tree, setup WNS was -817.5 ps (TNS -3,549 ns) and hold +1.2 ps. The tree's latency at SS ran from 457.8 ps at the slices' clock pins to 776.5 ps at the table SRAMs, 318.7 ps of skew. Adding the slice's own 216 to 244 ps puts the slices' registers at about 690 ps, over the 650-ps limit.
* The first global route found no gcell over capacity. Timing repair at the route then replaced 46,389 buffers by 33,807 others and resized 202,782 instances, and the incremental route found the die too crowded, up to 16 times the tracks near (271.3, 153.9) um at the mouth of the first channel. The stage stopped there. A diagnostic run of the same stage with the route's timing repair turned off (``ROUTE_REPAIR=0``) stopped too, at 153% near (282.7, 150.5) um, where the first channel meets the south band, so repair deepens the congestion there but does not cause it.

The top therefore needs RTL and placement changes before more layout work. The record of the top's long paths (top_paths.rst) traces each failing group of T2 to its cause and measures remedies tried in a copy of the RTL: a gather register near the slices (the reload FIFO grows to ten beats), sixteen copies of the spill skid select, and resets split by band, which took the failing endpoints from 10,926 to 1,791 at placement. It also finds that the placement script's band assignment sends gates on wide nets north of the slices, so that select and reset trees cross the slice row twice.
