import itertools
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import acc_model as model  # noqa: E402
import gen_vectors  # noqa: E402

SETS = gen_vectors.build_sets()
BIG_LIMIT = 1 << 20


def all_tiles():
    return [(name, number, rows) for name, tiles in SETS.items() for number, rows in enumerate(tiles)]


def tile_id(case):
    return f"{case[0]}-{case[1]}"


def round_trip(rows):
    words_minus_one, raw, words = model.encode_tile(rows)
    return model.decode_block(words, words_minus_one + 1, raw)


def run_counts(data):
    counts = []
    position = 0
    rows = 0
    while rows < model.ROWS:
        header = data[position] | (data[position + 1] << 8)
        position += 2
        if header & 1:
            counts.append(((header >> 1) & 31) + 1)
            rows += counts[-1]
        else:
            position += sum(model.planes_of_code((header >> (3 * g + 1)) & 7) for g in range(4))
            rows += 1
    return counts


def repeated_row(lanes):
    return [model.lanes_row(lanes)] * model.ROWS


def block_bytes(data):
    words = model.pack_words(bytes(data))
    return words, len(words)


# KNOWN ANSWERS

def test_zigzag_table():
    assert [model.zigzag(d & 0xFF) for d in (0, -1, 1, -2, 2, 127, -128)] == [0, 1, 2, 3, 4, 254, 255]
    assert all(model.unzigzag(model.zigzag(d)) == d for d in range(256))


def test_all_zero_tile_is_one_run_record():
    words_minus_one, raw, words = model.encode_tile([0] * 32)
    assert (words_minus_one, raw) == (0, False)
    assert words[0] == 0x3F
    assert words[1:] == [0] * 31


def test_four_widths_row_worked_by_hand():
    # Lanes 0, 8, 16 and 24 give zigzag values 1, 2, 4 and 8, so group codes 1, 2, 3 and 4.
    lanes = [0] * 32
    lanes[0], lanes[8], lanes[16], lanes[24] = 0xFF, 1, 2, 4
    expected = bytes([0xA2, 0x11, 0x01, 0x00, 0x01, 0x00, 0x00, 0x01, 0x00, 0x00, 0x00, 0x01, 0x3D, 0x00])
    rows = repeated_row(lanes)
    assert model.tile_bytes(rows) == expected
    words_minus_one, raw, words = model.encode_tile(rows)
    assert (words_minus_one, raw) == (0, False)
    assert words[0] == 0x3D_01_00_00_00_01_00_00_01_00_01_11_A2


def test_negative_deltas_worked_by_hand():
    # Row 0 is zero, row 1 has -1 in lane 9 and -128 in lane 31, rows 2 to 31 repeat row 1.
    lanes = [0] * 32
    lanes[9], lanes[31] = 0xFF, 0x80
    rows = [0] + [model.lanes_row(lanes)] * 31
    expected = bytes([0x01, 0x00, 0x10, 0x1C, 0x02] + [0x80] * 8 + [0x3B, 0x00])
    assert model.tile_bytes(rows) == expected
    assert round_trip(rows) == (rows, False)


def test_raw_limit_at_993_bytes():
    lengths = [len(model.tile_bytes(rows)) for rows in SETS["longest"]]
    assert lengths == [1088, 704, 960, 961, 991, 992, 993, 988]
    coded = [model.encode_tile(rows)[:2] for rows in SETS["longest"]]
    assert coded == [(31, True), (21, False), (29, False), (30, False), (30, False), (30, False), (31, True), (30, False)]


# ROUND TRIP

@pytest.mark.parametrize("case", all_tiles(), ids=tile_id)
def test_round_trip(case):
    rows = case[2]
    assert round_trip(rows) == (rows, False)


def test_random_round_trip():
    rng = random.Random(1)
    for _ in range(50):
        rows = [rng.getrandbits(256) if rng.random() < 0.3 else 0 for _ in range(32)]
        for i in range(1, 32):
            if rng.random() < 0.4:
                rows[i] = rows[i - 1]
        assert round_trip(rows) == (rows, False)


def test_set_properties():
    counts = {name: len(tiles) for name, tiles in SETS.items()}
    assert counts == {"random": 16, "smooth": 16, "zero": 4, "longest": 8, "mixed": 32, "runs": 8}
    assert all(model.encode_tile(rows)[:2] == (31, True) for rows in SETS["random"])
    assert all(model.encode_tile(rows)[:2] == (7, False) for rows in SETS["smooth"])
    assert [model.encode_tile(rows)[0] + 1 for rows in SETS["mixed"]] == list(range(1, 33))
    assert SETS["zero"][0] == [0] * 32


def test_runs_of_every_length():
    in_run_set = {count for rows in SETS["runs"] for count in run_counts(model.tile_bytes(rows))}
    assert set(range(1, 17)) <= in_run_set
    everywhere = {count for _, _, rows in all_tiles() for count in run_counts(model.tile_bytes(rows))}
    assert everywhere == set(range(1, 33))


def test_literal_of_zero_codes_is_accepted():
    words, length = block_bytes([0, 0] * 32)
    assert model.decode_block(words, length, False) == ([0] * 32, False)


def test_bytes_after_row_32_are_ignored():
    words, length = block_bytes([0x3F, 0x00, 0xFF, 0x12, 0x34])
    assert model.decode_block(words, length, False) == ([0] * 32, False)


# MALFORMED BLOCKS

def test_truncated_block():
    rows = SETS["smooth"][0]
    words_minus_one, raw, words = model.encode_tile(rows)
    assert words_minus_one == 7
    assert model.decode_block(words, 7, raw) == (None, True)


def test_header_cut_by_block_end():
    # A 31-byte literal record leaves one byte of the word, too short for the next header.
    planes = [8, 8, 8, 5]
    header = sum(min(p, 7) << (3 * g + 1) for g, p in enumerate(planes))
    words, length = block_bytes([header & 0xFF, header >> 8] + [0x5A] * 29 + [0x01])
    assert length == 1
    assert model.decode_block(words, length, False) == (None, True)


def test_run_past_row_32():
    words, length = block_bytes([0x3D, 0x00, 0x03, 0x00])
    assert model.decode_block(words, length, False) == (None, True)
    words, length = block_bytes([0x02, 0x00, 0x00, 0x3F, 0x00])
    assert model.decode_block(words, length, False) == (None, True)


def test_read_error():
    words_minus_one, raw, words = model.encode_tile(SETS["smooth"][1])
    assert model.decode_block(words, words_minus_one + 1, raw, read_error=True) == (None, True)
    words_minus_one, raw, words = model.encode_tile(SETS["random"][0])
    assert model.decode_block(words, words_minus_one + 1, raw, read_error=True) == (None, True)


def test_raw_flag_with_short_length():
    assert model.decode_block(SETS["random"][0], 31, True) == (None, True)


def test_garbage_never_raises():
    rng = random.Random(2)
    for _ in range(3000):
        length = rng.randint(1, 32)
        words = [rng.getrandbits(256) if rng.random() < 0.5 else rng.getrandbits(8) for _ in range(length)]
        rows, error = model.decode_block(words, length, rng.random() < 0.1, rng.random() < 0.05)
        assert (rows is None) == error
        assert error or len(rows) == 32


# SEC-DED

def test_secded_known_answers():
    assert model.DATA_POSITIONS[:5] == [3, 5, 6, 7, 9]
    assert model.DATA_POSITIONS[-1] == 38
    assert model.secded_check(0) == 0
    assert model.secded_check(1) == 0x43
    assert model.secded_check(1 << 31) == 0x26
    assert all(model.secded_encode(data).bit_count() % 2 == 0 for data in range(0, 1 << 32, 0x01010101))


def secded_samples(count, seed):
    rng = random.Random(seed)
    return [0, model.WORD_MASK] + [rng.getrandbits(32) for _ in range(count)]


def test_secded_clean():
    for data in secded_samples(200, 3):
        assert model.secded_decode(model.secded_encode(data)) == (data, model.CLEAN)


def test_secded_single_errors_corrected():
    for data in secded_samples(300, 4):
        stored = model.secded_encode(data)
        for bit in range(39):
            assert model.secded_decode(stored ^ (1 << bit)) == (data, model.CORRECTED)


def test_secded_double_errors_detected():
    for data in secded_samples(40, 5):
        stored = model.secded_encode(data)
        for first, second in itertools.combinations(range(39), 2):
            assert model.secded_decode(stored ^ (1 << first) ^ (1 << second))[1] == model.UNCORRECTABLE


def test_secded_syndrome_past_38():
    # Flipping c0, c1, c2 and c5 gives syndrome 39, and c6 makes the parity odd.
    stored = model.secded_encode(0x12345678) ^ (0b1100111 << 32)
    assert model.secded_decode(stored)[1] == model.UNCORRECTABLE


def test_secded_file_matches_code():
    for data in gen_vectors.secded_data():
        assert model.secded_decode(model.secded_encode(data)) == (data, model.CLEAN)


# ALLOCATOR

def test_allocate_rules():
    assert model.allocate(0, 8, 1000) == (0, 8)
    assert model.allocate(120, 8, 1000) == (120, 128)
    assert model.allocate(120, 9, 1000) == (128, 137)
    assert model.allocate(100, 32, 200) == (128, 160)
    assert model.allocate(0, 8, 8) == (0, 8)
    assert model.allocate(0, 9, 8) == (None, 0)
    assert model.allocate(120, 10, 130) == (None, 120)


def make_top(limit0=BIG_LIMIT, limit1=BIG_LIMIT):
    top = model.AccTop()
    top.csr_write(0x010, 0x34567000)
    top.csr_write(0x014, 0x12)
    top.csr_write(0x018, limit0)
    top.csr_write(0x020, 0x80000000)
    top.csr_write(0x028, limit1)
    return top


def respond_all(top, response=model.OKAY):
    while top.writes:
        top.write_response(top.next_write(), response)


def tile_of_words(words, seed):
    rows = gen_vectors.compose_tile(32 * words, [16] if words < 4 else [], random.Random(seed))
    assert model.encode_tile(rows)[0] == words - 1
    return rows


def test_allocator_through_top():
    top = make_top(limit0=140)
    raw = SETS["random"]
    tiles = [raw[0], raw[1], raw[2], tile_of_words(31, 6), tile_of_words(2, 7), raw[3], tile_of_words(8, 8)]
    for index, rows in enumerate(tiles):
        top.spill_tile(index, rows)
    writes = list(top.writes)
    base = 0x12_34567000
    assert [write.offset for write in writes] == [0, 32, 64, 96, 128, 130]
    assert [write.awlen for write in writes] == [31, 31, 31, 30, 1, 7]
    assert writes[4].address == base + 4096
    assert [write.tile for write in writes] == [0, 1, 2, 3, 4, 6]
    assert top.counters["LIMIT_DROPS"] == 1
    assert top.pointer[0] == 138

    respond_all(top)
    swap_layer(top)
    assert reload_now(top, 0, 5).outcome == model.INVALID
    assert reload_now(top, 1, 4).rows == tiles[4]


def test_limit_zero_after_reset_drops_everything():
    top = model.AccTop()
    top.spill_tile(1, SETS["smooth"][0])
    assert not top.writes
    assert top.counters["LIMIT_DROPS"] == 1
    assert top.counters["SPILL_TILES"] == 1


# TABLE ORDER

def swap_layer(top):
    top.spill_tile(2047, [0] * 32, layer_end=True)
    respond_all(top)
    assert not top.layer_waiting


def reload_now(top, slot, tile, read_error=False):
    top.request(slot, tile)
    return top.complete_reload(slot, read_error)


def test_respill_last_in_dispatch_order_stands():
    top = make_top()
    first, second = SETS["smooth"][0], SETS["random"][0]
    top.spill_tile(5, first)
    top.spill_tile(5, second)
    write_first, write_second = top.next_write(), top.next_write()
    top.write_response(write_second, model.OKAY)
    assert not top.valid[0][5]
    top.write_response(write_first, model.OKAY)
    assert top.valid[0][5]
    swap_layer(top)
    assert reload_now(top, 3, 5).rows == second


def test_failed_respill_clears_valid():
    top = make_top()
    top.spill_tile(5, SETS["smooth"][0])
    top.spill_tile(5, SETS["smooth"][1])
    write_first, write_second = top.next_write(), top.next_write()
    top.write_response(write_second, model.SLVERR)
    top.write_response(write_first, model.OKAY)
    assert not top.valid[0][5]
    assert top.counters["WRITE_ERRORS"] == 1
    swap_layer(top)
    reload = reload_now(top, 0, 5)
    assert (reload.outcome, reload.error) == (model.INVALID, True)
    assert top.counters["RELOAD_ERRORS"] == 1


def test_limit_drop_of_respill_clears_valid():
    top = make_top(limit0=39)
    top.spill_tile(9, SETS["smooth"][0])
    top.spill_tile(9, SETS["random"][0])
    respond_all(top)
    assert not top.valid[0][9]
    assert top.counters["LIMIT_DROPS"] == 1


def test_decerr_counts_write_error():
    top = make_top()
    top.spill_tile(4, SETS["smooth"][2])
    respond_all(top, model.DECERR)
    assert not top.valid[0][4]
    assert top.counters["WRITE_ERRORS"] == 1


# FRAMING

def test_aborted_tile_clears_earlier_copy():
    top = make_top()
    top.spill_tile(7, SETS["smooth"][0])
    beats = model.tile_beats(SETS["smooth"][1])
    for beat in range(4):
        top.spill_beat(7, beat, beats[beat])
    top.spill_tile(8, SETS["smooth"][2])
    respond_all(top)
    assert top.counters["ABORTED_TILES"] == 1
    assert top.counters["SPILL_TILES"] == 3
    assert not top.valid[0][7]
    assert top.valid[0][8]


def test_partial_beats_dropped():
    top = make_top()
    beats = model.tile_beats(SETS["smooth"][0])
    top.spill_beat(3, 5, beats[5])
    top.spill_beat(9, 0, beats[0])
    top.spill_beat(10, 1, beats[1])
    assert top.counters["PARTIAL_BEATS"] == 2
    assert top.counters["ABORTED_TILES"] == 1
    top.spill_tile(3, SETS["smooth"][0])
    respond_all(top)
    assert top.valid[0][3] and not top.valid[0][9]


# LAYER CHANGE

def test_layer_change():
    top = make_top()
    tile_a, tile_b, tile_c = SETS["smooth"][3], SETS["mixed"][10], SETS["longest"][5]
    top.spill_tile(1, tile_a)
    old_request = top.request(8, 1)
    assert (old_request.context, old_request.outcome) == (1, model.INVALID)
    top.spill_tile(2, tile_b, layer_end=True)
    assert top.csr_read(0x004) == 0b10

    new_request = top.request(0, 1)
    top.spill_tile(3, tile_c)
    assert not new_request.looked_up
    assert len(top.writes) == 2

    top.write_response(top.next_write(), model.OKAY)
    assert top.layer_waiting
    top.write_response(top.next_write(), model.OKAY)
    assert top.csr_read(0x004) == 0b01
    assert top.counters["LAYERS"] == 1
    assert new_request.context == 0 and new_request.read_issued
    assert top.complete_reload(0).rows == tile_a
    assert top.complete_reload(8).error
    write_c = top.writes[0]
    assert (write_c.context, write_c.offset, write_c.address) == (1, 0, 0x80000000)

    respond_all(top)
    swap_layer(top)
    assert top.spill_context == 0
    assert reload_now(top, 1, 3).rows == tile_c
    assert reload_now(top, 2, 1).error
    top.spill_tile(4, tile_a)
    assert top.writes[0].offset == 0


def test_layer_end_tile_dropped_swaps_at_once():
    top = make_top(limit0=0)
    top.spill_tile(6, SETS["smooth"][0], layer_end=True)
    assert top.spill_context == 1
    assert top.counters["LAYERS"] == 1


# RELOAD

def test_reload_ecc_outcomes():
    top = make_top()
    rows = SETS["smooth"][4]

    # The mask applies when the table update retires, so each tile is answered before it changes.
    for tile, low, high in ((10, 1 << 3, 0), (11, 0b11, 0), (12, 0, 1 << 6)):
        top.csr_write(0x090, low)
        top.csr_write(0x094, high)
        top.spill_tile(tile, rows)
        respond_all(top)
    top.csr_write(0x090, 0)
    top.csr_write(0x094, 0)
    swap_layer(top)

    assert reload_now(top, 0, 10).rows == rows
    reload = reload_now(top, 1, 11)
    assert (reload.outcome, reload.error) == (model.UNCORRECTABLE, True)
    assert reload_now(top, 2, 12).rows == rows
    assert top.counters["ECC_CORRECTED"] == 2
    assert top.counters["ECC_UNCORRECTABLE"] == 1
    assert top.counters["RELOAD_TILES"] == 3
    assert top.counters["RELOAD_ERRORS"] == 1

    top.csr_write(0x080, 10)
    top.csr_write(0x08C, 1)
    info = top.csr_read(0x088)
    assert info & 0x700 == 0x300
    assert top.csr_read(0x084) == model.pack_entry(0, 7, False)


def test_reload_read_error_and_address():
    top = make_top()
    rows = SETS["mixed"][4]
    top.spill_tile(20, rows)
    swap_layer(top)
    reload = top.request(9, 20)
    assert top.next_read(1) is reload
    assert (reload.address, reload.arlen) == (0x12_34567000, 4)
    assert top.complete_reload(9, read_error=True).error
    assert top.counters["RELOAD_ERRORS"] == 1


def test_reload_order_within_slice():
    top = make_top()
    top.request(0, 1)
    top.request(1, 2)
    top.request(8, 3)
    assert top.complete_reload(8).error
    with pytest.raises(model.ModelError):
        top.complete_reload(1)
    top.complete_reload(0)
    top.complete_reload(1)
    with pytest.raises(model.ModelError):
        top.complete_reload(1)


# REGISTERS

def test_register_map():
    top = model.AccTop()
    assert top.csr_read(0x000) == 0x0ACC0001
    top.csr_write(0x010, 0xFFFFFFFF)
    top.csr_write(0x024, 0xFFFFFFFF)
    top.csr_write(0x028, 0xFFFFFFFF)
    top.csr_write(0x080, 0xFFFFFFFF)
    top.csr_write(0x094, 0xFFFFFFFF)
    assert top.csr_read(0x010) == 0xFFFFF000
    assert top.csr_read(0x024) == 0xFF
    assert top.csr_read(0x028) == 0x3FFFFFF
    assert top.csr_read(0x080) == 0x107FF
    assert top.csr_read(0x094) == 0x7F
    assert top.csr_read(0x0FC) == 0
    assert top.csr_read(0x08C) == 0
    assert top.csr_read(0x013) == top.csr_read(0x010)


def test_counters_saturate_and_clear_on_write():
    top = model.AccTop()
    top.counters["PARTIAL_BEATS"] = 0xFFFFFFFE
    top.spill_beat(0, 3, 0)
    top.spill_beat(0, 3, 0)
    assert top.csr_read(0x044) == 0xFFFFFFFF
    assert top.csr_read(0x044) == 0xFFFFFFFF
    top.csr_write(0x044, 0x1234)
    assert top.csr_read(0x044) == 0


def test_table_commands():
    top = make_top()
    rows = SETS["smooth"][5]
    top.spill_tile(30, rows)
    respond_all(top)
    entry = top.tables[0][30] & model.WORD_MASK

    top.csr_write(0x080, 1 << 16 | 31)
    top.csr_write(0x084, entry)
    top.csr_write(0x08C, 2)
    top.csr_write(0x080, 1 << 16 | 32)
    top.csr_write(0x08C, 2)
    top.csr_write(0x08C, 3)
    top.csr_write(0x08C, 1)
    assert top.csr_read(0x088) == model.secded_check(entry)
    assert top.csr_read(0x084) == entry

    # Context 1 is the reload context, so entries written by the register port serve requests.
    top.csr_write(0x020, 0x34567000)
    top.csr_write(0x024, 0x12)
    assert reload_now(top, 0, 31).rows == rows
    assert reload_now(top, 1, 32).error


def test_reset_keeps_sram_and_clears_valid():
    top = make_top()
    top.spill_tile(1, SETS["smooth"][0])
    respond_all(top)
    swap_layer(top)
    stored = top.tables[0][1]
    top.reset()
    assert top.tables[0][1] == stored
    assert top.spill_context == 0
    assert top.csr_read(0x040) == 0
    top.csr_write(0x018, BIG_LIMIT)
    swap_layer(top)
    assert reload_now(top, 0, 1).error


# GENERATED FILES

def test_committed_vectors_are_current():
    for name, text in gen_vectors.render(SETS).items():
        path = gen_vectors.CASES / name
        assert path.exists(), f"{name} missing, run model/gen_vectors.py"
        assert path.read_text() == text, f"{name} differs from model/gen_vectors.py"
        assert text.startswith("// generated by model/gen_vectors.py")


# FAULT SWITCH

def test_zigzag_fault_breaks_round_trip(monkeypatch):
    rows = SETS["smooth"][0]
    monkeypatch.setenv("ACC_MODEL_FAULT", "")
    assert round_trip(rows) == (rows, False)
    monkeypatch.setenv("ACC_MODEL_FAULT", "zigzag")
    assert round_trip(rows)[0] != rows
