import os
import random
import shutil
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "part"))

import aoa_model as model  # noqa: E402
import gen_cases  # noqa: E402
import part_cases  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def tone(sf, b, amp, row=0, delay=0, symbols=1, noise_bits=0, channel=3):
    item = gen_cases.packet(1, channel, sf, 4, b, symbols, 1, amp, row, delay)
    config = {"seed": 12345, "noise_bits": noise_bits}
    return item, model.Stimulus(config, [item])


def symbol_streams(stimulus, sf, chunk, channel=3):
    return stimulus.samples(channel, 8 * chunk, 8 << sf)


# LANE
def peak_bin(samples, sf):
    """Bin whose dechirp gives the largest peak magnitude."""
    best_bin, best = 0, -1
    for candidate in range(1 << sf):
        snapshot = model.lane_symbol(samples, sf, candidate)
        size = model.mag(snapshot.peak_i, snapshot.peak_q) << snapshot.exp
        if size > best:
            best_bin, best = candidate, size
    return best_bin


@pytest.mark.parametrize("b", [0, 5, 30, 31])
def test_tone_peaks_at_its_bin(b):
    _item, stimulus = tone(5, b, 1500)
    samples = symbol_streams(stimulus, 5, 4)[0]
    assert peak_bin(samples, 5) == b
    snapshot = model.lane_symbol(samples, 5, b)
    assert snapshot.mag_lo == 0 and snapshot.mag_hi == 0


def test_peak_check_rejects_other_bin():
    _item, stimulus = tone(5, 12, 1500)
    samples = symbol_streams(stimulus, 5, 4)[0]
    assert peak_bin(samples, 5) != 9


@pytest.mark.parametrize("row", [0, 77, 200, 255])
def test_noise_free_tone_finds_its_row(row):
    item, stimulus = tone(6, 40, 900, row=row, symbols=2)
    result = model.packet_result(item, stimulus, model.manifold_rows(gen_cases.manifold_words()), 1)
    assert not result.late and not result.weak and result.tracked == 2
    assert result.angle == row
    assert result.frac == 0 and result.a128 == 128 * (4 + 24)


def test_search_check_rejects_wrong_row():
    item, stimulus = tone(5, 7, 900, row=77)
    rows = model.manifold_rows(gen_cases.manifold_words(lambda row: (row + 1) % model.ROWS))
    assert model.packet_result(item, stimulus, rows, 1).angle != 77


def test_delay_moves_fraction():
    for delay in range(4):
        item, stimulus = tone(5, 9, 1500, delay=delay, symbols=2)
        result = model.packet_result(item, stimulus, model.manifold_rows(gen_cases.manifold_words()), 1)
        assert abs(result.frac + 16 * delay) <= 1


def full_scale_peak(raise_limit):
    _item, stimulus = tone(12, 3000, 2047)
    samples = symbol_streams(stimulus, 12, 4)[0]
    state = model.LaneState()
    largest = 0
    saved = model.RAISE_LIMIT
    model.RAISE_LIMIT = raise_limit
    try:
        for c in range(1 << 12):
            model.lane_chunk(state, samples[8 * c:8 * c + 8], 12, 3000, c)
            largest = max(largest, max(abs(value) for value in state.acc))
    finally:
        model.RAISE_LIMIT = saved
    return largest, state


def test_accumulators_stay_in_21_bits_at_sf12():
    largest, state = full_scale_peak(model.RAISE_LIMIT)
    assert largest < 1 << 20
    assert state.g == 3
    snapshot = model.lane_snapshot(state)
    assert snapshot.exp <= 12


def test_accumulator_check_fails_without_raise():
    with pytest.raises(AssertionError, match="21 bits"):
        full_scale_peak(1 << 40)


def test_weak_tone_equals_unscaled_accumulation():
    _item, stimulus = tone(7, 50, 4, noise_bits=4)
    samples = symbol_streams(stimulus, 7, 4)[0]
    state = model.LaneState()
    for c in range(1 << 7):
        model.lane_chunk(state, samples[8 * c:8 * c + 8], 7, 50, c)
    assert state.g == 0
    assert state.acc == model.lane_unscaled(samples, 7, 50)


# STIMULUS AND NOISE
def test_noise_jump_matches_sequential_stream():
    for seed, bits in ((1, 1), (0x2545F491, 5), (0xFFFFFFFF, 12)):
        sequence = model.noise_sequence(seed, bits, 3)
        noise = model.Noise(seed, bits)
        for g in (2, 0, 1):
            for channel in range(64):
                assert noise.values(g, channel) == sequence[g][channel]


def test_first_sample_of_a_packet():
    item, stimulus = tone(5, 7, 1000, row=3)
    streams = stimulus.samples(3, 8 * 4, 1)
    for antenna in range(4):
        index = item.phases[antenna]
        expected = ((1000 * model.COS[index] + (1 << 14)) >> 15, (1000 * model.SIN[index] + (1 << 14)) >> 15)
        assert streams[antenna][0] == expected


def test_saturation():
    first, _ = tone(5, 7, 2047)
    second = gen_cases.packet(1, 3, 5, 4, 7, 1, 2, 2047, 0)
    stimulus = model.Stimulus({"noise_bits": 0}, [first, second])
    values = [value for stream in stimulus.samples(3, 32, 256) for sample in stream for value in sample]
    assert max(values) == 2047 and min(values) == -2048


# JOIN AND COVARIANCE
def test_join_aligns_to_largest_exponent():
    snapshots = [model.Snapshot(4, 0, 0, 1000, -1000, 400, 80, ), model.Snapshot(6, 0, 0, 1000, -1001, 400, 80),
                 model.Snapshot(4, 0, 0, -7, 7, 3, 3), model.Snapshot(5, 0, 0, 1, 1, 1, 1)]
    joined = model.join(snapshots)
    assert joined.exp == 6
    assert joined.x == [(250, -250), (1000, -1001), (-2, 1), (0, 0)]
    assert joined.m_lo == 100 + 400 + 0 + 0
    assert joined.m_hi == 20 + 80 + 0 + 0
    assert joined.m_peak == sum(model.mag(i, q) for i, q in joined.x)


def test_covariance_tracks_exact_sum():
    rng = random.Random(7)
    entry = model.CovEntry()
    exact = [0] * 16
    for symbol in range(40):
        exp = rng.randrange(0, 13)
        x = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)]
        joined = model.JoinedSet(exp, x, 0, 0, 0)
        model.covariance_update(entry, joined, symbol)
        exact = [total + (product << (2 * exp)) for total, product in zip(exact, model.covariance_products(x))]
        assert all(model.fits(term, 16) for term in entry.terms)
        largest = max(abs(value) for value in exact)
        for term, value in zip(entry.terms, exact):
            assert abs((term << entry.x_exp) - value) <= 3 * (symbol + 1) << entry.x_exp
        assert max(abs(term) for term in entry.terms) << entry.x_exp > largest >> 2


def test_time_fraction_limits():
    assert model.time_fraction(0, 0, 0) == 0
    assert model.time_fraction(0, 100, 100) == 64 - 1
    assert model.time_fraction(100, 0, 100) == -64
    assert model.time_fraction(10, 50, 950) == 6
    assert model.time_fraction(50, 10, 950) == -6
    assert model.time_fraction(1000, 1000, 0) == 63


def check_layout(locations):
    used = set()
    for entry in range(model.ENTRIES):
        words = locations(entry)
        assert len(words) == 5
        for ram, address in words:
            assert ram in (0, 1) and 0 <= address < 510
            assert (ram, address) not in used
            used.add((ram, address))
    return len(used)


def test_covariance_layout_is_distinct_and_below_510():
    assert check_layout(model.cov_ram_locations) == 5 * model.ENTRIES


def test_covariance_layout_check_fails_on_overlap():
    with pytest.raises(AssertionError):
        check_layout(lambda entry: [(0, 5 * (entry >> 1) + word) for word in range(5)])


def test_info_word_fields():
    word = model.pack_info(0x7ABC, 0xFEDCB, 0xABC, 5, 0x2A, -3, True)
    assert word & 0x7FFF == 0x7ABC
    assert word >> 15 & 0xFFFFF == 0xFEDCB
    assert word >> 35 & 0xFFF == 0xABC
    assert word >> 47 & 7 == 5
    assert word >> 50 & 0x3F == 0x2A
    assert word >> 56 & 0x7F == 0x7D
    assert word >> 63 == 1


# EIGEN AND SEARCH
def test_rs_table():
    assert model.RS_TABLE[64] == 32768
    for mant in range(64, 256):
        assert model.RS_TABLE[mant] == int(2 ** 18 / mant ** 0.5 + 0.5)


def test_eigen_of_rank_one_matrix():
    x = [(9000, 0), (0, 9000), (-9000, 0), (0, -9000)]
    entry = model.covariance_update(model.CovEntry(), model.JoinedSet(3, x, 0, 0, 0), 0)
    v, weak = model.eigen(entry.terms)
    assert not weak
    norm = sum(i * i + q * q for i, q in v) ** 0.5
    assert 16384 <= norm < 16384 * 1.01
    assert v[0][0] > 8000
    for seen, wanted in ((v[1][1], v[0][0]), (v[2][0], -v[0][0]), (v[3][1], -v[0][0])):
        assert abs(seen - wanted) <= 1


def test_eigen_all_zero_is_weak():
    v, weak = model.eigen([0] * 16)
    assert weak and v == [(16384, 0), (0, 0), (0, 0), (0, 0)]


@pytest.mark.parametrize("silent", range(model.ANTENNAS))
def test_silent_antenna_keeps_bearing(silent):
    rows = model.manifold_rows(gen_cases.manifold_words())
    for row in (3, 77, 130, 201):
        x = [(0, 0) if antenna == silent else tuple(value // 8 for value in gen_cases.manifold_element(row, antenna))
             for antenna in range(model.ANTENNAS)]
        entry = model.covariance_update(model.CovEntry(), model.JoinedSet(3, x, 0, 0, 0), 0)
        v, weak = model.eigen(entry.terms)
        assert not weak
        assert model.search(v, rows) == row


def test_eigen_starts_at_largest_diagonal():
    for antenna in range(model.ANTENNAS):
        terms = [0] * 16
        terms[antenna] = 5
        v, weak = model.eigen(terms)
        assert not weak and v[antenna] == (16384, 0)
    v, weak = model.eigen([-3, 7, 7, 2] + [0] * 12)
    assert not weak and v[1] == (16384, 0)


# The start e_0 is an eigenvector of this R for the eigenvalue 2, and the principal
# eigenvector (0, 1, 1, 1) of eigenvalue 3 is orthogonal to it.
@pytest.mark.xfail(strict=True, reason="a start orthogonal to the principal eigenvector stays orthogonal")
def test_eigen_start_orthogonal_to_principal():
    terms = [16384, 8192, 8192, 8192] + [0] * 6 + [8192, 0] * 3
    v, weak = model.eigen(terms)
    assert not weak
    projection = sum(re for re, _im in v[1:])
    size = sum(re * re + im * im for re, im in v)
    assert projection * projection >= 0.99 * 3 * size


def test_eigen_ranges_hold_for_random_terms():
    rng = random.Random(11)
    for _ in range(300):
        terms = [rng.randrange(0, 32768) for _ in range(4)] + [rng.randrange(-32768, 32768) for _ in range(12)]
        model.eigen(terms)
    extremes = [32767] * 4 + [32767, -32768] * 6
    model.eigen(extremes)


def test_search_tie_takes_lowest_row():
    rows = [[(0, 0)] * 4 for _ in range(model.ROWS)]
    rows[9] = rows[200] = [(8000, 0)] * 4
    assert model.search([(16384, 0)] * 4, rows) == 9


# TIME
def test_time_conversion_at_nominal_ratio():
    ratio = 256 << 16
    for start, b, sf, frac in ((10, 3, 5, 12), (4000, 0, 7, -40), (7, 1000, 12, 63)):
        a128 = model.arrival_a128(start, b, sf, frac)
        assert model.time_convert(start, b, sf, frac, 0, 0, ratio) == 2 * a128
        later = (1000 + 2 * (a128 - 128 * (start + 5))) & 0xFFFFFFFF
        assert model.time_convert(start, b, sf, frac, start + 5, 1000, ratio) == later


def test_ratio_window():
    assert model.ratio_update(4096 + 17, 17, 4) == 256 << 16
    assert model.ratio_update(5, 0xFFFFFFFF - 4090, 4) == 4096 << 12
    assert model.ratio_update(1 << 31, 0, 4) == (1 << 25) - 1


# DESCRIPTOR AND MESSAGES
def test_begin_rule():
    assert model.intake(100, 5, 0, 98) == (False, 0, 100)
    assert model.intake(100, 5, 0, 99) == (True, 1, 132)
    assert model.intake(100, 5, 2, 99) == (False, 1, 132)
    assert model.intake(5, 5, 0, (1 << 20) - 3) == (False, 0, 5)
    assert model.intake((1 << 19) + 1000 - 1, 12, 255, 1000) == (False, 0, (1 << 19) + 999)
    assert model.intake(1000 - (1 << 19) + 1 & 0xFFFFF, 12, 255, 1000) == (False, 129, 1000 + 4097)
    assert model.intake(1000 - (1 << 19) & 0xFFFFF, 12, 255, 1000) == (False, 129, 1000 + 4096)
    assert model.intake(1000 - (1 << 19) + 1 & 0xFFFFF, 11, 255, 1000)[0]
    assert not model.open_late(0x12010, 0x12008)
    assert model.open_late(0x12007, 0x12008)
    assert not model.open_late(0x12008, 0x12008)
    assert not model.open_late(0x12008 + 32800, 0x12008)
    assert not model.open_late(0x12008 + 65541, 0x12008)
    assert not model.open_late((0x12008 + (1 << 19) - 1) & 0xFFFFF, 0x12008)
    assert model.open_late((0x12008 + (1 << 19)) & 0xFFFFF, 0x12008)
    assert not model.open_late(0x00005, 0xFFFF0)
    assert model.open_late(0xFFFF0, 0x00003)


def test_result_word_fields():
    word = model.pack_result(0x5A5A, False, 0xC3, 0x89ABCDEF, True, False, True)
    assert word == 0x5A5A | 0xC3 << 16 | 0x89ABCDEF << 24 | 1 << 56 | 1 << 58
    assert word >> 59 == 0
    assert model.unpack_result(word) == {"tag": 0x5A5A, "late": 0, "angle": 0xC3, "time": 0x89ABCDEF,
                                         "time_flag": 1, "link_flag": 0, "weak": 1}
    assert model.pack_result(0x7FFF, True) == 0xFFFF
    assert model.pack_result(0, link_flag=True) == 1 << 57


def test_descriptor_and_open_fields():
    word = model.pack_descriptor(63, 7, 0xABCDE, 0x9F1, 255, 0x7FFF)
    assert word == 63 | 7 << 6 | 0xABCDE << 9 | 0x9F1 << 29 | 255 << 41 | 0x7FFF << 49
    message = model.pack_open(119, 203, 33, 2, 127, 4, 0xABCDE)
    assert message == 119 | 203 << 8 | 33 << 16 | (128 + 127) << 22 | 4 << 35 | 0xABCDE << 43
    assert model.pack_open(0, 0, 0, 7, 4095, 0, 0) == 0x1FFF << 22
    assert model.pack_open(0, 0, 0, 0, 0, 0, 0) == 32 << 22
    assert message >> 63 == 0
    header, peak, neighbors = model.Snapshot(12, 5, 3, -2, 3, 7, 9).words(5, 6, 7, True, True, )
    assert header == 5 | 6 << 8 | 7 << 16 | 1 << 24 | 1 << 25 | 12 << 26
    assert peak == 0xFFFE | 3 << 16 and neighbors == 7 | 9 << 16


def test_chunk_ram_writes_one_per_four_cycles():
    seen = set()
    for chunk in (6, 7):
        for index in range(8):
            writes = model.chunk_ram_writes(chunk, index)
            assert len(writes) == 32
            seen.update((c, channel, pair) for _address, c, channel, pair in writes if c == 6)
    assert len(seen) == 64 * 4


# CASE FILES
@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_files_are_well_formed(name):
    directory = os.path.join(CASES, name)
    case = model.read_case(directory)
    assert len(case.manifold) == 512
    for key in ("seed", "noise_bits", "chunks", "tbase_period_ps", "window_log2", "res_stall"):
        assert key in case.config
    expected = [line.split() for line in model.content_lines(os.path.join(directory, "expected.txt"))]
    assert all(len(fields) == 7 for fields in expected)
    assert sorted(int(fields[0]) for fields in expected) == sorted(item.tag for item in case.packets)
    with open(os.path.join(directory, "manifold.hex")) as handle:
        assert all(len(line.strip()) == 16 for line in handle)


@pytest.mark.parametrize("name", ["timebase", "manifold"])
def test_committed_case_matches_generator(name, tmp_path):
    gen_cases.build(name, str(tmp_path))
    for file_name in os.listdir(tmp_path):
        with open(tmp_path / file_name) as fresh, open(os.path.join(CASES, name, file_name)) as committed:
            assert fresh.read() == committed.read(), file_name


def test_committed_partition_cases_match_generator(tmp_path, monkeypatch):
    shutil.copytree(CASES, tmp_path / "tests" / "cases")
    monkeypatch.setattr(part_cases, "ROOT", str(tmp_path))
    for folder in list(part_cases.TOP_CASES) + list(part_cases.OWN_CASES):
        part_cases.write_bench_case(folder)
        for file_name in os.listdir(tmp_path / "tests" / "cases" / folder):
            if not file_name.startswith("part_") and folder in part_cases.TOP_CASES:
                continue
            with open(tmp_path / "tests" / "cases" / folder / file_name) as fresh, \
                    open(os.path.join(CASES, folder, file_name)) as committed:
                assert fresh.read() == committed.read(), f"{folder}/{file_name}"
