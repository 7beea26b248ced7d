Interface specification
=======================

The codec takes 1 KiB INT8 tiles from the NPU on the spill stream, codes each one and writes it to DRAM over AXI4. A reload request names a tile and a staging slot. The codec looks the tile up in the size table, reads its block back, decodes it into the slot and returns it on the reload stream. Software sets the two DRAM regions and reads the counters over the register port.

A tile is 32 rows of 32 bytes. Row ``r`` is one 256-bit word, with byte ``l`` (lane ``l``) in bits ``8l+7`` to ``8l``. One stream beat carries four rows, so a tile is eight beats, and beat ``b`` holds row ``4b+k`` in bits ``256k+255`` to ``256k``.

Everything on this page is seen at the ports of ``acc_top`` unless a section says it concerns the slice boundary.

Ports
-----

Every port but the clocks, resets and scan is synchronous to ``core_clk``, except the register port, which is synchronous to ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - codec clock, 709 ps
   * - ``core_rst_n``
     - in
     - 1
     - codec reset, active low, asynchronous
   * - ``reg_clk``
     - in
     - 1
     - register-port clock, 5 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - both low in functional mode, both high in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - scan chains; chains 8s to 8s+7 run through slice s, 32 to 35 through the top
   * - ``npu_spill_valid``, ``npu_spill_ready``
     - in, out
     - 1
     - spill stream handshake
   * - ``npu_spill_data``
     - in
     - 1024
     - four rows of the tile
   * - ``npu_spill_tile``
     - in
     - 11
     - tile index
   * - ``npu_spill_beat``
     - in
     - 3
     - beat number within the tile
   * - ``npu_spill_layer_end``
     - in
     - 1
     - on beat 7, marks the last tile of a layer
   * - ``npu_reload_valid``, ``npu_reload_ready``
     - out, in
     - 1
     - reload stream handshake
   * - ``npu_reload_data``
     - out
     - 1024
     - four rows of the tile
   * - ``npu_reload_slot``
     - out
     - 5
     - staging slot the tile was requested into
   * - ``npu_reload_beat``
     - out
     - 3
     - beat number within the tile
   * - ``npu_reload_error``
     - out
     - 1
     - the tile could not be reloaded; data is not defined
   * - ``npu_req_valid``, ``npu_req_ready``
     - in, out
     - 1
     - reload request handshake
   * - ``npu_req_slot``
     - in
     - 5
     - slot; bits 4 to 3 select the slice, bits 2 to 0 the slot in it
   * - ``npu_req_tile``
     - in
     - 11
     - tile index
   * - ``axi_aw*``
     - out
     - 
     - ``awid`` (2), ``awaddr`` (40), ``awlen`` (8), ``awvalid``; ``awready`` in
   * - ``axi_w*``
     - out
     - 
     - ``wdata`` (256), ``wlast``, ``wvalid``; ``wready`` in
   * - ``axi_b*``
     - in
     - 
     - ``bid`` (2), ``bresp`` (2), ``bvalid``; ``bready`` out
   * - ``axi_ar*``
     - out
     - 
     - ``arid`` (2), ``araddr`` (40), ``arlen`` (8), ``arvalid``; ``arready`` in
   * - ``axi_r*``
     - in
     - 
     - ``rid`` (2), ``rdata`` (256), ``rresp`` (2), ``rlast``, ``rvalid``; ``rready`` out
   * - ``csr_req``, ``csr_ack``
     - in, out
     - 1
     - four-phase register handshake
   * - ``csr_we``
     - in
     - 1
     - write when high
   * - ``csr_addr``
     - in
     - 12
     - byte address; bits 1 to 0 are ignored
   * - ``csr_wdata``, ``csr_rdata``
     - in, out
     - 32
     - register data

The AXI4 fields that never change are not ports and must be tied at the NoC bridge: AxSIZE is 3'b101 (32 bytes), AxBURST is INCR, WSTRB is all ones, and AxLOCK, AxCACHE, AxPROT and AxQOS are zero.

All valid/ready handshakes follow the AXI4 rules. A transfer takes place at a rising edge where both are high. Once valid is high, it stays high and the payload stays unchanged until the transfer.

Coded format
------------

The format does not depend on the lane count, so a block coded by one slice can be decoded by any slice.

Delta and zigzag
~~~~~~~~~~~~~~~~

For each row ``r`` and lane ``l`` the coder forms the delta ``d = x[r][l] - x[r-1][l]`` modulo 256, with row -1 taken as zero. The delta is read as a signed byte and mapped to an unsigned value by zigzag, ``z = {d[6:0], 1'b0} ^ {8{d[7]}}``, so 0, -1, 1, -2 become 0, 1, 2, 3 and -128 becomes 255. The inverse is ``d = {1'b0, z[7:1]} ^ {8{z[0]}}``.

Groups and widths
~~~~~~~~~~~~~~~~~

Lanes form four groups of eight, group ``g`` holding lanes ``8g`` to ``8g+7``. A group's width is the bit length of its largest ``z`` (0 when all are zero, 8 when one is 128 or more). The width is sent as a 3-bit code equal to the width for widths 0 to 6. Widths 7 and 8 are both sent as code 7, which always means 8 planes. The number of planes ``e`` of a group is therefore its code, or 8 for code 7.

Records
~~~~~~~

Each row becomes part of one record, and every record starts on a byte boundary. A record begins with a 16-bit header sent as two bytes, low byte first.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Literal record
     - Run record
   * - 0
     - 0
     - 1
   * - 3 to 1
     - code of group 0
     - count minus one, bits 2 to 0
   * - 5 to 4
     - code of group 1, bits 1 to 0
     - count minus one, bits 4 to 3
   * - 6
     - code of group 1, bit 2
     - 0
   * - 9 to 7
     - code of group 2
     - 0
   * - 12 to 10
     - code of group 3
     - 0
   * - 15 to 13
     - 0
     - 0

So a run record holds ``count - 1`` in bits 5 to 1, and a literal record holds the code of group ``g`` in bits ``3g+3`` to ``3g+1``.

A literal record codes one row. After its header come the bit planes of group 0, then group 1, group 2 and group 3. Each group sends its planes from plane 0 (the least significant bit of ``z``) up to plane ``e-1``, one byte a plane, and bit ``i`` of a plane byte is that plane's bit of lane ``8g+i``. A literal record is ``2 + e0 + e1 + e2 + e3`` bytes long, at most 34.

A run record codes ``count`` consecutive rows (1 to 32) whose deltas are all zero, that is, rows equal to the row before them (row 0 is such a row when it is all zero). The coder always codes a row with all-zero deltas as part of a run, and makes each run as long as the tile allows, so it never writes a literal record with four zero codes. The decoder accepts one and decodes it as a row of zero deltas.

Blocks
~~~~~~

The records of a tile, in row order, form a byte string of ``L`` bytes. Byte ``k`` goes into word ``k / 32`` of the block at bits ``8(k mod 32)+7`` to ``8(k mod 32)``. The block has ``W = ceil(L / 32)`` words and the rest of the last word is zero. If ``W`` is 32 or more, the tile does not shrink and is stored raw, as 32 words holding rows 0 to 31 in order. A coded block is therefore 1 to 31 words long and a raw block exactly 32.

The decoder reads records until it has 32 rows. Bytes left in the block after the 32nd row are ignored.

Malformed blocks
~~~~~~~~~~~~~~~~

A decode never reads more words than the block's length in the size table, and never makes more than 32 rows. The tile is returned with ``npu_reload_error`` set on all eight beats when any of these hold:

* a read beat of the block came back with RRESP other than OKAY,
* the records need more bytes than the block has,
* a run record would take the row count past 32,
* the block is raw and its length is not 32 words.

A read error counts even on a word that the decoder no longer needed. Reserved header bits are ignored. A header of two zero bytes is a literal record with four zero codes, so zero padding decodes as rows of zero delta, and a block whose records end short of 32 rows is flagged only when it runs out of bytes.

The remaining words of that block are discarded, and the following tiles are not affected. The data of an error tile is not defined.

Size table
----------

Each of the two contexts has 2048 entries, one per tile index, in its own SRAM. An entry is a 32-bit word with seven check bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 25 to 0
     - offset of the block from the context base, in 32-byte units
   * - 30 to 26
     - words minus one (31 for a raw block)
   * - 31
     - raw flag
   * - 37 to 32
     - check bits c0 to c5
   * - 38
     - overall parity c6

SEC-DED code
~~~~~~~~~~~~

The code is the extended Hamming (39,32) code. Number the positions of a 38-bit Hamming word from 1 to 38. Check bit ``ci`` sits at position ``2^i`` (1, 2, 4, 8, 16, 32), and data bits 0 to 31 fill the other positions in increasing order (bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9, up to bit 31 at position 38). Check bit ``ci`` is the XOR of the data bits whose position has bit ``i`` set. The overall parity ``c6`` is the XOR of all 32 data bits and ``c0`` to ``c5``, so the 39 stored bits have even parity.

On a read the decoder recomputes ``c0`` to ``c5`` from the stored data. The syndrome ``s`` is the 6-bit number whose bit ``i`` is the recomputed ``ci`` XOR the stored one, and ``p`` is the XOR of all 39 stored bits.

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``p``
     - Outcome
   * - 0
     - 0
     - clean
   * - 0
     - 1
     - corrected (``c6`` was wrong)
   * - a power of two
     - 1
     - corrected (a check bit was wrong)
   * - a data position, 3 to 38
     - 1
     - corrected (that data bit is inverted)
   * - 39 to 63
     - 1
     - uncorrectable
   * - not 0
     - 0
     - uncorrectable

Corrected entries are not written back.

Valid vectors
~~~~~~~~~~~~~

Each context has a vector of 2048 valid bits in flops. Both vectors are cleared by reset, and a context's vector is cleared when that context becomes the spill context. A table write by the codec or by the register port sets the entry's bit, and the codec clears it in the cases listed under Spill.

Spill
-----

Framing
~~~~~~~

A tile arrives as eight beats, numbered 0 to 7 in order, all carrying the same tile index. Gaps between beats are allowed. ``npu_spill_layer_end`` is read from beat 7 only.

The codec checks the framing of every beat.

* While no tile is open, a beat other than beat 0 is dropped and counted in PARTIAL_BEATS.
* While a tile is open and beat ``k`` is expected, a beat ``k`` with the open tile's index continues the tile.
* Any other beat aborts the open tile. The tile is counted in ABORTED_TILES, and the slice it went to is given filler beats to complete it. Its block is not written to DRAM and takes no space, and its valid bit is cleared at its turn in dispatch order, so no earlier copy of that tile index survives. The beat that caused the abort is then judged as if no tile were open.
* A beat 7 with ``npu_spill_layer_end`` that is dropped or that aborts a tile does not end the layer.

Dispatch
~~~~~~~~

Each tile goes whole to one slice. The codec offers tiles to the slices in round-robin order and skips a slice that has no room for a whole tile. Dispatch order is the order in which tiles start, and every later step for a tile (AXI write address, allocation, table update) happens in dispatch order.

Allocation
~~~~~~~~~~

Each context has a bump pointer in 32-byte units, set to zero by reset and whenever the context becomes the spill context. For a block of ``W`` words in dispatch order:

1. If the block would cross a 4 KiB boundary, that is, if ``(pointer mod 128) + W > 128``, the pointer moves up to the next multiple of 128.
2. If ``pointer + W`` exceeds the context's LIMIT register, the block is not written to DRAM, the pointer keeps the value it had before step 1, the tile's valid bit is cleared at its turn and LIMIT_DROPS counts it.
3. Otherwise the block is written at byte address ``BASE + 32 x pointer`` with AWID equal to the slice number and AWLEN equal to ``W - 1``, and the pointer advances by ``W``.

Offsets are therefore a function of the tile sequence alone. BASE and LIMIT must be written while the codec is idle, that is, with no tile open at the spill port, every spilled tile's write response received or its drop counted, every requested tile returned and STATUS bit 1 low.

Table update
~~~~~~~~~~~~

Write responses may return in any order across IDs. Table updates retire in dispatch order. When a tile's response is OKAY, its entry is written to the spill context with fresh check bits (XORed with the INJECT registers) and its valid bit is set. When the response is anything else (EXOKAY included), its valid bit is cleared and WRITE_ERRORS counts it. The last spill of a tile index in dispatch order therefore decides the entry, whether it succeeded or not.

Reload
------

Requests
~~~~~~~~

A request names a slot (five bits, slice and slot within the slice) and a tile index. A slot is busy from the acceptance of a request into it until the last beat of its tile has been transferred on the reload stream. A request for a busy slot may be accepted at the port, and then waits there until the slot is free, with the requests behind it. A request accepted in the cycle in which its slot's last beat is transferred also waits for that beat.

Each accepted request reads the tile's entry from the reload context.

* If the entry is valid and clean or corrected and its block stays within one 4 KiB page, the codec issues one read burst with ARID equal to the slice number, ARADDR equal to ``BASE + 32 x offset`` and ARLEN equal to words minus one. Corrected lookups count in ECC_CORRECTED.
* If the entry is not valid, or uncorrectable (counted in ECC_UNCORRECTABLE), no read is issued, and the tile returns as eight beats with ``npu_reload_error`` set. An invalid entry is not checked and counts in no ECC counter.
* If the entry's block would cross a 4 KiB page, that is, if ``(offset mod 128) + words > 128``, no read is issued either, and the tile returns as eight beats with ``npu_reload_error`` set. The test is made on the corrected entry, and a corrected lookup still counts in ECC_CORRECTED. A register write or a miscorrected multi-bit upset can make such an entry.
* An entry with the raw flag and a length other than 32 words (only a register write can make one) is read as it stands, and the decoder returns the tile with the error flag.

Without contention ``axi_arvalid`` rises at most seven cycles after the cycle in which the request is accepted. A slice's read addresses are offered at least 32 cycles apart: each is first driven on the AR channel, with ``axi_arvalid`` high, at least 32 cycles after the slice's address before it was first driven, and a request that waits for that spacing is under contention. The spacing holds between offers, not between transfers: an address that the NoC holds with ``axi_arready`` low stays offered until it transfers, and the slice's next address may then transfer fewer than 32 cycles after it. Each slice may have up to six reads outstanding. Read addresses are issued round-robin over the slices' request queues.

Returned tiles
~~~~~~~~~~~~~~

The eight beats of a tile leave in order 0 to 7 and are never interleaved with another tile's beats. Tiles of one slice leave in the order their requests were accepted. The order between tiles of different slices is free. Each beat carries its slot and beat number. RELOAD_TILES counts tiles returned and RELOAD_ERRORS those returned with the error flag.

A full reload input in one slice stops ``axi_rready`` for all four. The full reload rate holds for read latencies up to 128 cycles when consecutive requests go to different slices.

Layer change
------------

The contexts have two roles. The spill context receives the table updates of the current layer, and the reload context serves the requests. After reset context 0 is the spill context.

The boundary between layers is defined at the ports. A spill beat or a request accepted in or before the cycle that accepts beat 7 of the tile with ``npu_spill_layer_end`` belongs to the old layer, and one accepted later belongs to the new layer.

After that beat the codec stops taking spill beats and starts no new-layer lookup (a few beats or one request may still be accepted into the port buffers, and they wait). When every table update of the old spill context has been written to its SRAM and valid vector, every old-layer request has been looked up, and every old-layer read has received its last beat, the two contexts swap roles. The new spill context's valid vector is cleared and its bump pointer restarts, and LAYERS counts the swap. Spill beats and requests then flow again. Old-layer tiles still being decoded or returned are not affected by the swap.

Register port
-------------

A register access is a four-phase handshake on ``reg_clk``. The master sets ``csr_addr``, ``csr_we`` and ``csr_wdata`` and raises ``csr_req``. The codec performs the access and raises ``csr_ack``, with ``csr_rdata`` valid for a read while ``csr_ack`` is high. The master then lowers ``csr_req`` and the codec lowers ``csr_ack``, after which a new access may start. The inputs must not change while ``csr_req`` is high.

Registers live in the ``core_clk`` domain. An access therefore completes only while the codec is out of reset, and then ``csr_ack`` rises at most 20 cycles of ``reg_clk`` after ``csr_req`` rises, or after the third rising edge of ``reg_clk`` after ``reg_rst_n`` rises if that is later.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x0ACC0001
   * - 0x004
     - STATUS
     - RO
     - bit 0 spill context number, bit 1 high from the acceptance of the layer-end tile's last beat until the swap
   * - 0x010
     - BASE0_LO
     - RW
     - context 0 base, address bits 31 to 12 in bits 31 to 12 (bits 11 to 0 read zero)
   * - 0x014
     - BASE0_HI
     - RW
     - context 0 base, address bits 39 to 32 in bits 7 to 0
   * - 0x018
     - LIMIT0
     - RW
     - context 0 size in 32-byte units, bits 25 to 0
   * - 0x020
     - BASE1_LO
     - RW
     - as BASE0_LO for context 1
   * - 0x024
     - BASE1_HI
     - RW
     - as BASE0_HI for context 1
   * - 0x028
     - LIMIT1
     - RW
     - as LIMIT0 for context 1
   * - 0x040
     - SPILL_TILES
     - RC
     - tiles dispatched
   * - 0x044
     - PARTIAL_BEATS
     - RC
     - beats dropped outside a tile
   * - 0x048
     - ABORTED_TILES
     - RC
     - tiles cut short by a framing error
   * - 0x04C
     - WRITE_ERRORS
     - RC
     - write responses other than OKAY
   * - 0x050
     - LIMIT_DROPS
     - RC
     - blocks not written because of LIMIT
   * - 0x054
     - RELOAD_TILES
     - RC
     - tiles returned on the reload stream
   * - 0x058
     - RELOAD_ERRORS
     - RC
     - tiles returned with the error flag
   * - 0x05C
     - ECC_CORRECTED
     - RC
     - lookups with a corrected entry
   * - 0x060
     - ECC_UNCORRECTABLE
     - RC
     - lookups with an uncorrectable entry
   * - 0x064
     - LAYERS
     - RC
     - context swaps
   * - 0x080
     - TABLE_ADDR
     - RW
     - bits 10 to 0 tile index, bit 16 context number
   * - 0x084
     - TABLE_DATA
     - RW
     - entry data for a write, and the corrected data of the last read
   * - 0x088
     - TABLE_INFO
     - RO
     - of the last read: bits 6 to 0 stored check bits, bit 8 valid, bit 9 corrected, bit 10 uncorrectable. Bits 9 and 10 give the SEC-DED outcome of the stored word whether or not the entry is valid
   * - 0x08C
     - TABLE_CMD
     - WO
     - 1 reads the entry, 2 writes TABLE_DATA with fresh check bits and sets its valid bit, 3 clears its valid bit, other values do nothing
   * - 0x090
     - INJECT_LO
     - RW
     - XOR mask on data bits 31 to 0 of every table write
   * - 0x094
     - INJECT_HI
     - RW
     - XOR mask on check bits 6 to 0, in bits 6 to 0

A TABLE_CMD read counts in no ECC counter, and after an uncorrectable read TABLE_DATA holds the stored data as it is.

RW registers reset to zero, so LIMIT0 and LIMIT1 drop every block until software sets them. RC counters are 32 bits, read as they are, stop at all ones, and clear on any write. SPILL_TILES counts a tile when it is dispatched, LIMIT_DROPS a tile at its allocation, WRITE_ERRORS a tile at its table update, the ECC counters a lookup, LAYERS a swap, and the other counters the transfer at the ports. A counter holds an event from the sixth rising edge of ``core_clk`` after it, where a lookup is counted from the acceptance of its request, or from the end of the request's wait if it waited. A clear in the same cycle as an event wins, and that event is not counted. Other addresses read zero and ignore writes. Bits outside the listed fields read zero and ignore writes, and TABLE_CMD reads zero. A TABLE_CMD access is acknowledged after the SRAM access is done. The INJECT mask applies while it is not zero, to table writes by the codec and by TABLE_CMD alike.

A register access and a codec table update can meet on one entry. The SRAM serves codec updates first, so a TABLE_CMD write in the same cycle as an update of the same entry is written after it and stands. A TABLE_CMD read in that cycle returns the updated entry.

Resets
------

Each reset is synchronised in its own clock domain by two flops, assertion and release alike, and the clock must run while the reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 16 cycles of ``core_clk``
     - all control state of the top and the four slices, the valid vectors, the bump pointers, the counters and registers, and the context roles
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk``
     - the register-port front end

The SRAM contents are kept, and the valid vectors make them unreachable.

From the second rising edge of ``core_clk`` after ``core_rst_n`` falls until the codec has left reset, ``npu_spill_ready``, ``npu_req_ready``, ``npu_reload_valid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid`` and ``axi_rready`` are low. They fall at a clock edge, never between edges, so the NPU can sample them flop to flop. Once the codec has been reset, ``axi_wlast`` and ``npu_reload_error`` are low until their next beat. A transfer accepted before that edge is taken by logic that is still running, and is then lost with the rest of the codec's state. The codec leaves reset, and ``npu_spill_ready`` and ``npu_req_ready`` rise, no later than the eighth rising edge of ``core_clk`` after ``core_rst_n`` rises. A transfer offered in the first cycle after the rise waits for ready.

The NoC's AXI4 port must be reset with ``core_rst_n``, because an AXI4 burst cannot be abandoned. Likewise ``csr_ack`` is low from the second rising edge of ``reg_clk`` after ``reg_rst_n`` falls until the front end has left reset. At power-up the front end's flops start in an unknown state, and ``csr_ack`` and ``csr_rdata`` are not defined before that edge. A master must not take an acknowledge there. A request raised earlier and held high through the reset is performed once the front end has left reset.

Both resets must be low from power-up. The register file takes no new request while ``reg_rst_n`` is low, as seen through two ``core_clk`` flops, so the front end's start state performs no register access at power-up, whichever reset rises first.

A reset of one domain alone has these outcomes.

* ``core_rst_n`` alone: a register access in progress is held and completes after the codec leaves reset, against the reset register values. An access whose acknowledge was already crossing when the reset began may complete during the reset. Because the request may have been performed once before the reset, an access may take effect twice, which no register's behaviour depends on.
* ``reg_rst_n`` alone: the codec keeps running. An access in progress is abandoned by the front end, and a request that is still high after the reset is taken as a new access. The front end starts a new access only once the codec has finished the old one.

Slice boundary
--------------

This section concerns the partition ``acc_slice`` and its instances ``u_slice0`` to ``u_slice3``. The top's reset reaches the slices synchronously, and the top and all four slices leave reset on the same clock edge. Every slice port has a flop at the slice edge.

Every exchange across the boundary is a pulse or a word with a valid bit, paced by credits, so any number of register stages may stand between top and slice.

.. list-table::
   :header-rows: 1

   * - Exchange
     - Credits after reset
     - Rule
   * - spill beats (``sp_valid``, ``sp_data``)
     - 12 beats, returned by ``sp_credit``
     - the top starts a tile on a slice only with 8 credits in hand
   * - block descriptors (``cw_desc_valid``, ``cw_desc_len``, ``cw_desc_raw``)
     - 4, returned by ``cw_desc_credit``
     - one descriptor per tile, in the slice's coding order. ``cw_desc_len`` carries the block's words minus one, and the top may return a credit as soon as it has taken the descriptor
   * - block words (``cw_pull``, ``cw_data_valid``, ``cw_data``)
     - none
     - the top pulls a word at a time, and the slice returns the words of its blocks in order
   * - reload descriptors (``cr_desc_*``)
     - 8, returned by ``cr_desc_credit``
     - one per request to the slice, in acceptance order; ``cr_desc_len`` carries the block's words minus one, and ``cr_desc_error`` means no words follow
   * - read words (``cr_data_valid``, ``cr_data``, ``cr_data_error``)
     - 16 words, returned by ``cr_data_credit``
     - the words of each read in order
   * - reload beats (``rl_tile_ready``, ``rl_pull``, ``rl_valid``, ``rl_data``, ``rl_slot``, ``rl_beat``, ``rl_error``)
     - 10 pulls, one returned as each beat leaves the reload pins
     - ``rl_tile_ready`` pulses once per decoded tile; the top pulls the eight beats of one tile before it pulls from another slice

The top takes reload beats in the order of its pulls, so every slice must answer a pull after the same number of cycles. Ten pulls keep a beat a cycle for a round trip of up to ten cycles, of which the slice takes four from its ``rl_pull`` flop to its ``rl_valid`` flop.

At 32 lanes a slice takes one tile every 32 cycles and returns one every 32 cycles, both at once. At 16 lanes each rate halves.
