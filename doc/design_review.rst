Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan added cases C1 to C6. Later changes to the architecture are listed at the end with the case that forced them.

Bench runs are named by their plusargs in ``design.json`` (``test=layers`` and so on). Layout checks are the project's own scripts under ``signoff/checks`` or items of the sign-off command.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three 64x256 SRAMs stacked are 140.4 um tall, so with the lowest 12 um above the south edge the column overruns a 150-um slice.
     - high
     - Slice outline 204 x 165 um, die 860 x 430 um. The outline is set again from the trial synthesis.
     - floorplan check in CI; sign-off item ``macros``
   * - R2
     - 56% starting utilization cannot hold 19,000 scan flops and 50,000 other cells in 184 x 150 um.
     - high
     - First outline 204 x 165 um, resized from the measured cell area before RTL freeze.
     - utilization script on the trial placement
   * - R3
     - A register-driven context swap races the NPU's next-layer requests, lookups in flight and reads still outstanding.
     - high
     - Layer-end flag on the spill stream and a swap in hardware once all old-layer work is done. The context select travels with each lookup.
     - ``test=layers``
   * - R4
     - A reset alone in mid-traffic shifts later tiles by the beats already sent, lets a stale write burst update the table, and leaves ready outputs live into the reset.
     - high
     - Beat number and tile index on every spill beat with partial tiles dropped, port outputs held low through reset, and the NoC port reset with ``core_rst_n``.
     - ``test=resets``, ``test=resetports``, ``test=framing``
   * - R5
     - A never-written or stale table entry often decodes clean and issues a read at a random address.
     - high
     - A valid vector per context. An invalid or uncorrectable entry issues no read and returns eight error beats.
     - ``test=errors``; four-state simulation after reset
   * - R6
     - Two spills of one tile index can retire out of order, and the older block then stands in the table.
     - medium
     - Write addresses, allocation and table updates all in dispatch order.
     - ``test=respill``
   * - R7
     - Four reads to one slice fill its 16-word input and stop RREADY for all slices.
     - medium
     - Per-slice request queues with round-robin AR issue and six reads outstanding per slice. The full rate is required only with requests spread over the slices.
     - ``test=workload`` at 128 cycles of read latency, ``test=oneslice``
   * - R8
     - ``npu_reload_ready`` as the load enable of 1,030 flops across 780 um cannot meet the port budget.
     - medium
     - A 6-beat reload FIFO behind the pins with a registered and replicated read side. Slices send against credits.
     - ``test=backpressure``; placed timing of the ready path at SS
   * - R9
     - The 60-um south band has 94% of its M4 and M6 tracks taken by the two 1024-bit buses.
     - medium
     - A 90-um south band, about 62% of the tracks.
     - global-route overflow and congestion map of the top
   * - R10
     - 350 ps of trunk and 300 ps inside a slice reach the 650-ps insertion cap with nothing for derates.
     - medium
     - A trial tree of one slice at SS first. The trunk gets 650 ps less that latency less 40 ps.
     - insertion-delay and skew script on the flat design
   * - C1
     - The contexts swap when the last write response arrives, while updates that wait for an older tile in dispatch order are still unwritten.
     - high
     - The swap waits until the last update of the spill context is written to its SRAM and valid vector.
     - ``test=layers`` with responses returned in reverse order
   * - C2
     - A failed re-spill of a tile leaves the older, successful copy valid.
     - high
     - A response other than OKAY clears the tile's valid bit at its turn in dispatch order, and is counted.
     - ``test=respill``
   * - C3
     - A read error or a corrupt block leaves the unpacker short of rows, so it takes the next tile's words or hangs.
     - high
     - Each decode is bounded by the block's word count and 32 rows. On a mismatch or read error the rest of the block is discarded and the tile returns with the error flag.
     - ``test=errors``
   * - C4
     - Repeated spills move the bump pointer past the context's region into the other context.
     - high
     - A LIMIT register per context. A block that would pass it is not written, its valid bit is cleared and the drop is counted.
     - ``test=errors``
   * - C5
     - A next-layer request accepted before the ready outputs fall is looked up in the old context.
     - medium
     - The boundary is the port cycle of the layer-end tile's last beat. Later requests wait until the swap.
     - ``test=layers``, a request in every cycle around the flag
   * - C6
     - Port outputs forced low by the raw asynchronous reset fall at any point of the cycle, inside the NPU's setup window.
     - medium
     - Reset assertion is synchronised as well as release, and port outputs are held low from a ``core_clk`` flop that asserts no later than the logic's reset.
     - ``test=resets``, ``test=resetports``; the reset watch (``make sim-reset-edges``)

Later architecture changes
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Case that forced it
     - Covered by
   * - Slice input buffer of 48 rows in place of 40
     - The top sends a tile only with room for all eight beats, and the credit round trip is about eight cycles. With 40 rows the next tile is complete only about 35 cycles after the coder starts the previous one, short of the 32-cycle rate.
     - ``test=workload`` figure ``spill_tile_cycles``
   * - Port outputs held low from a synchronised reset, on the AXI4 port too
     - Case C6. The NoC port is reset with ``core_rst_n`` and ignores its inputs in reset, so the two cycles before the outputs fall carry no transfer.
     - ``test=resets``, ``test=resetports``; the reset watch (``make sim-reset-edges``)
   * - Reload FIFO of nine beats in place of six
     - The slice answers a pull five cycles after the top sends it, so a pull and its beat are nine cycles apart at the top. With six beats of space the top could keep only six pulls in flight, and the reload stream would run at two thirds of its rate.
     - ``test=workload`` figure ``reload_tile_cycles``
   * - South band of 153.4 um in place of 90 um, die of 1026 x 513 um
     - Finding R9 sized the band for the buses' length along it, but not for the turn into the slices. The top's first global route overflowed at the band's central cut, which 3,072 stream nets cross.
     - the top's global route in runs, record of the top
   * - Sixteen copies of the spill port's slot select, each steering 64 data bits
     - In the placed top of run T2 one ``read_slot`` flop selected all 1,024 bits of the capture slots, whose pins span 930 um, and the broadcast registers missed by up to 549 ps (Long paths of the top at placement, section Spill broadcast). The copies toggle with ``read_slot``, so no cycle or credit changes.
     - ``test=workload`` figure ``spill_tile_cycles``, ``test=framing``; placed timing of the top
   * - Reload gather register before the FIFO, and ten stored beats in place of nine
     - In run T2 a slice's beat crossed up to 685 um of the south band and the slice select decode in one cycle into the FIFO entries, which missed by up to 557 ps (same record, section Reload gather). The register adds a cycle to the pull round trip, so the FIFO grows to eight entries and the pull credits to ten to keep a beat a cycle.
     - ``test=workload`` figure ``reload_tile_cycles``, ``test=backpressure``
   * - North half of the reload side reset from the north band's copy, AXI4 read channels held low by the AXI4 port's reset flop
     - In run T2 the single reload reset flop in the south band served the size table, request path, read router and register file in the north, and its tree crossed the slice row (up to 355 ps missed). ``axi_arvalid`` and ``axi_rready`` were held by the NPU port's flop on the south edge and missed by 156 ps (same record, section Resets and port blocks). Both copies leave reset on the same edge, so no cycle changes.
     - ``test=resets``; the random-start simulation of the resets; the reset watch (``make sim-reset-edges``)
   * - Reload gather register's clock gates and slice select driven from the pulls, delayed by five edges, in place of the slices' ``rl_valid``
     - On the routed top of run T12 the four slices' ``rl_valid`` reached the gather register's gate enables across the die in one cycle and missed by 99.6 ps at sign-off, and the queue of pulled slices that chose the select missed by 71.2 ps in the flow's routed timing. A slice answers every pull exactly five edges after the top's ``rl_pull`` flop, so the delayed pulls give both a cycle ahead from local flops. The FIFO's write still follows ``rl_valid``.
     - ``test=workload`` figure ``reload_tile_cycles``, ``test=backpressure``, ``test=latency``
   * - A register stage for each slice's coded words beside its pins, ahead of the write engine's gather ports
     - On run T12 a slice's word crossed up to 590 um to a gather port near the middle of the die in one cycle and missed by 60.2 ps in the flow's routed timing. The stage takes its pins in every cycle, since a gate enable from the slice's valid would arrive as late. It adds a cycle between slice and word buffer, and the ten-entry word buffer still keeps a word a cycle.
     - ``test=workload`` figure ``spill_tile_cycles``, ``test=backpressure``
   * - Register requests taken only while ``reg_rst_n``, synchronised in ``core_clk``, is high
     - At power-up the front end's flops start in an unknown state and can hold the request high until its reset takes hold on the third ``reg_clk`` edge. With ``core_rst_n`` released at its minimum length the register file could leave reset first and perform that request, with the address and data of the start state. The power-up run from random starts failed 11 times in 2,000, each time with ``core_rst_n`` released within 0.1 ns of its minimum.
     - ``test=powerup``; the random-start simulation of power-up
   * - Clock gates of the top's registers wider than 256 bits split into groups of at most 128 data bits
     - Under the clock trunk tried on the placement of run T2, each reload FIFO entry gate clocked 1,033 flops spread over about 930 um of the south band and took 280 to 315 ps. The tree of run T3 reached 318.7 ps of skew against 120 ps (Top trial: synthesis and placement, sections Second floorplan and Flow run). A group's flops lie under about an eighth of the south edge.
     - insertion-delay and skew script on the flat design
   * - One spill broadcast register a bit for all four slices in place of a west and an east copy
     - With a copy for each pair of slices the path from a capture slot to the far pair is up to 588 um even with each copy beside its pair, and in run T2 the copies stood beside their capture slots, so the spill inputs of slices 0 and 3 missed by about 80 ps (same record, sections Spill broadcast and Two causes in the placement). One register at the centre of its four slice pins is within 353 um of every slice and of its slot, and 1,024 flops fewer. The register must be placed there by the flow.
     - ``test=workload`` figure ``spill_tile_cycles``; placed timing of the top
   * - Departure register of the request port moved into the size table beside its SRAMs, as the table's lookup register
     - In the placed top after the placement change that keeps a gate on the side of the slice row where its fan-in lies, the 64 ``read_row`` endpoints of the size table missed by up to 119 ps at the slow corner. Their path started at the departure register in the south band, crossed the slice row in about 320 ps of wire and repeaters, and then went through about 380 ps of address and valid-row select logic in the north band. The move had waited for that placement change, because the head logic of the request port was pulled north with the register (Long paths of the top at placement, section Size table). The request now crosses the slice row in the cycle that decides its departure, and the register is the same one, so request to ``axi_arvalid`` stays six cycles. The old-layer idle flag counts a request in the lookup register as pending.
     - ``test=latency`` figure ``reload_ar_cycles``; ``test=lateread`` for the idle flag; placed timing of the top

Review of the clock trunk, power grid and reset changes
-------------------------------------------------------

The placed clock trunk, the grid sized from current density and the AXI4 reset synchronisers by channel were reviewed from the requirements and the changed plan alone, by a reviewer with no part in them. Each finding is answered by a run, a test or an open item. Figures are from run T16 unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Finding
     - Severity
     - Answer
     - Covered by
   * - K1
     - The south leaves are some 165 um further from the pin than the north leaves, so the south taps could set the latest arrival.
     - major
     - They do: by extraction the north leaves are reached at 323 to 334 ps and the south leaves at 394 to 399 ps, and the taps are balanced to the latest south tap.
     - record of run T16; insertion-delay and skew script
   * - K2
     - Skew has no budget, and the taps are balanced on their means only.
     - major
     - The plan's table now carries skew. Flat skew is 80.9 ps at SS, 60.7 ps at TT and 56.6 ps at FF against 120 ps.
     - insertion-delay and skew script at every corner
   * - K3
     - The slices' mean internal path of 220 ps lies below the flat range of their tree in run R5 (224 to 266 ps).
     - major
     - Open. 220 ps is the middle of the slice view's clock-tree paths (190 and 244 ps at its characterisation slew). The lead should come from the flat arrivals of the slices' registers.
     - open; flat timing script
   * - K4
     - Buffer chains at the taps and gated trees scale differently from SS to FF, so the balance may not hold at every corner.
     - major
     - The sign-off's port-register skew is measured at every corner, and the flat skew falls from SS to FF.
     - sign-off item ``clocks``; insertion-delay and skew script
   * - K5
     - The slices and the south band's stream registers share the trunk only up to the central split, so on-chip variation costs the slice crossings.
     - major
     - The reload gather remains the worst setup path at sign-off (-47.0 ps).
     - sign-off item ``slack``; open
   * - K6, K7, K23
     - The ports leave and enter reset a few edges before the logic behind them, and every copy must leave reset on the same edge.
     - major
     - No fault. Every ready output is reset and gated by its port block, every handshake counted uses the gated pin, and all copies and the slices change on the same edge.
     - ``test=resetports``; ``make sim-reset-edges``
   * - K8
     - The asynchronous reset reaches four synchronisers up to 1 mm apart.
     - minor
     - Bounded to 709 ps from the pins by the constraints, and the crossings check names every synchroniser.
     - sign-off items ``slack`` and ``crossings``
   * - K9
     - One flop holds the NPU port's valid and ready outputs along the whole south edge.
     - minor
     - No NPU valid or ready output misses at sign-off. The output misses are on the reload data (-2.5 ps).
     - sign-off item ``slack``
   * - K10
     - In the revision the AXI4 registers stay in the north-east corner while the budget tightens.
     - major
     - The revision script and its record on T15 measure it.
     - record of the revision
   * - K11
     - The grid's trial predates the new tree, whose trunk buffers sit in the sparse strip above the slices.
     - major
     - The own IR-drop check is run on T16's layout.
     - ``make check-ir-acc_top``
   * - K12
     - The analysis feeds every M7 strap along its length, so drop between the chip's own feed points is counted nowhere.
     - major
     - The integration notes state the feed: every M7 strap held at the supply along its length by the chip's grid, with the drop above M7 in the chip's budget.
     - integration notes, section Power
   * - K13
     - No electromigration figure is given for the grid or the trunk.
     - major
     - Open. The ASAP7 technology LEF gives no current limits, so no figure can be judged; the integration notes say so.
     - open; integration notes, section Power
   * - K14, K15, K16
     - Via stack resistance, the M5 and M6 track share and the M6 pattern's edge near the slice row.
     - minor
     - The global route of T16 overflows 751 tracks against 829 on T15, all with free tracks. The north band begins at the slice row's north edge.
     - record of run T16; ``make check-ir-acc_top``
   * - K17
     - The wide trunk adds M6 wiring along the slices' north edge, where T15 was congested.
     - minor
     - Trial T16a, with the trunk's rule also on the tap trees, overflowed 2,782 tracks; T16, with the rule on the trunk alone, 751.
     - record of run T16
   * - K18
     - The insertion-delay table did not add up.
     - minor
     - Rewritten with the margin and the measured figures.
     - plan, section Clock tree
   * - K19, K22
     - The slices' stream registers may sit at the late end of their tree, and no input slew is agreed at a slice's clock pin.
     - minor
     - Flat timing across the hierarchy reads both: setup -35.8 ps, hold +18.7 ps at SS.
     - flat timing script
   * - K20, K21
     - Hold repair and the clock gates' enables have no budget.
     - minor
     - Hold at FF misses by 8.8 ps on 12 scan inputs. The AXI4 write data's clock gate is gone.
     - sign-off item ``slack``
   * - K24
     - It is not stated whether a slice's 81.65 mW includes its SRAMs.
     - minor
     - It is the slice's own sign-off power, which counts each of its six SRAMs at the 4 mW that the limits give them.
     - slice's sign-off item ``power``
   * - K25
     - ``reg_clk`` is not described.
     - minor
     - Its tree is built below its own pin, 196.1 to 197.7 ps at SS.
     - insertion-delay and skew script
