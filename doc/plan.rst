Implementation plan
===================

Stour-ACC is the activation compression codec of a mobile NPU. The NPU spills feature maps to DRAM as 1 KiB INT8 tiles and reloads them in any order. We code each tile losslessly on the way out and decode it on the way back, so DRAM traffic falls with the compression ratio. The block is built in ASAP7 for 1.41 GHz at the slow corner (SS, 0.63 V, 100 C) as two levels, four copies of the hardened slice ``acc_slice`` under the top ``acc_top``.

What is seen at the ports and registers is specified in the interface specification. This document gives the structure, the floorplan, the clocking and the budgets that follow from it.

Data flow
---------

* Spill. The spill port registers each 1024-bit beat, checks its framing and passes it through a 2-beat skid buffer to the dispatch. The dispatch sends each tile whole to the next slice in round-robin order that has room for eight beats, and broadcasts the data bus to all four slices through one register a bit, which is placed at the centre of its four slice pins. The slice codes the tile into its block buffer, and the top's write engine allocates DRAM space, writes the block over AXI4 and updates the size table in dispatch order.
* Reload. A request names a slot and a tile. The top looks the tile up in the reload context of the size table, corrects the entry and issues one read burst. The read data is routed by ID to the slice that owns the slot, which decodes one row a cycle into its staging SRAMs. The top pulls whole tiles from the slices through a gather register into a reload FIFO behind the reload stream.
* Registers. A four-phase front end in the ``reg_clk`` domain passes each access over a synchronised handshake to the register file in the ``core_clk`` domain.

Rates
-----

The period is 709 ps (1/1.41 GHz). The spill stream carries one beat a cycle, which is one tile every 8 cycles, so each of the four slices must take one tile every 32 cycles, one row a cycle. A tile that compresses 4:1 is 8 words, so four slices produce 32 words every 32 cycles, exactly one AXI4 write beat a cycle (45 GB/s). Tiles that compress less are paced by AXI4. Reloads run at the same rates in the other direction.

With ``LANES`` = 16 a row takes two cycles in the coder and the unpacker and both rates halve. The coded format is the same at either lane count.

The reload latency budget is seven cycles from an accepted request to ``axi_arvalid``. The request path uses six: request pin register (0), transport to the departure register beside the table SRAMs in the north band (1), table read (2), SEC-DED correction (3), address add into the slice's request queue (4), round-robin grant and AR register (5), so ``axi_arvalid`` rises in cycle 6. The request crosses the slice row in the cycle that decides its departure, so the table addresses and the valid-row select start from a flop beside the SRAMs.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - spill ingress
     - takes four rows a cycle; a pre-scan sums the coded length as the beats arrive and decides coded or raw before the coder starts
     - 48-row input buffer in flops
   * - coder
     - delta, zigzag, group widths, bit-plane transpose, record lengths, prefix sum, pack shift network, word assembly of up to two words a cycle
     - 4-word output FIFO
   * - block buffer
     - blocks awaiting the AXI4 write, words interleaved over two SRAMs
     - 2 x ``fakeram7_64x256``
   * - reload input
     - read data for this slice and the reload descriptors
     - 16-word FIFO and 8 descriptors in flops
   * - unpacker
     - 3-word window, next-header pointer, record extraction, inverse transpose, inverse zigzag, running row add, run expansion, one row a cycle
     - pipeline registers
   * - staging
     - eight slots of 32 rows; SRAM ``j`` holds rows with ``r mod 4 = j`` at address ``8 x slot + r / 4``; a write buffer per SRAM absorbs the egress reads
     - 4 x ``fakeram7_64x256``
   * - reload egress
     - reads the four SRAMs together, one 1024-bit beat a cycle, on pulls from the top
     - output register

The next-header pointer of the unpacker is a one-cycle loop. It selects the 2-byte header at one of 32 byte offsets, decodes the four width codes, adds the record length and advances the pointer by up to 34 bytes. Nothing else sits in that loop. The coder's prefix sum and shift network are pipelined over as many stages as timing needs.

The input buffer is 48 rows because the top sends a tile only when the slice has room for all of it, and the credits for freed rows take about eight cycles to return. With 40 rows, as first planned, the next tile would be complete only about 35 cycles after the coder started the one before.

Top
---

* Spill port and dispatch in the south band, next to the NPU pins. Sixteen copies of the capture slots' read select each drive 64 data bits, so no single flop steers the whole beat across the edge.
* Reload gather register and FIFO behind the reload pins. The gather register takes each beat from the 4:1 slice multiplexer, which can then stand between the four slices' pins, and the FIFO has eight entries. With the two output registers the top stores ten beats, because a pull returns its place ten cycles later (four in the slice and six at the top, one of them the gather register). The slices answer a pull after a fixed five edges, so the pulls, delayed by as many edges, select the arriving beat and enable the gather register's clock gates, and only the FIFO's write follows ``rl_valid``. The read side is registered and replicated so that ``npu_reload_ready`` loads only a few flops.
* Size table in two ``fakeram7_2048x39``, one per context, with a 2048-bit valid vector per context in flops. The spill context takes updates while the reload context serves lookups, so the two never compete for one SRAM.
* Write engine, read engine and AXI4 port registers in the north-east corner. Each slice's coded words are registered beside its pins before the write engine's two gather ports, which adds a cycle between a slice and the word buffer.
* Register front end, register file and reset synchronisers by the west edge.

Floorplan
---------

The die is 1026 x 513 um, a 2:1 rectangle, and each slice is 232.8 x 165.0 um. These are the outlines at RTL freeze. The slice's width follows its standard-cell area after scan insertion and placement repair, 16,029 um2 in run R4, at 56% starting utilization (55.9% in run R5). Utilization here is standard-cell area after scan insertion, before the tree, over core area less macro area.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Contents
   * - south band
     - y 0 to 153.4 um
     - NPU pins along the south edge, stream port registers, skid buffer, reload FIFO, dispatch
   * - slices
     - y 153.4 to 318.3 um, x at 35.0, 276.0, 517.1 and 758.2 um
     - four 232.8 x 165.0 um slices with 8.2-um channels and 35.0-um side strips
   * - north band
     - y 318.3 to 513 um
     - the two table SRAMs upright at x 472.6 and 533.1 um, the request path and AXI4 engines to the east, the register port in the north-west

* The trial synthesis gave 70,035 cells a slice and 16,029 um2 of standard cells after scan insertion. The first outline computed from it, 226.8 x 165.0 um, started at 57.9%, and the outline was widened to 232.8 um for 56%.
* The south band was first sized at 90 um for about 2,048 nets of the two 1024-bit buses running along it. The top's first global route overflowed where the buses turn into the slices, because the reload gather of four slices and the spill broadcast put 3,072 nets across the band's central cut. The band is therefore 153.4 um tall, which gives those nets 55% of the M4 and M6 tracks. The band holds two rows of logic: the port registers, the skid buffer and the reload FIFO in its lower half next to the pins, and dispatch in its upper half under the slices. NPU pins lie under the slice row only.
* A slice of 232.8 x 165.0 um less six SRAMs of 33.25 x 46.8 um leaves about 28,700 um2 of core, which holds the 16,029 um2 of cells at 56%.
* Inside a slice the SRAMs stand in two columns of three at the west and east edges with their pins facing the logic. The staging SRAMs are the lower two of each column near the reload egress and the block-buffer SRAM the upper one near the AXI-side pins. The lowest SRAMs stand about 12 um above the south edge, so that the stream pins can use the whole south edge.
* Slice pins: spill and reload streams on the south edge (about 2,100 pins on M3 and M5), AXI-side pins on the north edge, clock at the north edge's centre.
* Top pins: NPU streams on the south edge, AXI4 on the east half of the north edge, register port, resets, scan and both clocks on the west edge.
* The AXI4 port registers sit in the north-east corner, within reach of both the north pins and the east edge, where a later revision moves the AXI4 pins.
* Macros keep the orientations R0, MX, MY or R180.
* Slices route on M1 to M6 with M6 straps as their supply pins. The top routes up to M7 and adds M7 straps over everything.

Power grid
----------

The top's VDD and VSS pins are its M7 straps, and the drop analysis feeds each net there, so the top's share of 1.5% (10.5 mV at the 0.7 V of the power corner) covers everything from M6 down to the cell rails. Each slice's current leaves the top at the V6 vias where the M7 straps cross the slice's M6 pins, and the slice's own share starts there.

The currents come from the per-instance power of the sign-off's power check on run T15 (typical corner, workload activity):

.. list-table::
   :header-rows: 1

   * - Region
     - Power
     - Current
   * - south band, standard cells
     - 83.9 mW
     - 119.9 mA
   * - north band, standard cells
     - 27.3 mW
     - 39.0 mA
   * - of which west of x = 250 um (register port pins and buffers)
     - 1.0 mW
     - 1.4 mA
   * - table SRAMs, each (Liberty plus the 3 mW of the limits)
     - 6.9 mW
     - 9.9 mA
   * - slices, each (the slice's own run)
     - 81.65 mW
     - 116.65 mA

The bands are far from uniform. The south band peaks at 4.3 W/mm2 over one 21.6 x 10.8 um tile, and its two hottest strips, the bus registers at y 63 to 81 um and under the slices at y 135 to 153 um, carry 2.1 W/mm2 over their length. The north band peaks at 1.4 W/mm2, and the register port area needs nothing beyond the base pattern. We size the grid for the south band's peak, 6.2 A/mm2, with each strap segment fed from both ends:

.. list-table::
   :header-rows: 1

   * - Path
     - Run T15's grid
     - Drop
     - New grid
     - Drop
   * - M1 and M2 rails, 5.4 um between stacks
     - 18 uA a segment
     - 0.34 mV
     - unchanged
     - 0.34 mV
   * - V2 to V4 stack
     - 3, 2 and 2 cuts, 20 ohm
     - 0.36 mV
     - 6, 4 and 1 cuts, 19 ohm
     - 0.34 mV
   * - M5 strap, 10.8 um between M6 straps
     - 0.12 um, 0.36 mA
     - 1.88 mV
     - 0.216 um, 0.36 mA
     - 1.05 mV
   * - V5
     - 2 cuts
     - 2.13 mV
     - 4 cuts
     - 1.07 mV
   * - M6 strap, 0.288 um
     - 21.6 um between M7 straps, 1.45 mA
     - 5.15 mV
     - 10.8 um, 0.72 mA
     - 1.29 mV
   * - V6
     - 21 cuts under a 0.544-um strap
     - 0.56 mV
     - 6 cuts under a 0.16-um strap
     - 0.99 mV
   * - sum
     -
     - 10.4 mV
     -
     - 5.1 mV

The own check gives every cut the kit's resistance a cut, also the bar cuts of V4 and V5, which the kit's cut classes rate as 8 cuts each, so its via figures are upper bounds. Halving the M7 pitch is the largest gain, and M7 costs nothing in drop at this level, so its straps shrink to 0.16 um and take fewer tracks than before. The ends of the pattern matter as much as its pitch:

* The south band's hottest rows lie under the slices, and in run T15 the M5 straps reached 9.3 um beyond the last M6 strap there. At the peak density such an end drops 5.6 mV on its own. The M6 pattern now ends 2 um under the slice row, which leaves 5.2 um above it to the first pair of the north band, where the density is a third.
* The rows beside the table SRAMs ended up to 5.4 um past the last M5 strap. In run T15 a clock buffer of 97 uA at such an end dropped 11.6 mV in 4.3 um of rail. Every row end beside an SRAM now has an M5 pair within 1.2 um, which bounds that case at 3.2 mV.

The own IR-drop check on the new grid, built by the pdn stage on run T15's floorplan with T15's cells at their placed positions (trial T15g in the run records), gives 7.13 mV on VDD and 6.92 mV on VSS (1.02% and 0.99%), against 15.26 and 13.27 mV on T15's own grid. The worst cells are large clock buffers. With M5 straps of 0.12 um the new grid gives 8.10 mV (1.16%) and leaves M5 at 9.8%. On T15 the check reads about 20% above the sign-off's analysis of the same grid (15.26 against 12.67 mV at the worst cell), so these figures are conservative. The slices' crossings drop 0.51 mV, which with the slice's own 4.92 mV is 0.78% against 3%, and the table SRAMs' crossings 2.7 mV.

The straps take these shares of the routing tracks, counted as the strap's width plus twice the layer's wide spacing and one track width, over the track pitch:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Run T15's grid, south and north band
     - New grid, south and north band
   * - M5
     - vertical
     - 9.7% and 9.7%
     - 13.4% and 13.4%
   * - M6
     - horizontal
     - 8.1% and 8.2%
     - 8.5% and 8.6%
   * - M7
     - vertical
     - 6.6%
     - 6.0%

Run T15's route was congested in the horizontal direction (2,333 of the 2,334 gcells in its congestion report), mostly at x 450 to 600 um just above the slice row, so the new grid adds no strap there and spends its extra tracks on vertical M5. The grid ends on M7, so M8 and M9 need no set_layer_rc. V6 arrays keep the 80 nm cut pitch, which leaves the 48 nm between cuts that the rule deck asks for.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 709 ps
     - everything but the register front end
   * - ``reg_clk``
     - 5 ns, asynchronous to ``core_clk``
     - register front end

* Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` and ``scan_mode`` are 1.
* Setup uncertainty is 21 ps and hold uncertainty 8 ps, with 5% on-chip variation early and late on cells and nets.
* Insertion delay is at most 650 ps from the clock port to every flop and SRAM clock pin, with skew of at most 120 ps, at every corner. The tree is described below.
* SRAM clock pins hang on the register tree, each behind a buffer of its own beside a register leaf near the pin.
* Each reset is synchronised in its own domain, assertion and release alike. ``reg_rst_n`` is also synchronised in ``core_clk``, and the register file takes no request while it is low, because at power-up the front end can show a request from its start state. ASAP7 has no scan flop with an asynchronous reset, so control state takes a synchronous reset and datapath registers take none. Port valid and ready outputs are held low from a ``core_clk`` flop, so they fall at a clock edge.
* ``core_rst_n`` has four synchronisers, one for the logic and one beside each port group (NPU ports on the south edge, AXI4 write channels and AXI4 read channels in the north-east corner). Two stages follow the logic's synchroniser, and the second is copied for each group of logic, so that no reset tree crosses the slice row. Two copies in the south band reset the spill port and dispatch, and the request and reload ports. The north copy resets the write engine, the size table, the request path, the read router and the register file. Every copy and each slice leave reset on the same edge. ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are held low by the write channels' flop, and ``axi_arvalid`` and ``axi_rready`` by the read channels' flop, so that no one flop drives outputs along the north edge. In run T15 the single AXI4 flop missed output setup by 25.4 ps. The port synchronisers change on the third edge that samples a new level of ``core_rst_n``, the distribution stage and the slices' reset inputs on the fourth, the logic's copies and the slices' own reset registers on the fifth, and the first ready output rises on the sixth (``make sim-reset-edges``). Each group's synchroniser is a full two-flop chain, so when ``core_rst_n`` changes close to an edge the groups can fall or rise one edge apart. At a rise the logic is still in reset on both of those edges and its valid and ready flops are low, so no port opens before the logic. At a fall the logic still runs on both edges with its ports already held, and every port counts a transfer from its pins, so a response or read beat that a held port did not take changes no state.
* Full scan with mux-D flops. Eight chains a slice and four at the top give ``scan_in[35:0]`` and ``scan_out[35:0]``, chains 8s to 8s+7 running through slice s. No chain mixes clock domains or ends on a synchroniser's first stage.
* Clock gates are ICG cells behind a wrapper with the test enable on ``scan_en``. A register of the top wider than 256 bits (spill capture slots, reload gather register, FIFO entries and output registers) is gated in groups of at most 128 data bits in pin order, each group from its own gate on the shared enable, so that no gate's tree spans the south edge.

Clock tree
----------

``core_clk`` enters on the west edge, level with the slices' north edge, and the farthest slice's clock pin is 874 um away. We place the top's trunk rather than leave it to the tree builder, which balanced every register against the far end of the die through 18 levels in run T15 (619 to 712 ps at SS, flat).

* The spine runs from the pin along the slices' north edge to the central channel. There it splits into two H-shaped branches, one along the north edge and one, down the channel, along the south edge. Each branch splits again midway between two slices, and its leaves stand above or below each slice's centre, so every leaf of a branch is the same distance from the pin.
* Each branch and each run of more than 250 um starts with a buffer of its own at its branch point, and repeaters stand every 250 um at most. The trunk uses BUFx16f cells and 0.288 um wires with 0.288 um spacing on M6 and M7, which take the wire's delay to a few ps a stage.
* The north leaves drive the slices' clock pins. Each of the eight leaves feeds a tap buffer in the middle of its band, above or below its slice, and every register and clock gate of the top hangs from the tap of its band and slice column. The tree builder builds the trees below the taps, the gated nets first, so that the taps' trees see the time behind each gate.
* Every tap, the slices' pins among them, is then delayed by buffers ahead of it until the mean arrival of its registers is within 5 ps of the latest tap's. A slice's registers count at its pin's arrival plus the slice's mean internal path, 220 ps at SS. The slices' and the top's registers are thus clocked together on average, and the port registers of an interface all hang from taps with the same mean.

The budget at SS, from the port to the latest clock pin, leaves 40 ps of the 650-ps limit for the late revision's changes and for on-chip variation on the trunk. Runs T16 and T19 miss it, though T19 meets the 650-ps limit itself (``make check-clock-tree``, on the flow's extraction; sign-off's extraction reads the trunk's wide wires at the default width's resistance and clocks registers later, ``runs/top_closure.rst``):

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Run T16, flat, SS
     - Run T19, flat, SS
   * - trunk to a slice's clock pin, with its balance buffers
     - 340 ps
     - about 330 ps
     - not read apart
   * - slice's own tree (run R5)
     - 270 ps
     - 224 to 266 ps
     - 224 to 266 ps
   * - latest SRAM, the slices' and the table's
     - 610 ps
     - 642.3 ps
     - 643.6 ps
   * - latest flop of the top, through its tap, tap tree and clock gate
     - 610 ps
     - 653.9 ps
     - 649.6 ps
   * - skew over every flop and SRAM
     - 120 ps
     - 80.9 ps
     - 86.6 ps

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - cells
     - about 70,000 a slice and 30,000 at the top
     - requirements' estimate; the locked ceilings are twice that
   * - slice flops
     - about 21,000
     - input buffer 12,288, reload input 4,096, staging write buffers, unpacker window and pipeline
   * - top flops
     - about 15,000
     - valid vectors 4,096, reload gather register, FIFO and output registers 11,400, skid buffer and port registers
   * - NPU stream ports
     - 320 ps in and out (390 ps in the revision)
     - requirements; the base is closed to 390 ps already
   * - AXI4 ports
     - 285 ps (355 ps in the revision)
     - requirements
   * - register port
     - 2.0 ns of ``reg_clk``
     - requirements
   * - slice ports
     - 425 ps outside the slice, 284 ps inside
     - the top takes 60% of the period on every crossing
   * - static IR drop
     - 1.5% in a slice and 1.5% at the top
     - 3% per rail shared between the levels, whose drops add; 4 mW per 64x256 SRAM and 3 mW per 2048x39 SRAM
   * - Vt mix
     - SLVT at most 35% of cells
     - requirements; LVT unrestricted
   * - reload latency
     - 6 cycles against a limit of 7
     - request path above

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The last changes before it came from the routed top of run T12 and from the power-up simulation: the reload gather's clock gates and slice select driven from the delayed pulls, a register stage for each slice's coded words ahead of the write engine's gather ports, and the register file's guard against requests while ``reg_rst_n`` is low. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, written in its commit. The outlines in the floorplan section above are those of the freeze.

Revision with AXI4 on the east edge
-----------------------------------

The frozen base keeps its RTL and scripts. The revision script moves the AXI4 pins to the east edge on the routed base, rebuffers only the moved pins' nets, routes them incrementally and touches no clock cell. At most 6% of the top's cells and 3% of a slice's may be added or moved, and every clock endpoint stays within 10 ps of its base arrival. The revision's netlist is proved equivalent to the unchanged RTL.

* The AXI4 pins take the east edge beside the north band, on M4 and M6. Address, response and handshake pins stand nearest the north-east corner, and the data pins below them, each group in the order of its port registers' heights.
* Each port buffer moves to its pin, the repeaters that served the north pins come out, and each changed net gets a BUFx12f every 120 um. These nets keep to M4 and M5, off the clock tree's M6 and M7, because wires beside the tree add to its load.
* The revision's constraints differ from the base's in the port budgets alone. Its sign-off configuration holds the same locked limits, its own port targets and a frozen table against the base's final layout.
* The revision needs no change of RTL or tests, so it applies no patch.
