Long paths of the top at placement
==================================

The top misses 709 ps at placement by up to 560 ps. We read the failing paths of the placed top of run T2, found the cause of each group in the RTL and in the placement, and tried the RTL remedies in a copy of the repository. This note gives each group, its cause, the remedy with its cost in cycles, flops and credits, and what the prototype measured.

How the figures were taken
--------------------------

The T2 database was read with its constraints as the flow reads a stage, the wires were estimated from placement, and every failing endpoint of the functional mode was listed at the slow corner. The clocks are ideal. The counts below come from this timing and differ a little from those in the run record.

The slice's timing view carries the slice's own clock insertion. Its ``rl_data`` clock-to-output is 281 to 322 ps, where a top register's is 55 to 75 ps, so every path out of a slice starts about 220 ps late until the top's tree is balanced against the slices. Into a slice the view works the other way, since the setup of ``sp_data`` is about -48 ps. A failing path that starts in a slice is therefore about 220 ps better than it reads here. The figures below are as read, and the text says where this matters.

.. list-table:: Failing endpoints of T2, functional mode, slow corner, ideal clocks
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
     - Main cause
   * - size table (``read_row``, valid rows, SRAM pins)
     - 779
     - -559.9
     - lookup driven from the south band
   * - reload FIFO entries
     - 6,209
     - -557.3
     - one cycle from the slices' pins to entries under the reload pins
   * - spill broadcast registers
     - 2,036
     - -549.2
     - one ``read_slot`` flop selects all 1,024 bits
   * - ``npu_reload_data``
     - 771
     - -448.1
     - select tree placed north of the slices
   * - dispatch control
     - 13
     - -410.7
     - ``read_slot`` tree
   * - request path
     - 80
     - -355.0
     - ``reload_rst_n`` tree crosses the slice row
   * - register file
     - 5
     - -339.2
     - ``reload_rst_n`` tree
   * - spill port
     - 2
     - -333.1
     - ``read_slot`` tree
   * - reload port control
     - 160
     - -312.7
     - ``reload_rst_n`` tree
   * - ``slice_rst_n``
     - 3
     - -273.3
     - scan bypass of the reset synchroniser
   * - ``u_slice0`` inputs
     - 392
     - -253.7
     - read router stage beside the AXI pins
   * - ``scan_out``
     - 16
     - -252.4
     - slice chains end 500 to 900 um from their pins
   * - request port
     - 54
     - -215.7
     - ``reload_rst_n`` tree
   * - ``u_slice3`` inputs
     - 135
     - -210.9
     - ``scan_in`` from the west edge, ``sp_data`` broadcast
   * - AXI outputs
     - 5
     - -156.3
     - AXI read ports blocked by the NPU port's reset flop
   * - write engine
     - 110
     - -142.2
     - allocator logic depth
   * - ``u_slice1`` inputs, read router, others
     - 155
     - -120.6
     - as for ``u_slice0``
   * - all
     - 10,926
     - -559.9
     -

Two causes in the placement
---------------------------

Most of the worst paths cross the slice row twice. The slices fill y 153 to 318 um, and a wire over them is a single buffer stage of 114 to 117 ps each way, to which the run along the north band adds more. The gates that take a path north are of one kind. The placement script gives a register the band of its module, and a gate the band that most of its neighbours have, but it counts only nets of at most 32 pins. A gate that sits on wider nets alone, as the select and reset trees leave synthesis, gets no vote and goes north. These are the examples on the worst paths.

.. list-table::
   :header-rows: 1

   * - Gate
     - Placed at (um)
     - On the tree of
     - Start and end of the path (um)
   * - ``_070973_`` (INVx5)
     - (276, 320)
     - ``u_spill_port.read_slot``
     - (482, 70) to (479, 78)
   * - ``_070072_`` (AND2x4)
     - (715, 320)
     - ``u_reload_port.source[15]``
     - (442, 76) to (950, 36)
   * - ``_059578_`` (INVx6)
     - (69, 320)
     - ``u_reload_port.select[0]``
     - (213, 14) to pin (53, 0)
   * - ``_063825_``, ``_063900_`` (INVx8, INVx5)
     - (383, 433)
     - ``reload_rst_n``
     - (485, 128) to (458, 60)

The second cause is that a repeater register is placed next to the register that feeds it. A register whose output goes to four slices has the same wire length anywhere between them, so its input net pulls it to its driver. ``sp_data_east[91]`` stands at (138, 148) under slice 0 and drives slices 2 and 3, whose pins are at x 537 and 772. ``sp_data_west[917]`` stands at (833, 149) and drives slice 0 at x 249. The read router's ``stage_data[181]`` stands at (906, 502) beside its pin register and drives slice 0's north pin at (213, 318). No RTL change places these registers. The flow must put each one between its driver and its loads, by a region, or by moving it there after global placement and fixing it.

Groups, causes and remedies
---------------------------

Spill broadcast
~~~~~~~~~~~~~~~

The worst path runs from ``u_spill_port.read_slot`` through 24 repeaters to ``u_dispatch.sp_data_west[880]`` in 1,176 ps. The two capture slots of each bit sit under its pin, and the NPU data pins span the slice row (x 47 to 977 um), so the single ``read_slot`` flop drives 1,024 multiplexers over 930 um. Its tree also takes the detour north through ``_070973_``, which costs about 450 ps on this path and on the ``read_slot``, ``stored`` and ``hold`` paths of the spill port and dispatch.

The remedy is sixteen copies of ``read_slot``, each selecting 64 data bits, with ``read_slot`` itself left to the control. The copies toggle on ``take_slot`` as ``read_slot`` does, so the net that spans the row is ``take_slot`` with 16 loads, not a select with 1,024. No cycle is added and the spill credits (12 beats a slice) are unchanged. The synthesis keeps equal registers, so the copies survive.

The broadcast register still has to reach four slices. For bit ``i`` the slice pins lie at about 47 + 227 f + 235 s um (``f`` = i / 1024, slice ``s``) and the NPU pin at 47 + 930 f um. One register per bit placed at the centre of its four slice pins is within 353 um of every slice and of its slot. The present pair of registers, one for slices 0 and 1 and one for 2 and 3, leaves up to 588 um from the slot to the far pair even when each sits by its pair. We therefore propose one broadcast register per bit, placed by the flow at the centre of its slices, which also saves 1,024 flops. That was not tried here. If the flow cannot place it, a second register stage adds one cycle to the spill path and to the spill credit loop, and the 48-row input buffer must be checked against it with the bench's ``spill_tile_cycles``.

Reload gather
~~~~~~~~~~~~~

The worst entry path runs from ``u_reload_port.source[15]`` through the decoded select ``_070072_`` north of slice 2 and back, to ``g_entry[4].stored[991]`` at (950, 36), in 1,211 ps. The paths that start in a slice read about 220 ps worse still, which is the view's clock insertion. The real length is this. The four slices' pins of bit 991 are at x 265, 500, 735 and 970 um, and the FIFO entries sit under the reload pin at x 950, so slice 0's beat must cross 685 um and the south band's height in the cycle that also decodes the source. That exceeds the cycle at the slow corner without the detour.

The remedy is a gather register between the slice multiplexer and the FIFO, 1,033 flops on a clock gate enabled by the arriving beat. The multiplexer of bit ``i`` can then stand at the centre of its four slice pins (about 400 + 227 f um), which is within 353 um of every slice pin, and the gather register is within 353 um of the reload pin. The pull round trip grows from 9 to 10 cycles (6 at the top and 4 in the slice), so the FIFO grows by one entry to keep a beat a cycle: ``STORED_BEATS`` goes from 9 to 10, the FIFO from 7 to 8 entries and the pull credits from 9 to 10. Reload tiles still take 32 cycles a slice, and a reloaded tile reaches the pins one cycle later. The cost is about 2,070 flops (the order queue grows by one place too), about 750 um2 or 4% of the top's cell area. The plan's reload FIFO must then say ten beats.

Reload output pins
~~~~~~~~~~~~~~~~~~

``select[0]`` to ``npu_reload_data[6]`` takes 816 ps against 368 ps (output delay 320 ps). The select copy at (213, 14) feeds 64 pins within 60 um, but its tree runs up the west strip to ``_059578_`` at (69, 320) and back. Without the detour the path is a flop, a short tree, a multiplexer and the pin, about 250 ps, which also meets the revision's 390 ps (298 ps available). The RTL needs no change, only the placement fix.

Size table
~~~~~~~~~~

The worst path runs from ``u_register_file.table_tile[9]`` at (396, 434) down to ``remap53660`` at (440, 78) and back up to ``u_size_table.read_row[31]``, 1,214 ps. The request port's departure register ``depart_valid``, ``depart_tile`` is in the south band, and it drives the table SRAM addresses, ``op_go`` and the row select of the 64:1 valid-row read directly. The row select multiplexer therefore went south with it, and every table read path crosses the slice row twice.

The remedy we tried moves the departure register into the size table beside the SRAMs, as ``lookup_valid_q``, ``lookup_tile_q`` and ``lookup_tag_q``. The request port sends ``head_go`` and the head entry at once, and the crossing falls in the cycle that forms ``head_go``. The register is the same one, so no cycle is added, and request to ``axi_arvalid`` stays 6 cycles against 7. The old-layer idle flag keeps covering the request in the register through ``lookup_pending``. The bench passes with it, but placed with the present bands it made the request port far worse (see the prototype below). The other remedy is a second register beside the SRAMs behind the one in the south, which costs a cycle and brings request to ``axi_arvalid`` to 7, the limit itself. We do not propose that. The table's paths should be closed by keeping the row select and address multiplexers north of the slices, with the departure register where it is, which is a placement matter.

Resets and port blocks
~~~~~~~~~~~~~~~~~~~~~~

``reload_rst_n`` is one flop in the south band at (485, 128). It resets the request and reload ports in the south and the table, request path, read router and register file in the north, and its tree's inverters stand north, so both ends cross the slice row (request path -355 ps, register file -339 ps, request port -216 ps, reload port control -313 ps). The remedy resets the north half of the reload side from ``north_rst_n``, which already leaves the same stage on the same edge. ``axi_arvalid`` and ``axi_rready`` were held low by ``npu_block``, the NPU port's reset flop in the south, and now take ``axi_block`` from the north-east chain, which falls on the same edge. Neither change adds a cycle.

``slice_rst_n`` fails only on the 709-ps limit from the ``core_rst_n`` pin. That path goes through the synchroniser's scan bypass, which synthesis merged into an OA222 that the functional mode's case analysis does not cut. The synchroniser's own path to ``slice_rst_n[3]`` meets with 140 ps to spare. The remedy is in the constraints, by ending the pin's limit at the synchronisers' first flops, or in keeping the bypass multiplexer a cell of its own.

Slice inputs, read router and scan ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``cr_data`` inputs of slices 0 and 1 fail from the read router's stage beside the AXI pins (the second placement cause). The stage shared by the four slices is within 470 um of every slice pin and of its pin register if it stands at the centre of the north edge of the slice row. The words are paced by 16 credits a slice, so a second stage for slices 0 and 1 is also possible, at 257 flops and one cycle on their word credit loop. We would place the stage first.

The ``sp_data`` inputs of slices 0 and 3 (-78 and -82 ps) are the broadcast registers placed by their source, as above.

The slice chains' ``scan_out`` and ``scan_in`` of slices 2 and 3 run 500 to 900 um along the north band to the west edge in one cycle of ``core_clk``. In the functional mode ``scan_en`` is 0 and these ports carry no function, and in the shift mode they have 10 ns. The remedy is in the constraints, with a written reason, and no RTL change is needed.

Write engine
~~~~~~~~~~~~

``u_allocator.stage_len`` to ``axi_awaddr[39]`` is 21 cells deep (787 ps) and local to the north-east corner. The 4-KiB test, the limit test and the pointer add share one cycle. A tile takes at least 8 cycles of the spill stream, so the allocation can take two cycles a tile, with the boundary test in the first, at no loss of rate. This was not tried.

Prototype
---------

The copy changes six RTL files.

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Cycles
     - Flops
   * - ``acc_spill_port``
     - 16 copies of ``read_slot`` select the data
     - none
     - +16
   * - ``acc_reload_port``
     - gather register, ``STORED_BEATS`` 10
     - +1 on the reload beats
     - +2,071
   * - ``acc_request_port``, ``acc_size_table``
     - departure register moved beside the SRAMs
     - none
     - none
   * - ``acc_reload_side``, ``acc_top``
     - north reset and AXI port block for the north half
     - none
     - none

The bench of the copy passes its design and bench checks before and after, with the same figures. The prototype adds no cycle to either performance figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Prototype
     - Limit
   * - ``spill_tile_cycles``
     - 32
     - 32
     - 32
   * - ``reload_tile_cycles``
     - 32
     - 32
     - 32
   * - ``reload_ar_cycles``
     - 6
     - 6
     - 7
   * - cells after synthesis
     - 55,566
     - 58,395
     -
   * - registers after synthesis
     - 25,823
     - 27,910
     -
   * - cell area after synthesis (um2)
     - 17,523
     - 18,273
     -

We synthesized the prototype and placed it with the flow unchanged (run A), against the slice views of the main build. The table compares the failing endpoints of T2 and of run A, timed the same way.

.. list-table:: Failing endpoints, functional mode, slow corner, ideal clocks
   :header-rows: 1

   * - Group
     - T2
     - T2 worst (ps)
     - Run A
     - Run A worst (ps)
   * - reload FIFO entries
     - 6,209
     - -557.3
     - 0
     -
   * - reload gather register (new)
     -
     -
     - 633
     - -443.2
   * - spill broadcast registers
     - 2,036
     - -549.2
     - 19
     - -53.8
   * - ``npu_reload_data``
     - 771
     - -448.1
     - 0
     -
   * - dispatch control and spill port
     - 15
     - -410.7
     - 0
     -
   * - request path
     - 80
     - -355.0
     - 20
     - -120.2
   * - register file
     - 5
     - -339.2
     - 2
     - -39.9
   * - reload port control
     - 160
     - -312.7
     - 25
     - -156.0
   * - write engine
     - 110
     - -142.2
     - 6
     - -18.1
   * - size table
     - 779
     - -559.9
     - 69
     - -1,629.1
   * - request port
     - 54
     - -215.7
     - 81
     - -1,826.9
   * - slice inputs (all four)
     - 673
     - -253.7
     - 844
     - -363.6
   * - ``scan_out``
     - 16
     - -252.4
     - 16
     - -358.7
   * - ``axi_arvalid``, ``axi_rready``, ``axi_bready``
     - 3
     - -156.3
     - 0
     -
   * - ``axi_wdata``
     - 2
     - -15.4
     - 70
     - -102.3
   * - ``slice_rst_n``
     - 3
     - -273.3
     - 3
     - -142.5
   * - all
     - 10,926
     - -559.9
     - 1,791
     - -1,826.9

The total negative slack fell from -2,949 ns to -315 ns and the failing endpoints from 10,926 to 1,791. The reload FIFO, the reload pins, the spill select and the reset trees are closed or nearly so. Three results need care.

* The moved departure register made the request port and the size table far worse (-1,827 ps). The placement script bands a gate by the nearest banded registers, and the head logic of the request port now reaches a north register (``lookup_tag_q``) in one step. The head slot decode went north and the path crosses the slice row four times, through ``_066515_`` at (970, 320) and ``_066533_`` at (981, 320). The RTL move is right only with a placement that keeps the head logic south. We tried two placement variants on the same netlist, each stopped after its timing repair. Votes from nets of more than 32 pins (run B) left the worst at -1,862 ps. No band for gates at all (run C) gave -1,578 ps with 14,635 failing endpoints and 100,261 repair buffers, so the bands of the gates are needed. Until the placement can keep such logic beside its registers, the departure register should stay in the south band as in T2.
* The remaining worst paths of the gather register (-443 ps) and the spill broadcast (-54 ps) still cross north once through a decode gate of the select copies (``_074090_`` at (687, 320), ``_075946_`` at (748, 320)). They are the first placement cause, not a length that the RTL leaves.
* The trial route of run A is worse than T2's. It reports 136% at (271, 152), by slice 0's south-east corner, 2% of the die over 100% and 2,875 tracks over 115%, where T2 reported 123% and 53 tracks. We did not find whether the gather register or the new placement of the reload side causes it.

The slice inputs, ``scan_out``, ``axi_wdata`` and the read router's paths are unchanged in kind. They are the repeater placement and the scan constraints, which the prototype does not touch. Their figures moved by up to 110 ps with the placement.

What was not done
-----------------

* The broadcast register was not made single and placed at the centre of its slices, and the read router stage was not placed. Both need a flow step, and neither was tried.
* The allocator split, the constraint changes for ``slice_rst_n`` and the scan ports, and a second read router stage were not tried.
* T2's netlist was not placed again with changed bands, so the share of each placement cause in T2 is read from its paths, not measured.
* Nothing was timed with a clock tree, and the slice views are the main build's. Paths out of the slices still carry the view's clock insertion of about 220 ps.
* The prototype was checked with the bench only. Mutants, equivalence and the crossing checks were not run on it.
