Integration notes
=================

``acc_top`` ships in two revisions with the same RTL, the same ports and the same behaviour at them. The base has its AXI4 pins on the north edge. The revision moves them to the east edge for the chip floorplan's revision, which places the NoC bridge there and still awaits the NPU team's approval. The revision is made by a script on the base's routed layout, and its NPU and AXI4 port budgets are wider, set by the NPU clusters' grown port logic. These notes say what the chip team must provide around the block and what it can rely on in each revision. Port behaviour and registers are specified in the interface specification.

.. list-table::
   :header-rows: 1

   * - Revision
     - AXI4 pins
     - NPU stream budget
     - AXI4 budget
     - Layout
     - State
   * - base
     - north edge, east half
     - 320 ps
     - 285 ps
     - run T19 (commit ``8b31858``)
     - routed to GDS, not signed off
   * - revision
     - east edge, beside the north band
     - 390 ps
     - 355 ps
     - run E2, the revision script on T19's final layout
     - routed to GDS, not signed off, no sign-off run

The register port has 2.0 ns of ``reg_clk`` in both. Figures below name their run. Figures from the flow's timing or from our own checks use the flow's extraction. Sign-off's figures use its own extraction, and they are marked as such.

Pins
----

The tables under Pin maps below give every bus by edge, with its layers and its first and last position along the edge. In short:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - south
     - ``npu_spill_*``, ``npu_reload_*``, ``npu_req_*``
     - Spill data on M3 and reload data on M5, interleaved from x = 35.2 to 990.8 um under the slice row, bit 0 at the west end. The 46 handshake, tile, slot, beat and error pins stand in the middle (x = 502.7 to 523.3 um), between bits 511 and 512 of each data bus.
   * - west
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_*``, ``csr_*``
     - ``core_clk`` at y = 321.1 um, level with the slices' north edge, with ``core_rst_n``, ``scan_en`` and ``scan_mode`` beside it. ``reg_clk``, ``reg_rst_n`` and the register port from y = 410.5 to 509.8 um. Scan inputs on M4 and outputs on M6.
   * - north (base)
     - ``axi_*``
     - From x = 513.4 to 1023.2 um on M3 and M5. Read address and read response first, then write address, write response and the write handshake, then write and read data interleaved from x = 610.4 um. Each bus is in bit order from the west.
   * - east (revision)
     - ``axi_*``
     - From y = 320.5 to 510.3 um on M4 and M6: address, response and handshake pins nearest the north-east corner and the data pins below them. Each group follows the heights of its port registers, so bit order along the edge is mixed. The final layout's pin shapes give each pin's place.

Every stream, AXI4 and register-port pin has a flop behind it, except ``csr_addr[1:0]``, which the codec ignores and which reach no register. The reload data passes a 2:1 multiplexer between its two output registers, and each valid and ready output passes an AND gate with the hold of its port block (see Resets). The AXI4 fields that are not ports are listed under AXI4.

Clocks
------

* ``core_clk`` runs at 709 ps and ``reg_clk`` at 5 ns. They are asynchronous to each other, and the codec synchronises every crossing itself. In scan shift both run at 10 ns.
* The insertion delay from the ``core_clk`` pin to every flop and SRAM clock pin is to be held to 650 ps with at most 120 ps of skew, to match the trees of the NPU clusters and the NoC bridge. The base's layout of run T30 does not meet it at SS. Our clock-tree check reads 584.1 to 661.1 ps there (skew 76.9 ps) with the flow's extraction and 665.2 to 740.7 ps (skew 75.5 ps) with sign-off's parasitics, the latest at the reload gather registers. At TT (454.4 to 516.0 ps, and 552.3 to 616.1 ps on sign-off's parasitics) and at FF (384.8 to 444.7 ps, and 491.1 to 555.7 ps) it is met. ``reg_clk`` reaches its 83 flops in 207.4 to 208.7 ps at SS.
* The revision changes no clock cell. Every clock pin of E3 is within 3.92 ps of its T30 arrival at SS, 3.45 ps at FF and 3.56 ps at TT (limit 10 ps).

Port budgets
~~~~~~~~~~~~

Each port's input and output delay counts from the mean clock arrival of its clock, not from the clock pin. The constraints take every rising-edge register of the clock in the design as it is read, clock gates and macros aside, place each at the midpoint of its early and late arrival, and give the delays against the register nearest the mean of these (``set_input_delay -clock core_clk -reference_pin ...``), at the corner being timed. So a 320-ps input budget means that the pin must be stable 320 ps after the clock edge reaches the codec's average register, and a 320-ps output budget leaves 320 ps outside the codec before a capture flop clocked at that mean. An NPU cluster or NoC bridge whose own tree has the same insertion delay therefore gets the budget for its flop-to-pin or pin-to-flop path.

The constraints find that register through the sign-off command's SDC procedures, which the chip team's timer does not have. The hand-off SDC of each level, revision and mode (``make views``, in ``build/views``) names the register instead, so it reads in a plain timer. It is generated from each final layout: the level's constraints are read on the layout as sign-off reads them, with the flow's parasitics and the slow, typical and fast corners loaded together, and the register nearest the mean at every corner is written into the SDC by name. Sign-off times one corner a session and takes the register nearest the mean at that corner, which can be another register at the same arrival. At the top, sign-off and the hand-off SDC read the slices by their timing views, so the mean and the reference register are the top's own, while the flat sessions below also count the slices' flops. In shift the hand-off SDC holds ``scan_en`` at 1, as sign-off reads the constraints, where the flow leaves it free. Its register is still found with the scan enable free, because sign-off counts the registers behind the clock gates into the mean, which a timer with ``scan_en`` held at 1 leaves without a clock.

The register changes with every layout, so the table gives the line of the hand-off SDC that names it. Each such line reads ``set core [list -clock core_clk -reference_pin [get_pins {...}]]``, and the comment above it gives the register's largest offset from the mean over the three corners.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Clock
     - Line in the hand-off SDC of each mode
   * - ``acc_slice``
     - base, also used by the revision
     - ``core_clk``
     - ``set core`` in ``base/acc_slice/acc_slice.func.sdc`` and ``acc_slice.shift.sdc``
   * - ``acc_top``
     - base
     - ``core_clk``
     - ``set core`` in ``base/acc_top/acc_top.func.sdc`` and ``acc_top.shift.sdc``
   * - ``acc_top``
     - base
     - ``reg_clk``
     - ``set register`` in the same files
   * - ``acc_top``
     - revision
     - ``core_clk``
     - ``set core`` in ``revision/acc_top/acc_top.func.sdc`` and ``acc_top.shift.sdc``
   * - ``acc_top``
     - revision
     - ``reg_clk``
     - ``set register`` in the same files

The views check loads every hand-off SDC in a plain timer session on the level's hand-off netlist. It fails unless nothing is sourced, every query matches, and every port budget counts from a reference register whose clock reaches it. The one exception is the functional mode's two reset inputs at the top, whose delays count from the clock edge at the port (see Resets).

The port registers' own arrivals differ from the mean, and that difference adds to or takes from the codec's side of each path. The table gives them for the base, from timing sessions of our own on the routed layout of run T19 with the flow's parasitics, one corner a session (``doc/port_clock.tcl`` in the timing analyser). Each row covers the registers on the paths of one port group and direction. Arrivals are the midpoint of early and late, as the constraints take them, and so about 6% below the late arrivals above (38 ps at SS on the mean).

.. include:: port_clock_base.rst

On run T19 the NPU port registers stand on average 3 to 17 ps after the mean at SS, and from 8 ps before it to 37 ps after it. The AXI4 port registers stand 16 to 26 ps before the mean on average, and the register port's within 1 ps of its own. A capture register clocked after the mean gives an input path that time, and a launch register clocked after it takes the time from an output path. The integrator's budgets do not change with these offsets, which are the codec's to close.

Sign-off holds every register on a port path to within 5% of the period (35.45 ps) of the mean. The reload output registers of run T19 stand up to 36.9 ps after the mean at SS even by the flow's extraction. Sign-off's clock check on run T19 passes at TT and FF and fails at SS, where 223 of 4,884 port registers stand further off, the worst 39.2 ps after the mean (a reload capture register), by sign-off's extraction.

The revision keeps the base's port registers and clock tree. The same sessions on the final layout of run E2, with the revision's constraints, give:

.. include:: port_clock_revision.rst

The port registers are the same 5,268 in both runs, and each stands within 6.3 ps of its base arrival at either corner. The revision's wider budgets count from the same mean.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
     - Synchroniser
     - Resets
   * - ``core_rst_n``
     - ``core_clk``
     - 16 cycles
     - two flops, then two register stages
     - the control state of the top and the four slices, with the valid vectors, bump pointers, counters, registers and context roles
   * - ``core_rst_n``, port blocks
     - ``core_clk``
     - as above
     - two flops, one chain for each block
     - nothing, but each block holds the valid and ready outputs of its ports low
   * - ``reg_rst_n``
     - ``reg_clk``
     - 8 cycles
     - two flops
     - the register-port front end
   * - ``reg_rst_n``, copy in the core
     - ``core_clk``
     - as above
     - two flops
     - nothing, but the register file takes no request while this copy is low

Both resets assert and release through their synchronisers, so every register takes them at a clock edge. The clock must run while a reset is low. Control registers take a synchronous reset and datapath registers none, because ASAP7 has no scan flop with an asynchronous reset. SRAM contents survive a reset, and the cleared valid vectors make them unreachable.

* ``core_rst_n`` enters the logic's synchroniser (``u_core_reset``) and the three port blocks' own (``u_npu_block`` for the NPU ports, ``u_axi_write_block`` for AW, W and B, ``u_axi_read_block`` for AR and R). The port blocks hold their outputs low from the second rising edge of ``core_clk`` that samples the pin low. Two register stages follow the logic's synchroniser. At the top the second stage has a copy for each group of logic (spill port and dispatch, request and reload ports, and the north band's write engine, size table, request path, read router and register file), and for each slice the second stage is the slice's own reset register at its edge. All of these change on the same edge, the fourth that samples the pin, and the logic takes its reset values on the fifth.
* ``csr_ack`` is low from the second rising edge of ``reg_clk`` that samples ``reg_rst_n`` low, until the front end has left reset.
* Every control register takes its reset value in one edge, and no reset runs a sequence. The codec itself therefore needs only a pulse that its synchronisers sample low on two edges. The specified 16 cycles of ``core_clk`` (11.3 ns) and 8 of ``reg_clk`` (40 ns) leave a wide margin over that, and the bench tests every reset case at exactly these lengths (``test=resets``). ``core_rst_n`` resets nothing in the ``reg_clk`` domain, so it needs no ``reg_clk`` cycles. The 40 ns of ``reg_rst_n`` are 56 cycles of ``core_clk``, of which its copy in the core needs two.
* Both resets must be low from power-up, with their clocks running. After that they can be released, and later asserted, in any order, each alone or both together.
* At a release the port blocks let go two edges before the logic, whose valid and ready flops are still in reset and low until then. At an assertion the ports are held two edges before the logic enters reset, and every port counts a transfer from its pins, so a response or read beat that a held port does not take changes no state. A change close to an edge can reach two synchronisers one edge apart, which neither case depends on. In simulation the first ready output rises at the fifth edge that samples ``core_rst_n`` high and is seen high from the sixth, or the seventh when one synchroniser takes the change an edge late (``make sim-reset-edges``, on the RTL, 55 falls and 56 rises of the reset in each of its two runs). The interface specification allows up to the eighth.
* The NoC's AXI4 port must be reset with ``core_rst_n``, because an AXI4 burst cannot be abandoned. A NoC port that stays out of reset while the codec resets could be left with a write burst that never completes, or return read data for a request that the codec has forgotten.
* The register master should be reset with ``reg_rst_n``. A request held high across a ``reg_rst_n`` pulse is taken as a new access. What a reset of one domain alone does to an access in progress is given in the interface specification, section Resets.
* With ``scan_mode`` high, the three port blocks and the front end's reset follow their pins around the synchronisers, so the tester drives them like inputs. The logic's own synchroniser has no bypass, because its second stage and the distribution stages are scan flops, which the chains load. The ``core_clk`` copy of ``reg_rst_n`` takes a constant high in scan mode, so that the tester's reset timing on ``reg_clk`` reaches no ``core_clk`` flop.
* Both reset pins are asynchronous to the clocks. The constraints bound the path from each pin to 709 ps and check no hold on it, so the chip's reset tree needs no timing against the codec's clocks.

Scan
----

Scan is full and mux-D, with 36 chains between ``scan_in[35:0]`` and ``scan_out[35:0]`` on the west edge. Chains 8s to 8s+7 run through slice s, where each is one of the slice's eight chains (``scan_in[7:0]`` and ``scan_out[7:0]`` of ``acc_slice``). A slice's chain runs from its port to the slice and back, and slices far from the west edge take top flops on the way, about one every 300 um. Chains 32 to 34 hold the top's own ``core_clk`` flops and chain 35 its ``reg_clk`` flops. Lengths are from the chain maps of runs T19 and R5:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Through
   * - 0 to 7
     - ``core_clk``
     - 3,752 (even chains) and 3,753 (odd chains)
     - ``u_slice0`` only
   * - 8 to 15
     - ``core_clk``
     - 3,754 and 3,755
     - ``u_slice1`` and 2 top flops
   * - 16 to 23
     - ``core_clk``
     - 3,756 and 3,757
     - ``u_slice2`` and 4 top flops
   * - 24 to 31
     - ``core_clk``
     - 3,758 and 3,759
     - ``u_slice3`` and 6 top flops
   * - 32 to 34
     - ``core_clk``
     - 9,240, 9,241 and 9,241
     - the top
   * - 35
     - ``reg_clk``
     - 81
     - the register-port front end

* In shift both clocks run at 10 ns (100 MHz) with ``scan_en`` and ``scan_mode`` high. Every clock gate has its test enable on ``scan_en``, so it is open in shift. A full load takes 9,241 shifts, set by chains 33 and 34.
* No chain mixes clock domains, so the chains need no lockup latch. Within ``core_clk`` the hops between a slice and the top's flops are closed by hold timing in shift mode. Flat timing of run T19 in shift meets hold by 30.8 ps at SS and 9.4 ps at FF, with the flow's extraction.
* Each scan flop stores the inverse of its scan input. A chain of odd length ends on an inverter and one of even length on a buffer, so ``scan_out`` repeats ``scan_in`` after as many shifts as the chain has flops.
* The first stages of the eight synchronisers at the top are plain flops on no chain. The slice has no synchroniser.
* In functional mode the scan ports keep 20% of their clock's period outside (142 ps for chains 0 to 34, 1.0 ns for chain 35), and in shift 2.0 ns, counted from the mean arrival like the other ports.
* The order of the pins along the west edge is ``scan_in[32]`` and ``scan_in[33]`` lowest (y = 21.1 and 95.5 um), then chains 0 to 31, 34 and 35 in order from y = 326.1 to 408.0 um. The outputs follow the same order, each above its input.
* The scan shift simulation of every chain was last recorded passing on run T15 (36 chains, 9,497 shifts). It was not run on T19.

AXI4
----

* 256-bit data and 40-bit addresses. IDs are two bits wide and name the slice.
* The fields that never change are not pins and must be tied at the NoC bridge: AxSIZE 3'b101, AxBURST INCR, WSTRB all ones, and AxLOCK, AxCACHE, AxPROT and AxQOS zero.
* Every burst is 1 to 32 beats and stays within one 4 KiB page.
* Up to six reads per ID may be outstanding. Read data must return in order per ID, and may interleave across IDs at beat granularity.
* Write responses may return in any order across IDs.

Software
--------

* Program BASE0, BASE1, LIMIT0 and LIMIT1 while the codec is idle. The limits reset to zero, so the codec drops every block until they are set.
* Each context's region must hold the layer's blocks. A block that would pass LIMIT is counted in LIMIT_DROPS, and a reload of that tile returns an error.
* The first layer after reset has no reload context to read, so its reloads return errors.

Power
-----

* One supply pair, ``VDD`` and ``VSS``. The codec's supply pins are the top's M7 straps: 95 for each net, 0.16 um wide, 10.8 um apart for each net and running north to south over the whole die. Everything from M7 down, the slices' own grids included, is the codec's.
* The rails' static drop of 3% is shared between the levels: 1.5% for the top's grid from the M7 straps down to its cell rails and to the V6 crossings over each slice's M6 supply pins, and 1.5% for a slice from those crossings down (implementation plan, section Power grid). Both shares count from the M7 straps, each taken as held at the supply along its whole length, which is how sign-off's analysis and our own IR-drop check feed the top. The chip's grid must therefore hold every strap at the supply along its length, by a via at each crossing with its own straps above M7, and the drop from the bumps to the straps falls in the chip's own budget. The codec's figures count no drop between the chip's feed points.
* Power at the power corner (TT) is 445 mW by sign-off on run T19, with each slice at the 81.65 mW of its own sign-off run, about 0.64 A at 0.7 V.
* No current-density limit applies: the kit's technology LEF carries none, so electromigration is not judged. For the record, sign-off's drop analysis of run T19 carries at most 0.29 mA through one M5-to-M6 via and 0.25 mA along one M5 strap segment of the top's own grid; its larger figures, 6.8 mA, lie at the one point where it feeds each slice's current into the slice's supply pins (see the IR row in the README).

Differences between the revisions
---------------------------------

The revision keeps the RTL, the outline, the partitions and macros where they are, the power grid and the clock tree, and moves only the AXI4 pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Base (run T19)
     - Revision (run E2)
   * - AXI4 pins
     - 632 on the north edge, x = 513.4 to 1023.2 um, M3 and M5
     - the same 632 on the east edge, y = 320.5 to 510.3 um, M4 and M6
   * - other pins
     - 2,251
     - unchanged in edge, position and layer
   * - NPU stream budgets
     - 320 ps
     - 390 ps
   * - AXI4 budgets
     - 285 ps
     - 355 ps
   * - cells changed at the top
     -
     - 4.22% of 125,704 (2,072 added, 2,024 removed, 848 resized and 363 moved, limit 6%), none in the slices and no clock cell
   * - clock arrivals against the base
     -
     - at most 5.4 ps (SS), 6.1 ps (TT) and 6.6 ps (FF), limit 10 ps
   * - setup at SS, flow
     - -29.1 ps, 77 endpoints, TNS -0.66 ns
     - -209.7 ps, TNS -109.8 ns
   * - hold at FF, flow
     - +5.2 ps
     - +4.0 ps
   * - sign-off
     - judged item by item, with setup -35.8 ps at SS (1,074 endpoints), hold -0.07 ps at FF on one endpoint, port-register skew 39.2 ps against 35.45 ps at SS and IR drop as sign-off models a slice open, and electrical and power passing
     - no sign-off run, and not yet proved equal to the RTL

Neither revision is signed off. The revision misses by far more than the base, on the AXI4 handshake and on NPU port paths under the 390-ps budgets. The base's AXI4 port registers stand some 450 um from the east edge, and the revision may not move them, because that would move clock sinks. On run E1, the same script on run T15's layout, sign-off's frozen and equivalence checks passed, and setup at SS missed by 226.6 ps on 2,737 endpoints (TNS -123.9 ns) and at FF by 51.0 ps on 13 AXI4 handshake endpoints, in the flow's timing. The revision's sign-off configuration holds the same locked limits, its own port targets and a frozen table against the base.

Pin maps
--------

Base, run T19
~~~~~~~~~~~~~

.. include:: pins_base.rst

Revision, run E2
~~~~~~~~~~~~~~~~

.. include:: pins_revision.rst
