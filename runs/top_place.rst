Top placement: bands by cone, repeater registers, the changed RTL
==================================================================

Runs T4 to T11 took the top from a placed WNS of -559.9 ps (T2) to -25.4 ps. Each run was timed at the slow corner from the placement's own estimate, with ideal clocks, and its failing endpoints were grouped by register. The slice's views are those of run R5.

Placement script
----------------

The long-path analysis of T2 (`top_paths`_) found that the gates on select and reset trees went north of the slice row because no net of more than 32 pins voted on their band. T4 gave such nets one vote for the band that most of their cells have. It also set the repeater registers (spill broadcast, read router stage) at the centre of the box round their driver and loads after global placement. Both were right, but the select trees still carried the spill and reload paths across the band.

T5 and T6 tried to band each gate by what it drives. Taking the side that most of the loads have (T5) sent the request and reload control across the row and back, and taking it only where all loads agree (T6) sent the port block's gating north. Both were set aside.

T7 bands each gate by its cone of logic. A gate whose registers, slice pins and ports behind it (its fan-in) lie on one side of the slice row stands on that side. Failing that, one whose fan-out lies on one side stands there, and only gates whose cones reach both sides both ways are left to the neighbours' vote. A path that must cross the row then crosses it once. On the unchanged RTL this gave -170.8 ps and 123 failing endpoints, nearly all in the size table's row select.

RTL
---

T8 placed the RTL of commit 72ce60c (select copies, gather register, reset split, 128-bit clock gates, one broadcast register) with the cone bands. The top's own registers outside the banded modules (reset distribution, per-slice stages, layer control) were taken as gates and came out on both sides, so T9 gave each its band. T9 left 70 failing endpoints: 64 in ``read_row`` (-119.4 ps), whose path crossed the row from the departure register before 380 ps of table logic, and four AXI write data outputs. T10 placed commit 7efdeee, with the departure register beside the table SRAMs, and the write data's pin registers centred like the other repeaters.

.. list-table:: Placed timing, slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - RTL
     - Bands
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst group
   * - T2
     - 1664d5c
     - module, neighbours (nets of at most 32 pins)
     - -559.9
     - -2,949
     - 10,926
     - size table
   * - T4
     - 1664d5c
     - as T2, wide nets vote once, repeaters centred
     - -336.7
     - -110.7
     - 2,481
     - size table
   * - T5
     - 1664d5c
     - most loads' side
     - -391.0
     - -299.6
     - 7,304
     - request path
   * - T6
     - 1664d5c
     - all loads' side
     - -542.1
     - -116.3
     - 861
     - request path, port block
   * - T7
     - 1664d5c
     - cones
     - -170.8
     - -9.6
     - 123
     - size table
   * - T8
     - 72ce60c
     - cones
     - -318.8
     - -29.8
     - 346
     - register file (``north_rst_n`` placed south)
   * - T9
     - 72ce60c
     - cones, top registers banded
     - -119.4
     - -6.2
     - 70
     - size table
   * - T10
     - 7efdeee
     - as T9, write data registers centred
     - -49.0
     - -0.25
     - 7
     - AXI port block, ``slice_rst_n``
   * - T11
     - 7efdeee
     - as T10, port blocks by their ports, slice reset registers centred
     - -25.4
     - -0.09
     - 5
     - AXI valid and ready outputs

T10's seven endpoints are the AXI valid and ready outputs (-49.0 to -29.0 ps), whose reset synchroniser global placement drew towards the reset pin on the west edge, 270 um from the nearest AXI pin, and ``slice_rst_n[3]`` (-42.7 ps), whose register stood by the core reset synchroniser in the west. T11 sets the port blocks' synchronisers among their ports and centres the slices' reset registers, which leaves five AXI valid and ready outputs between -25.4 and -10.9 ps, within 5% of the period. The trial global routes of T10 and T11 ask for at most 104% of a gcell's tracks, with no track over 115%.

Scan ports
----------

The functional mode gives the scan ports 20% of the period outside, like any other port, so the chains of slices 1 to 3 could not reach their pins on the west edge in a cycle (``scan_out`` -246 ps in T4). Each slice chain now passes top flops on the way, about one every 300 um, taken from the top's own chains: one each way for slice 1, two for slice 2 and three for slice 3. The chain map lists them, and the scan shift check adds them to the slice chain's length.

What was not done
-----------------

The placements were compared with ideal clocks. T5 to T9 were not taken further than placement.

.. _top_paths: top_paths.rst
