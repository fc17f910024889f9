import importlib.util
import sys
import tempfile
from pathlib import Path

import cep_model as cep
import cep_rate

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def blank():
    return [[0] * 5 for _ in range(5)]


def patch(points):
    samples = blank()
    for (r, c), value in points.items():
        samples[r][c] = value
    return samples


def column(c, value=200):
    return patch({(r, c): value for r in range(5)})


def row(r, value=200):
    return patch({(r, c): value for c in range(5)})


def loaded_top(n_banks=8):
    top = cep.Top(n_banks)
    top.host_packet([cep.header_clear()])
    top.host_packet([cep.header_start(1)])
    return top


# ratio bins

def test_flat_patch():
    flat = [[100] * 5 for _ in range(5)]
    assert cep.ratio_bins(flat, 0) == (16, 8)
    assert cep.ratio_bins(flat, 1) == (16, 8)


def test_moments_by_hand():
    samples = patch({(2, 2): 100, (2, 3): 50})
    assert cep.moments(samples, 0) == (150, 350, 300)

    # dx = 250 and dy = Q, so 16 * 250 / 150 = 26.7
    assert cep.ratio_bins(samples, 0) == (26, 8)
    assert cep.map_address(26, 8) == 424

    # dy = 50, so 8 * 50 / 150 = 2.7
    assert cep.ratio_bins(patch({(2, 2): 100, (1, 2): 50}), 0) == (16, 2)


def test_charge_in_one_column_5x5():
    assert [cep.ratio_bins(column(c), 0) for c in range(5)] == [(0, 8), (0, 8), (16, 8), (31, 8), (31, 8)]


def test_charge_in_one_column_3x3():
    # the outer columns are masked, which leaves Q = 0
    assert [cep.ratio_bins(column(c), 1) for c in range(5)] == [(16, 8), (0, 8), (16, 8), (31, 8), (16, 8)]


def test_charge_in_one_row():
    assert [cep.ratio_bins(row(r), 0) for r in range(5)] == [(16, 0), (16, 0), (16, 8), (16, 15), (16, 15)]
    assert [cep.ratio_bins(row(r), 1) for r in range(5)] == [(16, 8), (16, 0), (16, 8), (16, 15), (16, 8)]


def test_q_zero():
    assert cep.ratio_bins(blank(), 0) == (16, 8)
    assert cep.ratio_bins(blank(), 1) == (16, 8)
    ring = patch({(0, 0): 1023, (4, 4): 7, (0, 3): 5, (2, 4): 9})
    assert cep.ratio_bins(ring, 1) == (16, 8)
    assert cep.ratio_bins(ring, 0) != (16, 8)


def test_ring_counts_only_in_5x5():
    samples = patch({(2, 2): 100, (2, 4): 100})
    assert cep.ratio_bins(samples, 0) == (31, 8)
    assert cep.ratio_bins(samples, 1) == (16, 8)


def test_clamps():
    # dx = 2Q exactly clamps, dx = 0 is the lowest bin
    assert cep.ratio_bins(patch({(2, 2): 300, (2, 3): 300}), 0)[0] == 31
    assert cep.ratio_bins(patch({(2, 1): 300, (2, 2): 300}), 0)[0] == 0
    assert cep.ratio_bins(patch({(2, 2): 300, (3, 2): 300}), 0)[1] == 15
    assert cep.ratio_bins(patch({(1, 2): 300, (2, 2): 300}), 0)[1] == 0

    # just inside 2Q: dx = 4089, Q = 2045
    assert cep.ratio_bins(patch({(2, 2): 1023, (2, 3): 1022}), 0)[0] == 31
    assert cep.ratio_bins(patch({(2, 2): 1023, (3, 2): 1022}), 0)[1] == 15

    # dx = 1 with Q = 601, then the step to bin 1 at 16 dx = Q
    assert cep.ratio_bins(patch({(2, 1): 301, (2, 2): 299, (2, 3): 1}), 0) == (0, 8)
    assert cep.ratio_bins(patch({(2, 1): 300, (2, 2): 339}), 0)[0] == 0
    assert cep.ratio_bins(patch({(2, 1): 300, (2, 2): 340}), 0)[0] == 1
    assert cep.ratio_bins(patch({(2, 1): 1, (2, 2): 1020, (2, 3): 2}), 0)[0] == 16


def test_bins_3x3_same_as_inner_weights():
    samples = patch({(1, 1): 7, (1, 3): 40, (2, 2): 300, (3, 2): 90, (3, 3): 12, (0, 2): 500})
    inner = [[samples[r][c] if 1 <= r <= 3 and 1 <= c <= 3 else 0 for c in range(5)] for r in range(5)]
    q, nx, ny = cep.moments(inner, 0)
    expected_x = min(31, max(0, (32 * (nx - q) - 16 * q) // q))
    expected_y = min(15, max(0, (16 * (ny - q) - 8 * q) // q))
    assert cep.ratio_bins(samples, 1) == (expected_x, expected_y)


def test_patch_packing():
    samples = [[(5 * r + c) * 41 % 1024 for c in range(5)] for r in range(5)]
    word = cep.pack_patch(samples)
    assert word >> 250 == 0
    assert (word >> 10 * (5 * 3 + 1)) & 0x3FF == samples[3][1]
    assert cep.unpack_patch(word) == samples


# positions

def test_map_entry_layout():
    assert cep.map_offsets(0xFF000100) == (256, -256)
    assert cep.map_entry(-1, 2) == 0x0002FFFF


def test_position_high_edge():
    map_words = [0] * cep.BANK_WORDS
    map_words[cep.map_address(16, 8)] = cep.map_entry(256, 256)
    flat = [[100] * 5 for _ in range(5)]
    pos_x, pos_y = cep.position(flat, 2047, 2047, 0, map_words)
    assert (pos_x, pos_y) == (524288, 524288)
    assert cep.to_port(pos_x, 21) == 0x080000
    assert cep.signed(0x080000, 21) == 524288


def test_position_range():
    flat = [[100] * 5 for _ in range(5)]
    map_words = [cep.map_entry(32767, -32768)] * cep.BANK_WORDS
    assert cep.position(flat, 2047, 0, 0, map_words) == (556799, -32768)
    assert cep.to_port(-32768, 21) == 0x1F8000


# accumulation

def test_quadrant_origin():
    top = loaded_top()
    top.host_packet([cep.header_window(8190, 8191)])
    assert cep.window_bin(3, 0, 0, 8190, 8191) == (2, 1)
    assert cep.window_bin(0, -1, -64, 0, 0) == (-1, -1)
    assert top.accumulate(3, 0, 0)
    assert top.count(2, 1) == 1
    assert not top.accumulate(0, 0, 0)
    assert (top.counted, top.dropped) == (1, 1)

    assert cep.window_bin(1, 64 * 3, 64 * 8191, 8190, 8191) == (5, 0)
    assert cep.window_bin(2, 64 * 8191, 64 * 3, 8190, 8191) == (1, 4)


def test_window_edges():
    top = loaded_top(6)
    assert top.accumulate(0, 64 * 95 + 63, 64 * 63 + 63)
    for pos_x, pos_y in ((64 * 96, 0), (0, 64 * 64), (-1, 0), (0, -1)):
        assert not top.accumulate(0, pos_x, pos_y)
    assert (top.counted, top.dropped) == (1, 4)


def test_stopped_drops():
    top = loaded_top()
    top.host_packet([cep.header_start(0)])
    assert not top.accumulate(0, 0, 0)
    assert (top.counted, top.dropped, top.count(0, 0)) == (0, 1, 0)


def test_bank_mapping_one_to_one():
    for n_banks in range(6, 13):
        seen = set()
        for y in range(cep.WINDOW_ROWS):
            for x in range(16 * n_banks):
                bank, word, half = cep.bank_location(x, y, n_banks)
                assert 0 <= bank < n_banks and 0 <= word < cep.BANK_WORDS and half in (0, 1)
                seen.add((bank, word, half))
        assert len(seen) == 2 * cep.BANK_WORDS * n_banks


def test_bank_location_by_hand():
    assert cep.bank_location(5, 3, 8) == (5, 24, 1)
    assert cep.bank_location(37, 10, 6) == (4, 83, 1)
    assert cep.bank_location(191, 63, 12) == (2, 511, 1)
    assert cep.bank_location(0, 0, 7) == (0, 0, 0)


def test_bank_spread():
    for n_banks in range(6, 13):
        for y in range(cep.WINDOW_ROWS):
            for p in range(8 * n_banks - 1):
                assert cep.bank_of(2 * p, y, n_banks) != cep.bank_of(2 * p + 2, y, n_banks)
        for x in range(16 * n_banks):
            for y in range(cep.WINDOW_ROWS - 1):
                assert cep.bank_of(x, y, n_banks) != cep.bank_of(x, y + 1, n_banks)


def test_frame_raster_order():
    for n_banks in range(6, 13):
        top = loaded_top(n_banks)
        hits = {(0, 0): 1, (1, 0): 2, (16 * n_banks - 1, 0): 3, (5, 1): 4, (16 * n_banks - 2, 63): 5}
        for (x, y), times in hits.items():
            for _ in range(times):
                top.accumulate(0, 64 * x, 64 * y)
        top.host_packet([cep.header_readout()])
        frame = top.frames[-1]
        assert len(frame) == 512 * n_banks + 3 == cep.frame_length(n_banks)
        width = 8 * n_banks
        assert frame[0] == 0x00020001
        assert frame[width - 1] == 0x00030000
        assert frame[width + 2] == 0x00040000
        assert frame[63 * width + width - 1] == 0x00000005
        assert sum(1 for word in frame[:-3] if word) == 4
        assert frame[-3:] == [15, 0, 0]


def test_count_saturation():
    top = loaded_top()
    for _ in range(65537):
        top.accumulate(0, 64 * 2, 0)
    assert top.count(2, 0) == 65535
    assert top.count(3, 0) == 0
    assert top.counted == 65537
    top.accumulate(0, 64 * 3, 0)
    assert top.count(3, 0) == 1
    assert top.count(2, 0) == 65535


def test_counter_saturation():
    top = loaded_top()
    top.counted = top.dropped = 0xFFFFFFFE
    top.errors = 0xFFFE
    for _ in range(2):
        top.accumulate(0, 0, 0)
        top.accumulate(0, -64, 0)
        top.host_word(0x70000000, True)
    assert (top.counted, top.dropped, top.errors) == (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF)
    top.host_packet([cep.header_readout()])
    assert top.frames[-1][-3:] == [0xFFFFFFFF, 0xFFFFFFFF, 0x0000FFFF]


def test_clear():
    top = loaded_top()
    top.accumulate(0, 0, 0)
    top.accumulate(0, -64, 0)
    top.host_word(0, True)
    top.host_packet([cep.header_clear()])
    assert (top.counted, top.dropped, top.errors, top.count(0, 0)) == (0, 0, 0, 0)
    assert top.run == 1


def test_event_through_top():
    top = loaded_top()
    top.host_packet([cep.header_map(1, cep.map_address(16, 8), 1), cep.map_entry(-64, 130)])
    flat = [[100] * 5 for _ in range(5)]
    top.host_packet([cep.header_window(8192 - 4, 3)])
    assert top.event(1, flat, 0, 1) == (-64, 386)
    assert top.count(3, 3) == 1


def test_mode_change():
    top = loaded_top()
    samples = patch({(2, 2): 100, (2, 4): 100})
    map_words = top.maps[0]
    map_words[cep.map_address(31, 8)] = cep.map_entry(100, 0)
    map_words[cep.map_address(16, 8)] = cep.map_entry(-100, 0)
    assert top.event(0, samples, 10, 10)[0] == 2660
    top.host_packet([cep.header_mode(1)])
    assert top.event(0, samples, 10, 10)[0] == 2460


# readout and resets

def test_frame_length():
    for n_banks in range(6, 13):
        top = cep.Top(n_banks)
        top.host_packet([cep.header_readout()])
        assert len(top.frames[0]) == 512 * n_banks + 3


def test_readout_in_reset():
    top = loaded_top()
    top.readout_in_reset = True
    top.host_packet([cep.header_readout()])
    assert top.frames == []
    top.readout_in_reset = False
    top.host_packet([cep.header_readout()])
    assert len(top.frames) == 1


def test_aborted_frame():
    assert cep.aborted_frame([7, 8], 8) == [7, 8, 0, 0, 0x80000000]
    assert cep.aborted_frame([], 8) == []
    whole = list(range(512 * 6 + 3))
    assert cep.aborted_frame(whole, 6) == whole
    assert len(cep.aborted_frame(whole[:512 * 6], 6)) == 512 * 6 + 3
    try:
        cep.aborted_frame(whole[:512 * 6 + 1], 6)
    except ValueError:
        pass
    else:
        raise AssertionError("a trailer word on the outputs is not specified")


def test_core_reset():
    top = loaded_top()
    top.host_packet([cep.header_window(5, 6)])
    top.host_packet([cep.header_mode(1)])
    top.accumulate(0, 64 * 5, 64 * 6)
    top.maps[2][9] = 0x1234
    top.host_word(cep.header_map(2, 0, 3), False)
    top.host_word(0x1111, False)
    top.core_reset()
    assert (top.run, top.mode3x3, top.ox, top.oy, top.counted, top.dropped, top.errors) == (0, 0, 0, 0, 0, 0, 0)
    assert top.count(0, 0) == 1 and top.maps[2][9] == 0x1234 and top.maps[2][0] == 0x1111

    # the decoder expects a header again
    top.host_packet([cep.header_start(1)])
    assert top.run == 1 and top.errors == 0


# host packets

def test_map_packet():
    top = cep.Top()
    top.host_packet([cep.header_map(2, 510, 3), 0xA, 0xB, 0xC])
    assert (top.maps[2][510], top.maps[2][511], top.maps[2][0]) == (0xA, 0xB, 0xC)
    assert top.errors == 0

    entries = list(range(100, 612))
    top.host_packet([cep.header_map(3, 7, 512)] + entries)
    assert top.maps[3][7] == 100 and top.maps[3][6] == 611 and top.errors == 0


def test_unnamed_header_bits():
    top = cep.Top()
    top.host_packet([cep.header_map(1, 4, 1) | (1 << 25) | (0x7F << 9), 0x55])
    assert top.maps[1][4] == 0x55 and top.maps[1][5] == 0
    top.host_packet([cep.header_start(1) | 0x0FFFFFFE])
    top.host_packet([cep.header_mode(1) | 0x0FFFFFFE])
    top.host_packet([cep.header_readout() | 0x0FFFFFFF])
    top.host_packet([cep.header_clear() | 0x0FFFFFFF])
    assert (top.run, top.mode3x3, len(top.frames), top.errors) == (1, 1, 1, 0)


def test_window_fields():
    top = cep.Top()
    top.host_packet([cep.header_window(0x3FFF, 0x2001)])
    assert (top.ox, top.oy) == (0x3FFF, 0x2001)
    assert cep.header_window(0x3FFF, 0x2001) == 0x28007FFF


def test_bad_opcodes():
    for opcode in [0] + list(range(7, 16)):
        top = cep.Top()
        top.host_packet([opcode << 28])
        top.host_packet([opcode << 28, cep.header_start(1), cep.header_readout()])
        assert (top.errors, top.run, top.frames) == (2, 0, [])


def test_one_word_packet_without_last():
    for header in (cep.header_window(3, 4), cep.header_mode(1), cep.header_start(1),
                   cep.header_readout(), cep.header_clear()):
        top = loaded_top()
        top.host_packet([cep.header_start(0)])
        top.accumulate(0, 0, 0)
        top.host_packet([header, cep.header_start(1)])
        assert (top.errors, top.run, top.mode3x3, top.ox, top.frames, top.dropped) == (1, 0, 0, 0, [], 1)


def test_map_ends_early():
    top = cep.Top()
    top.maps[0][:4] = [1, 2, 3, 4]
    top.host_packet([cep.header_map(0, 0, 4), 0xA, 0xB])
    assert top.maps[0][:4] == [0xA, 0xB, 3, 4]
    assert top.errors == 1

    top.host_packet([cep.header_map(0, 2, 1)])
    assert top.maps[0][:4] == [0xA, 0xB, 3, 4]
    assert top.errors == 2


def test_map_too_long():
    top = cep.Top()
    top.host_packet([cep.header_map(1, 0, 2), 0xA, 0xB, cep.header_start(1), cep.header_readout()])
    assert top.maps[1][:4] == [0xA, 0xB, 0, 0]
    assert (top.errors, top.run, top.frames) == (1, 0, [])

    # the packet after the error runs
    top.host_packet([cep.header_start(1)])
    assert top.run == 1

    top.host_packet([cep.header_start(0)])
    top.host_packet([cep.header_map(1, 0, 1), 0xC, cep.header_start(1)])
    assert (top.maps[1][0], top.errors, top.run) == (0xC, 2, 0)


def test_map_entries_take_effect_as_they_arrive():
    top = loaded_top()
    flat = [[100] * 5 for _ in range(5)]
    address = cep.map_address(16, 8)
    top.maps[0][address] = cep.map_entry(10, 0)
    top.host_word(cep.header_map(0, address, 2), False)
    assert top.event(0, flat, 0, 0) == (10, 0)
    top.host_word(cep.map_entry(20, 0), False)
    assert top.event(0, flat, 0, 0) == (20, 0)
    top.host_word(cep.header_start(1), True)
    assert top.maps[0][address + 1] == cep.header_start(1)
    assert top.errors == 0


def test_decoder_actions():
    decoder = cep.HostDecoder()
    assert decoder.feed(cep.header_map(2, 9, 2), False) == []
    assert decoder.feed(0x1, False) == [("map", 2, 9, 0x1)]
    assert decoder.feed(0x2, False) == [("map", 2, 10, 0x2)]
    assert decoder.feed(0x3, False) == []
    assert decoder.feed(0x4, True) == [("error",)]
    assert decoder.feed(cep.header_window(1, 2), True) == [("window", 1, 2)]


# crossbar rate model

def test_rate_own_bank():
    assert cep_rate.run_queued(8, cep_rate.own_bank, 2000, 100, depth=4) == 3.2
    assert cep_rate.run_queued(8, cep_rate.own_bank, 2000, 100, depth=6) == 4.0


def test_rate_round_robin():
    served = cep_rate.simulate_queued(8, cep_rate.one_bank, 4000, 100)
    assert sum(served) == 4000
    assert all(abs(share - 1000) <= 4 for share in served)


def test_peak_stream():
    stream = cep_rate.peak(8, 1, 0)
    assert [next(stream) for _ in range(9)] == [1, 2, 3, 4, 5, 6, 7, 0, 1]


def test_rate_peak():
    for n_banks in cep_rate.BANK_COUNTS:
        assert cep_rate.run_queued(n_banks, cep_rate.peak, 2000, 100) == 4.0


def test_rate_uniform():
    assert cep_rate.run_queued(6, cep_rate.uniform, 4000, 200) >= 3.9
    assert cep_rate.run_unqueued(8, cep_rate.uniform, 4000, 200) < 3.5


def test_rate_column_by_x():
    assert cep_rate.run_queued(8, cep_rate.one_column_by_x, 2000, 100) == 1.0


# generated cases

def load_generator():
    spec = importlib.util.spec_from_file_location("gen_subpixel", CASES / "gen_subpixel.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_cases_are_current():
    generator = load_generator()
    with tempfile.TemporaryDirectory() as folder:
        generator.main(["--out", folder])
        for name in generator.WRITERS:
            fresh = (Path(folder) / name).read_text()
            committed = (CASES / name).read_text()
            assert committed == fresh, f"{name} differs from its generator"
            assert committed.startswith("# generated by tests/cases/gen_subpixel.py")


def test_subpixel_cases_against_model():
    map_words = [int(line, 16) for line in (CASES / "subpixel_map.txt").read_text().split("\n")
                 if line and not line.startswith("#")]
    assert len(map_words) == 512
    lines = [line.split() for line in (CASES / "subpixel_events.txt").read_text().split("\n")
             if line and not line.startswith("#")]
    assert len(lines) > 100
    for fields in lines:
        values = [int(field) for field in fields]
        mode3x3, col, row = values[:3]
        samples = [values[3 + 5 * r:8 + 5 * r] for r in range(5)]
        bin_x, bin_y, address, pos_x, pos_y = values[28:]
        assert cep.ratio_bins(samples, mode3x3) == (bin_x, bin_y)
        assert address == 16 * bin_x + bin_y
        assert (pos_x, pos_y) == (256 * col + 2 * address - 511, 256 * row + 511 - 2 * address)


if __name__ == "__main__":
    failures = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
