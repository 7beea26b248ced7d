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
