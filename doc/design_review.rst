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
