import os
from collections import deque

ROWS = 32
LANES = 32
GROUPS = 4
BLOCK_WORDS = 32
TABLE_ENTRIES = 2048
SLICES = 4

ROW_MASK = (1 << 256) - 1
WORD_MASK = 0xFFFFFFFF
ADDRESS_MASK = (1 << 40) - 1
OFFSET_MASK = (1 << 26) - 1

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"
INVALID = "invalid"

OKAY = 0
SLVERR = 2
DECERR = 3


class ModelError(Exception):
    pass


def fault(name):
    # Deliberately broken variants, used to show that the tests can fail.
    return os.environ.get("ACC_MODEL_FAULT", "") == name


# ROWS AND BEATS

def row_lanes(row):
    return list((row & ROW_MASK).to_bytes(LANES, "little"))


def lanes_row(lanes):
    return int.from_bytes(bytes(lanes), "little")


def tile_beats(rows):
    """Eight 1024-bit stream beats of a tile, beat b holding rows 4b to 4b+3."""
    return [sum(rows[4 * beat + k] << (256 * k) for k in range(4)) for beat in range(8)]


def beat_rows(data):
    return [(data >> (256 * k)) & ROW_MASK for k in range(4)]


# DELTA AND ZIGZAG

def zigzag(delta):
    value = (delta << 1) & 0xFF
    if delta & 0x80:
        value ^= 0xFF
    return value


def unzigzag(value):
    delta = value >> 1
    if value & 1 and not fault("zigzag"):
        delta ^= 0xFF
    return delta


def planes_of_code(code):
    return 8 if code == 7 else code


def width_code(values):
    return min(max(values).bit_length(), 7)


# ENCODER

def literal_record(zigzags):
    codes = [width_code(zigzags[8 * group:8 * group + 8]) for group in range(GROUPS)]
    header = 0
    for group, code in enumerate(codes):
        header |= code << (3 * group + 1)
    record = [header & 0xFF, header >> 8]
    for group, code in enumerate(codes):
        lanes = zigzags[8 * group:8 * group + 8]
        for plane in range(planes_of_code(code)):
            record.append(sum(((lanes[i] >> plane) & 1) << i for i in range(8)))
    return record


def run_record(count):
    return [1 | ((count - 1) << 1), 0]


def tile_zigzags(rows):
    previous = [0] * LANES
    result = []
    for row in rows:
        lanes = row_lanes(row)
        result.append([zigzag((x - p) & 0xFF) for x, p in zip(lanes, previous)])
        previous = lanes
    return result


def tile_bytes(rows):
    """The record byte string of a tile, before the raw decision."""
    if len(rows) != ROWS:
        raise ValueError(f"a tile has {ROWS} rows, not {len(rows)}")
    stream = []
    run = 0
    for zigzags in tile_zigzags(rows):
        if any(zigzags):
            if run:
                stream += run_record(run)
                run = 0
            stream += literal_record(zigzags)
        else:
            run += 1
    if run:
        stream += run_record(run)
    return bytes(stream)


def pack_words(data):
    count = -(-len(data) // 32)
    return [int.from_bytes(data[32 * i:32 * i + 32], "little") for i in range(count)]


def encode_tile(rows):
    """Code a tile of 32 row words; returns (words minus one, raw, 32 word slots)."""
    words = pack_words(tile_bytes(rows))
    if len(words) >= BLOCK_WORDS:
        return BLOCK_WORDS - 1, True, [row & ROW_MASK for row in rows]
    return len(words) - 1, False, words + [0] * (BLOCK_WORDS - len(words))


# DECODER

def decode_block(words, length, raw, read_error=False):
    """Decode the first `length` words of a block; returns (rows, error), rows None on error."""
    if read_error or not 1 <= length <= BLOCK_WORDS or len(words) < length:
        return None, True
    words = [word & ROW_MASK for word in words[:length]]

    # Raw blocks
    if raw:
        if length != BLOCK_WORDS:
            return None, True
        return words, False

    # Records
    data = b"".join(word.to_bytes(32, "little") for word in words)
    rows = []
    previous = [0] * LANES
    position = 0
    while len(rows) < ROWS:
        if position + 2 > len(data):
            return None, True
        header = data[position] | (data[position + 1] << 8)
        position += 2

        if header & 1:
            count = ((header >> 1) & 31) + 1
            if len(rows) + count > ROWS:
                return None, True
            rows += [lanes_row(previous)] * count
            continue

        codes = [(header >> (3 * group + 1)) & 7 for group in range(GROUPS)]
        if position + sum(planes_of_code(code) for code in codes) > len(data):
            return None, True
        zigzags = [0] * LANES
        for group, code in enumerate(codes):
            for plane in range(planes_of_code(code)):
                byte = data[position]
                position += 1
                for i in range(8):
                    zigzags[8 * group + i] |= ((byte >> i) & 1) << plane
        previous = [(p + unzigzag(z)) & 0xFF for p, z in zip(previous, zigzags)]
        rows.append(lanes_row(previous))
    return rows, False


# SEC-DED

DATA_POSITIONS = [position for position in range(1, 39) if position & (position - 1)]
CHECK_MASKS = [sum(1 << bit for bit, position in enumerate(DATA_POSITIONS) if position >> i & 1) for i in range(6)]


def secded_check(data):
    """Seven check bits c0 to c6 of a 32-bit entry."""
    data &= WORD_MASK
    check = 0
    for i, mask in enumerate(CHECK_MASKS):
        check |= ((data & mask).bit_count() & 1) << i
    parity = (data.bit_count() + check.bit_count()) & 1
    return check | (parity << 6)


def secded_encode(data):
    return (data & WORD_MASK) | (secded_check(data) << 32)


def secded_decode(stored):
    """Decode a 39-bit stored word; returns (corrected data, outcome)."""
    data = stored & WORD_MASK
    check = (stored >> 32) & 0x7F
    syndrome = (secded_check(data) ^ check) & 0x3F
    parity = (stored & ((1 << 39) - 1)).bit_count() & 1
    if syndrome == 0:
        return data, CORRECTED if parity else CLEAN
    if not parity or syndrome > 38:
        return data, UNCORRECTABLE
    if syndrome & (syndrome - 1) == 0:
        return data, CORRECTED
    return data ^ (1 << DATA_POSITIONS.index(syndrome)), CORRECTED


# SIZE TABLE ENTRY

def pack_entry(offset, words_minus_one, raw):
    return (offset & OFFSET_MASK) | ((words_minus_one & 31) << 26) | (int(bool(raw)) << 31)


def unpack_entry(data):
    return data & OFFSET_MASK, (data >> 26) & 31, bool((data >> 31) & 1)


# ALLOCATOR

def allocate(pointer, words, limit):
    """Place a block of `words` words; returns (offset or None when dropped, next pointer)."""
    start = pointer
    if pointer % 128 + words > 128:
        start = (pointer // 128 + 1) * 128
    if start + words > limit:
        return None, pointer
    return start, start + words


# REGISTER MAP

ID_VALUE = 0x0ACC0001

COUNTERS = {
    0x040: "SPILL_TILES",
    0x044: "PARTIAL_BEATS",
    0x048: "ABORTED_TILES",
    0x04C: "WRITE_ERRORS",
    0x050: "LIMIT_DROPS",
    0x054: "RELOAD_TILES",
    0x058: "RELOAD_ERRORS",
    0x05C: "ECC_CORRECTED",
    0x060: "ECC_UNCORRECTABLE",
    0x064: "LAYERS",
}

CONTEXT_REGISTERS = {0x010: (0, "base_low"), 0x014: (0, "base_high"), 0x018: (0, "limit"),
                     0x020: (1, "base_low"), 0x024: (1, "base_high"), 0x028: (1, "limit")}

CONTEXT_MASKS = {"base_low": 0xFFFFF000, "base_high": 0xFF, "limit": OFFSET_MASK}


# TOP

class Write:
    """One expected AXI write burst."""

    def __init__(self, tile, context, offset, address, raw, words):
        self.tile = tile
        self.context = context
        self.offset = offset
        self.address = address
        self.awlen = len(words) - 1
        self.raw = raw
        self.words = words
        self.response = None


class Reload:
    """One accepted reload request, its lookup, its read and its returned tile."""

    def __init__(self, slot, tile):
        self.slot = slot
        self.tile = tile
        self.slice = slot >> 3
        self.looked_up = False
        self.context = None
        self.outcome = None
        self.address = None
        self.arlen = None
        self.raw = False
        self.words = None
        self.rows = None
        self.error = False

    @property
    def read_issued(self):
        return self.outcome in (CLEAN, CORRECTED)


class _Dispatched:

    def __init__(self, tile, context):
        self.tile = tile
        self.context = context
        self.rows = []
        self.aborted = False
        self.dropped = False
        self.write = None

    @property
    def ready(self):
        return self.aborted or self.dropped or (self.write is not None and self.write.response is not None)


class AccTop:
    """Transaction-level model of acc_top, driven in port acceptance order."""

    def __init__(self):
        # SRAM contents and DRAM survive reset; unwritten locations read zero.
        self.tables = [[0] * TABLE_ENTRIES for _ in range(2)]
        self.memory = {}
        self.reset()

    def reset(self):
        self.valid = [[False] * TABLE_ENTRIES for _ in range(2)]
        self.pointer = [0, 0]
        self.spill_context = 0
        self.layer_waiting = False
        self.context_registers = [dict.fromkeys(CONTEXT_MASKS, 0) for _ in range(2)]
        self.counters = dict.fromkeys(COUNTERS.values(), 0)
        self.table_address = 0
        self.table_data = 0
        self.table_info = 0
        self.inject_low = 0
        self.inject_high = 0
        self.writes = deque()
        self.reads = [deque() for _ in range(SLICES)]
        self._open = None
        self._next_beat = 0
        self._dispatch = deque()
        self._held = deque()
        self._pending_slot = [deque() for _ in range(32)]
        self._pending_slice = [deque() for _ in range(SLICES)]

    def base(self, context):
        registers = self.context_registers[context]
        return registers["base_low"] | (registers["base_high"] << 32)

    def limit(self, context):
        return self.context_registers[context]["limit"]

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, WORD_MASK)

    # SPILL PORT

    def spill_beat(self, tile, beat, data, layer_end=False):
        """One spill beat accepted at the port, data as the 1024-bit bus value."""
        self._held.append(("spill", (tile & 0x7FF, beat & 7, data, bool(layer_end))))
        self._drain()

    def spill_tile(self, tile, rows, layer_end=False):
        for beat, data in enumerate(tile_beats(rows)):
            self.spill_beat(tile, beat, data, layer_end and beat == 7)

    def _spill(self, tile, beat, data, layer_end):
        entry = self._open
        if entry is not None:
            if beat == self._next_beat and tile == entry.tile:
                entry.rows += beat_rows(data)
                self._next_beat += 1
                if beat == 7:
                    self._open = None
                    self._complete(entry, layer_end)
                return
            entry.aborted = True
            self._open = None
            self._count("ABORTED_TILES")
            self._retire()

        if beat != 0:
            self._count("PARTIAL_BEATS")
            return

        entry = _Dispatched(tile, self.spill_context)
        entry.rows = beat_rows(data)
        self._dispatch.append(entry)
        self._open = entry
        self._next_beat = 1
        self._count("SPILL_TILES")

    def _complete(self, entry, layer_end):
        words_minus_one, raw, words = encode_tile(entry.rows)
        count = words_minus_one + 1
        context = entry.context
        offset, self.pointer[context] = allocate(self.pointer[context], count, self.limit(context))
        if offset is None:
            entry.dropped = True
            self._count("LIMIT_DROPS")
        else:
            address = (self.base(context) + 32 * offset) & ADDRESS_MASK
            entry.write = Write(entry.tile, context, offset, address, raw, words[:count])
            self.writes.append(entry.write)
            for i, word in enumerate(entry.write.words):
                self.memory[(address + 32 * i) & ADDRESS_MASK] = word
        if layer_end:
            self.layer_waiting = True
        self._retire()

    # WRITE SIDE

    def next_write(self):
        """The next AXI write burst in dispatch order."""
        if not self.writes:
            raise ModelError("write address issued with no block waiting")
        return self.writes.popleft()

    def write_response(self, write, response):
        if write.response is not None:
            raise ModelError(f"second write response for tile {write.tile}")
        write.response = response & 3
        self._retire()
        self._drain()

    def _retire(self):
        while self._dispatch and self._dispatch[0].ready:
            entry = self._dispatch.popleft()
            write = entry.write
            if write is not None and write.response == OKAY:
                self._table_write(entry.context, entry.tile, pack_entry(write.offset, write.awlen, write.raw))
            else:
                self.valid[entry.context][entry.tile] = False
                if write is not None:
                    self._count("WRITE_ERRORS")
        if self.layer_waiting and not self._dispatch:
            self._swap()

    def _table_write(self, context, index, data):
        data &= WORD_MASK
        check = secded_check(data) ^ self.inject_high
        self.tables[context][index] = (data ^ self.inject_low) | (check << 32)
        self.valid[context][index] = True

    # LAYER CHANGE

    def _swap(self):
        self.spill_context ^= 1
        self.valid[self.spill_context] = [False] * TABLE_ENTRIES
        self.pointer[self.spill_context] = 0
        self.layer_waiting = False
        self._count("LAYERS")

    def _drain(self):
        while self._held and not self.layer_waiting:
            kind, item = self._held.popleft()
            if kind == "spill":
                self._spill(*item)
            else:
                self._lookup(item)

    # RELOAD

    def request(self, slot, tile):
        """One reload request accepted at the port; the lookup waits while a layer change does."""
        reload = Reload(slot & 31, tile & 0x7FF)
        self._pending_slot[reload.slot].append(reload)
        self._pending_slice[reload.slice].append(reload)
        self._held.append(("request", reload))
        self._drain()
        return reload

    def _lookup(self, reload):
        context = 1 - self.spill_context
        reload.context = context
        reload.looked_up = True
        if not self.valid[context][reload.tile]:
            reload.outcome = INVALID
            reload.error = True
            return

        data, reload.outcome = secded_decode(self.tables[context][reload.tile])
        if reload.outcome == UNCORRECTABLE:
            self._count("ECC_UNCORRECTABLE")
            reload.error = True
            return
        if reload.outcome == CORRECTED:
            self._count("ECC_CORRECTED")

        offset, reload.arlen, reload.raw = unpack_entry(data)
        reload.address = (self.base(context) + 32 * offset) & ADDRESS_MASK
        reload.words = [self.memory.get((reload.address + 32 * i) & ADDRESS_MASK, 0) for i in range(reload.arlen + 1)]
        self.reads[reload.slice].append(reload)

    def next_read(self, slice_number):
        """The next AXI read burst of a slice (ARID), in acceptance order."""
        if not self.reads[slice_number]:
            raise ModelError(f"read address on ID {slice_number} with no lookup waiting")
        return self.reads[slice_number].popleft()

    def complete_reload(self, slot, read_error=False):
        """A tile returned on the reload stream for `slot`; read_error if a beat of its read had RRESP not OKAY."""
        queue = self._pending_slot[slot & 31]
        if not queue:
            raise ModelError(f"tile returned for slot {slot} with no request")
        reload = queue[0]
        if not reload.looked_up:
            raise ModelError(f"tile returned for slot {slot} before its lookup")
        if self._pending_slice[reload.slice][0] is not reload:
            raise ModelError(f"tile for slot {slot} returned ahead of an earlier request of slice {reload.slice}")
        queue.popleft()
        self._pending_slice[reload.slice].popleft()

        if not reload.error:
            reload.rows, reload.error = decode_block(reload.words, reload.arlen + 1, reload.raw, read_error)
        self._count("RELOAD_TILES")
        if reload.error:
            self._count("RELOAD_ERRORS")
        return reload

    # REGISTER PORT

    def csr_read(self, address):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return self.spill_context | (int(self.layer_waiting) << 1)
        if address in CONTEXT_REGISTERS:
            context, name = CONTEXT_REGISTERS[address]
            return self.context_registers[context][name]
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        return {0x080: self.table_address, 0x084: self.table_data, 0x088: self.table_info,
                0x090: self.inject_low, 0x094: self.inject_high}.get(address, 0)

    def csr_write(self, address, data):
        address &= 0xFFC
        data &= WORD_MASK
        if address in CONTEXT_REGISTERS:
            context, name = CONTEXT_REGISTERS[address]
            self.context_registers[context][name] = data & CONTEXT_MASKS[name]
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
        elif address == 0x080:
            self.table_address = data & 0x107FF
        elif address == 0x084:
            self.table_data = data
        elif address == 0x08C:
            self._table_command(data)
        elif address == 0x090:
            self.inject_low = data
        elif address == 0x094:
            self.inject_high = data & 0x7F

    def _table_command(self, command):
        context = (self.table_address >> 16) & 1
        index = self.table_address & 0x7FF
        if command == 1:
            stored = self.tables[context][index]
            self.table_data, outcome = secded_decode(stored)
            self.table_info = ((stored >> 32) & 0x7F) | (int(self.valid[context][index]) << 8)
            self.table_info |= (int(outcome == CORRECTED) << 9) | (int(outcome == UNCORRECTABLE) << 10)
        elif command == 2:
            self._table_write(context, index, self.table_data)
        elif command == 3:
            self.valid[context][index] = False
