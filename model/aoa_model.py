#!/usr/bin/env python3
"""Bit-exact reference model of the angle-of-arrival estimator."""

import argparse
import math
import os
import sys
from dataclasses import dataclass, field
from functools import lru_cache

# SIZES
ANTENNAS = 4
CHANNELS = 64
CHUNK_SAMPLES = 8
CHUNK_BITS = 20
CHUNK_MASK = (1 << CHUNK_BITS) - 1
CHUNK_CYCLES = 1024
CORE_PERIOD_NS = 7.8125
ENTRIES = 204
LANES = 3
SLOTS_PER_LANE = 40
STEPS = 12
ROWS = 256
MANIFOLD_WORDS = 512


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def field_value(value, bits):
    return value & ((1 << bits) - 1)


# SINE AND COSINE TABLE
COS = [math.floor(32767 * math.cos(2 * math.pi * index / 1024) + 0.5) for index in range(1024)]
SIN = [math.floor(32767 * math.sin(2 * math.pi * index / 1024) + 0.5) for index in range(1024)]


# PHASE GENERATOR
def phase_integer(n, k, wrap, sf):
    """Chirp phase of sample n at bin k, modulo 2^(7+SF)."""
    return (n * n - (n << (3 + sf)) + 16 * k * n - ((wrap * n) << (4 + sf))) & ((1 << (7 + sf)) - 1)


def table_index(th, sf):
    p19 = (th << (12 - sf)) & 0x7FFFF
    return ((p19 + 256) >> 9) & 1023


def wraps(c, sf, b):
    return 1 if c >= (1 << sf) - b else 0


@lru_cache(maxsize=64)
def reference_indices(sf, b):
    """Table indices of the three dechirp references (b-1, b, b+1) for every sample of a symbol."""
    indices = []
    for n in range(8 << sf):
        wrap = wraps(n >> 3, sf, b)
        indices.append(tuple(table_index(phase_integer(n, k, wrap, sf), sf) for k in (b - 1, b, b + 1)))
    return tuple(indices)


# LANE
SHIFTS = (0, 3, 5, 7)
ACC_BITS = 21
RAISE_LIMIT = 1 << 19


@dataclass
class LaneState:
    acc: list = field(default_factory=lambda: [0] * 6)  # lo.I lo.Q peak.I peak.Q hi.I hi.Q
    g: int = 0


@dataclass
class Snapshot:
    exp: int
    t: int
    g: int
    peak_i: int
    peak_q: int
    mag_lo: int
    mag_hi: int

    def words(self, slot, entry, symbol, last, late):
        header = (slot & 0xFF) | (entry & 0xFF) << 8 | (symbol & 0xFF) << 16 | int(last) << 24
        header |= int(late) << 25 | (self.exp & 0xF) << 26
        peak = field_value(self.peak_i, 16) | field_value(self.peak_q, 16) << 16
        neighbors = self.mag_lo | self.mag_hi << 16
        return header, peak, neighbors


def rotate(i, q, index, sh):
    """Rotation by exp(-j*phase) and the scaled product of shift sh."""
    cos_value = COS[index]
    sin_value = SIN[index]
    rounding = 1 << (14 + sh)
    yr = i * cos_value + q * sin_value
    yi = q * cos_value - i * sin_value
    return (yr + rounding) >> (15 + sh), (yi + rounding) >> (15 + sh)


def lane_chunk(state, samples, sf, b, c):
    """Adds the 8 samples of chunk c of a symbol and applies the end-of-chunk raise."""
    references = reference_indices(sf, b)
    acc = state.acc
    sh = SHIFTS[state.g]
    rounding = 1 << (14 + sh)
    total = 15 + sh
    for s, (i, q) in enumerate(samples):
        row = references[8 * c + s]
        for bin_offset in range(3):
            index = row[bin_offset]
            cos_value = COS[index]
            sin_value = SIN[index]
            acc[2 * bin_offset] += (i * cos_value + q * sin_value + rounding) >> total
            acc[2 * bin_offset + 1] += (q * cos_value - i * sin_value + rounding) >> total
        assert max(acc) < 1 << 20 and min(acc) >= -(1 << 20), "accumulator left 21 bits"

    # shift-code raise
    if state.g < 3 and any(value >= RAISE_LIMIT or value < -RAISE_LIMIT for value in acc):
        d = SHIFTS[state.g + 1] - SHIFTS[state.g]
        state.acc = [(value + (1 << (d - 1))) >> d for value in acc]
        state.g += 1
    return state


def mag(u, v):
    big = max(abs(u), abs(v))
    small = min(abs(u), abs(v))
    return big + (small >> 2) + (small >> 3)


def lane_snapshot(state):
    acc = state.acc
    peak_i, peak_q = acc[2], acc[3]
    mag_lo = mag(acc[0], acc[1])
    mag_hi = mag(acc[4], acc[5])
    t = 0
    while not (fits(peak_i >> t, 16) and fits(peak_q >> t, 16) and mag_lo >> t < 1 << 16 and mag_hi >> t < 1 << 16):
        t += 1
    return Snapshot(SHIFTS[state.g] + t, t, state.g, peak_i >> t, peak_q >> t, mag_lo >> t, mag_hi >> t)


def lane_symbol(samples, sf, b):
    """Snapshot of one antenna's symbol: samples are the 8*2^SF (i, q) pairs of the symbol."""
    assert len(samples) == 8 << sf
    state = LaneState()
    for c in range(1 << sf):
        lane_chunk(state, samples[8 * c:8 * c + 8], sf, b, c)
    return lane_snapshot(state)


# PARTITION MESSAGES
def open_late(begin, current):
    """Partition's late rule: the begin chunk lies before the chunk being received."""
    return signed(begin - current, CHUNK_BITS) < 0


def slot_tracks(chunk, begin, symbols, sf):
    return ((chunk - begin) & CHUNK_MASK) < symbols << sf


def chunk_ram_address(chunk, channel, pair):
    return (chunk & 1) << 8 | channel << 2 | pair


def chunk_ram_word(even_sample, odd_sample):
    def pack(sample):
        return field_value(sample[0], 12) | field_value(sample[1], 12) << 12
    return pack(even_sample) | pack(odd_sample) << 24


def chunk_ram_writes(chunk, index):
    """Chunk RAM writes of pass `index` (sample index) of chunk: (address, chunk, channel, pair)."""
    writes = []
    for channel in range(CHANNELS):
        if channel % 2 == 0 and index % 2 == 1:
            writes.append((chunk, channel, index >> 1))
        elif channel % 2 == 1 and index % 2 == 0:
            if index == 0:
                writes.append(((chunk - 1) & CHUNK_MASK, channel, 3))
            else:
                writes.append((chunk, channel, (index - 1) >> 1))
    return [(chunk_ram_address(c, channel, pair), c, channel, pair) for c, channel, pair in writes]


# JOIN
@dataclass
class JoinedSet:
    exp: int
    x: list  # four (I, Q)
    m_lo: int
    m_hi: int
    m_peak: int


def join(snapshots):
    """Aligns the four antennas' snapshots of one symbol to their largest exponent."""
    top = max(snapshot.exp for snapshot in snapshots)
    x = []
    m_lo = m_hi = m_peak = 0
    for snapshot in snapshots:
        shift = top - snapshot.exp
        xi = snapshot.peak_i >> shift
        xq = snapshot.peak_q >> shift
        x.append((xi, xq))
        m_lo += snapshot.mag_lo >> shift
        m_hi += snapshot.mag_hi >> shift
        m_peak += mag(xi, xq)
    assert m_lo < 1 << 18 and m_hi < 1 << 18 and m_peak < 1 << 19
    return JoinedSet(top, x, m_lo, m_hi, m_peak)


# COVARIANCE
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def covariance_products(x):
    """The 16 terms of x x^H: R00..R33, then Re and Im of R01, R02, R03, R12, R13, R23."""
    terms = [xi * xi + xq * xq for xi, xq in x]
    for first, second in PAIRS:
        ai, aq = x[first]
        bi, bq = x[second]
        terms.append(ai * bi + aq * bq)
        terms.append(aq * bi - ai * bq)
    return terms


@dataclass
class CovEntry:
    terms: list = field(default_factory=lambda: [0] * 16)
    x_exp: int = 0
    late: bool = False
    frac: int = 0


def covariance_update(entry, joined, symbol, late=False):
    """Block-exponent update of entry with the set of symbol `symbol` (0 = first tracked)."""
    products = covariance_products(joined.x)
    product_exp = 2 * joined.exp
    if symbol == 0:
        sums = products
        z = product_exp
    else:
        z = max(entry.x_exp - 16, product_exp)
        sums = [((term << 16) >> (z - entry.x_exp + 16)) + (product >> (z - product_exp))
                for term, product in zip(entry.terms, products)]
    r = 0
    while not all(fits(value >> r, 16) for value in sums):
        r += 1
    entry.terms = [value >> r for value in sums]
    entry.x_exp = z + r
    assert entry.x_exp < 64
    entry.late = late if symbol == 0 else (entry.late or late)
    return entry


def time_fraction(m_lo, m_hi, m_peak):
    if m_hi >= m_lo:
        num, sign = m_hi, 1
    else:
        num, sign = m_lo, -1
    den = m_peak + num
    q = 0 if den == 0 else (256 * num + den) // (2 * den)
    q = min(q, 64)
    return min(q, 63) if sign > 0 else -q


def cov_ram_locations(entry):
    """(ram, address) of words W0..W4 of a covariance entry."""
    p = entry >> 1
    if entry % 2 == 0:
        return [(0, 5 * p), (0, 5 * p + 1), (0, 5 * p + 2), (1, 5 * p), (1, 5 * p + 1)]
    return [(0, 5 * p + 3), (0, 5 * p + 4), (1, 5 * p + 2), (1, 5 * p + 3), (1, 5 * p + 4)]


def pack_info(tag, start, b, sf_code, x_exp=0, frac=0, late=False):
    return (tag & 0x7FFF | (start & CHUNK_MASK) << 15 | (b & 0xFFF) << 35 | (sf_code & 7) << 47
            | (x_exp & 0x3F) << 50 | field_value(frac, 7) << 56 | int(late) << 63)


def cov_words(terms, info):
    def pack(values):
        word = 0
        for position, value in enumerate(values):
            word |= field_value(value, 16) << (16 * position)
        return word
    return [pack(terms[0:4]), pack(terms[4:8]), pack(terms[8:12]), pack(terms[12:16]), info]


# EIGEN
def rs_value(mant):
    """floor(2^18 / sqrt(mant) + 0.5), computed exactly."""
    r = (1 << 18) // math.isqrt(mant) + 2
    while r > 0 and (2 * r - 1) ** 2 * mant > 1 << 38:
        r -= 1
    return r


RS_TABLE = [0] * 64 + [rs_value(mant) for mant in range(64, 256)]


def hermitian(terms):
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        matrix[i][i] = (terms[i], 0)
    for position, (first, second) in enumerate(PAIRS):
        re, im = terms[4 + 2 * position], terms[5 + 2 * position]
        matrix[first][second] = (re, im)
        matrix[second][first] = (re, -im)
    return matrix


def eigen_step(matrix, v):
    """One power-iteration step: (new v, weak, trace) with trace = (w, sh, n2, e, mant)."""
    w = []
    for row in matrix:
        re = im = 0
        for (rr, ri), (vr, vi) in zip(row, v):
            re += rr * vr - ri * vi
            im += rr * vi + ri * vr
        w.append((re, im))
    components = [value for pair in w for value in pair]
    for value in components:
        assert fits(value, 35)
    peak = max(abs(value) for value in components)
    if peak == 0:
        return list(v), True, (w, None, None, None, None)
    sh = peak.bit_length() - 14
    u = [value >> sh if sh >= 0 else value << -sh for value in components]
    n2 = sum(value * value for value in u)
    assert 1 << 26 <= n2 <= 1 << 31
    if n2 < 1 << 28:
        e = 20
    elif n2 < 1 << 30:
        e = 22
    else:
        e = 24
    mant = n2 >> e
    assert 64 <= mant < 256
    s = 4 + e // 2
    scaled = [(value * RS_TABLE[mant] + (1 << (s - 1))) >> s for value in u]
    for value in scaled:
        assert fits(value, 16)
    return [(scaled[2 * i], scaled[2 * i + 1]) for i in range(4)], False, (w, sh, n2, e, mant)


def start_vector(terms):
    """16384 at the antenna of the largest diagonal term, the lowest antenna on a tie."""
    k = max(range(ANTENNAS), key=lambda antenna: terms[antenna])
    return [(16384, 0) if antenna == k else (0, 0) for antenna in range(ANTENNAS)]


def eigen(terms):
    """Principal eigenvector of the entry's 16 terms after 12 steps: (v, weak)."""
    matrix = hermitian(terms)
    v = start_vector(terms)
    weak = False
    for _ in range(STEPS):
        v, zero, _trace = eigen_step(matrix, v)
        weak = weak or zero
    return v, weak


# SEARCH
def manifold_rows(words):
    rows = []
    for row in range(ROWS):
        low, high = words[2 * row], words[2 * row + 1]
        elements = []
        for word in (low, high):
            elements.append((signed(word, 16), signed(word >> 16, 16)))
            elements.append((signed(word >> 32, 16), signed(word >> 48, 16)))
        rows.append(elements)
    return rows


def row_score(row, v):
    re = im = 0
    for (mi, mq), (vi, vq) in zip(row, v):
        re += mi * vi + mq * vq
        im += mi * vq - mq * vi
    sr = re >> 16
    si = im >> 16
    return sr * sr + si * si


def search(v, rows):
    """Row of the largest score; the lowest row wins a tie."""
    best_row = 0
    best_score = -1
    for index, row in enumerate(rows):
        score = row_score(row, v)
        if score > best_score:
            best_row, best_score = index, score
    return best_row


# TIME
def arrival_offset(b, sf):
    n = 1 << sf
    return (n - b) % n


def arrival_a128(start, b, sf, frac):
    return 128 * (start + arrival_offset(b, sf)) - frac


def ratio_update(t_now, t_window_start, window_log2):
    ratio = ((t_now - t_window_start) & 0xFFFFFFFF) << (16 - window_log2)
    return min(ratio, (1 << 25) - 1)


def time_convert(start, b, sf, frac, anchor_chunk, anchor_time, ratio):
    d = signed(start - anchor_chunk, CHUNK_BITS)
    a = 128 * (d + arrival_offset(b, sf)) - frac
    return (anchor_time + ((a * ratio + (1 << 22)) >> 23)) & 0xFFFFFFFF


# DESCRIPTOR INTAKE
def intake(start, sf, symbols_minus1, chunk_now):
    """Begin rule: (late, k, begin) for a descriptor accepted while chunk_now is current."""
    n = 1 << sf
    gap = signed(start - chunk_now, CHUNK_BITS) - 2
    k = 0 if gap >= 0 else (-gap + n - 1) // n
    begin = (start + k * n) & CHUNK_MASK
    return k > symbols_minus1, k, begin


def pack_descriptor(channel, sf_code, start, b, symbols_minus1, tag):
    return (channel & 0x3F | (sf_code & 7) << 6 | (start & CHUNK_MASK) << 9 | (b & 0xFFF) << 29
            | (symbols_minus1 & 0xFF) << 41 | (tag & 0x7FFF) << 49)


def pack_open(slot, entry, channel, sf_code, b, symbols_minus1, begin):
    marked_bin = 1 << (sf_code + 5) | b & ((1 << (sf_code + 5)) - 1)
    return (slot & 0xFF | (entry & 0xFF) << 8 | (channel & 0x3F) << 16 | marked_bin << 22
            | (symbols_minus1 & 0xFF) << 35 | (begin & CHUNK_MASK) << 43)



def pack_result(tag, late=False, angle=0, time=0, time_flag=False, link_flag=False, weak=False):
    return (tag & 0x7FFF | int(late) << 15 | (angle & 0xFF) << 16 | (time & 0xFFFFFFFF) << 24
            | int(time_flag) << 56 | int(link_flag) << 57 | int(weak) << 58)


def unpack_result(word):
    return {
        "tag": word & 0x7FFF,
        "late": word >> 15 & 1,
        "angle": word >> 16 & 0xFF,
        "time": word >> 24 & 0xFFFFFFFF,
        "time_flag": word >> 56 & 1,
        "link_flag": word >> 57 & 1,
        "weak": word >> 58 & 1,
    }


# ERROR COUNTS
# ERRORS[15:0] counts late descriptors and ERRORS[31:16] link errors. From release 1.2 a
# write clears a count only when its own bit (0 or 16) of the data is 1.
ERRORS_LATE_CLEAR_BIT = 0
ERRORS_LINK_CLEAR_BIT = 16
ERRORS_COUNT_MAX = 0xFFFF


def count_cycle(count, event, clear):
    """A count after one core cycle: the clear acts first, then the event, up to 0xFFFF."""
    count = 0 if clear else count
    return min(count + int(event), ERRORS_COUNT_MAX)


def errors_cycle(errors, late_event=False, link_event=False, write=None):
    """ERRORS after one core cycle with its events and the data of a write to it, if any."""
    late_clear = write is not None and bool(write >> ERRORS_LATE_CLEAR_BIT & 1)
    link_clear = write is not None and bool(write >> ERRORS_LINK_CLEAR_BIT & 1)
    late = count_cycle(errors & 0xFFFF, late_event, late_clear)
    link = count_cycle(errors >> 16 & 0xFFFF, link_event, link_clear)
    return link << 16 | late


# NOISE
def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


class Jump:
    """A fixed number of xorshift steps as a GF(2) matrix, applied with byte tables."""

    def __init__(self, columns):
        self.columns = columns
        self.tables = []
        for byte in range(4):
            table = [0] * 256
            for value in range(1, 256):
                low = value & -value
                table[value] = table[value ^ low] ^ columns[8 * byte + low.bit_length() - 1]
            self.tables.append(table)

    def __call__(self, state):
        t = self.tables
        return t[0][state & 255] ^ t[1][state >> 8 & 255] ^ t[2][state >> 16 & 255] ^ t[3][state >> 24]

    def then(self, other):
        return Jump([other(column) for column in self.columns])

    @staticmethod
    def steps(count):
        result = Jump([1 << bit for bit in range(32)])
        power = Jump([xorshift(1 << bit) for bit in range(32)])
        while count:
            if count & 1:
                result = result.then(power)
            power = power.then(power)
            count >>= 1
        return result


ROW_STEPS = CHANNELS * ANTENNAS * 2


class Noise:
    """Section 11 noise: 8 values per sample slot, antenna 0..3, I then Q."""

    def __init__(self, seed, bits):
        assert seed != 0
        self.seed = seed & 0xFFFFFFFF
        self.bits = bits
        self.row_jump = Jump.steps(ROW_STEPS)
        self.channel_jumps = {}
        self.row_powers = [self.row_jump]
        self.rows = {}

    def row_state(self, g):
        state = self.rows.get(g)
        if state is not None:
            return state
        previous = self.rows.get(g - 1)
        if previous is not None:
            state = self.row_jump(previous)
        else:
            state = self.seed
            remaining = g
            level = 0
            while remaining:
                while level >= len(self.row_powers):
                    last = self.row_powers[-1]
                    self.row_powers.append(last.then(last))
                if remaining & 1:
                    state = self.row_powers[level](state)
                remaining >>= 1
                level += 1
        if len(self.rows) > 4096:
            self.rows.clear()
        self.rows[g] = state
        return state

    def values(self, g, channel):
        jump = self.channel_jumps.get(channel)
        if jump is None:
            jump = self.channel_jumps[channel] = Jump.steps(channel * ANTENNAS * 2)
        state = jump(self.row_state(g))
        mask = (1 << self.bits) - 1
        half = 1 << (self.bits - 1)
        result = []
        for _ in range(ANTENNAS * 2):
            state = xorshift(state)
            result.append(((state >> 16) & mask) - half)
        return result


def noise_sequence(seed, bits, rows):
    """Plain sequential noise of the first rows of a stream: [row][channel][8 values]."""
    state = seed
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    stream = []
    for _ in range(rows):
        row = []
        for _channel in range(CHANNELS):
            values = []
            for _ in range(ANTENNAS * 2):
                state = xorshift(state)
                values.append(((state >> 16) & mask) - half)
            row.append(values)
        stream.append(row)
    return stream


# CASE FILES
@dataclass
class Packet:
    send_chunk: int
    channel: int
    sf_code: int
    start: int
    bin: int
    symbols_minus1: int
    tag: int
    amp: int
    phases: tuple
    delay: int
    silent: int = 0   # antennas held at exactly 0, one bit each

    @property
    def sf(self):
        return self.sf_code + 5

    def line(self):
        values = [self.send_chunk, self.channel, self.sf_code, self.start, self.bin, self.symbols_minus1,
                  self.tag, self.amp, *self.phases, self.delay]
        if self.silent:
            values.append(self.silent)
        return " ".join(str(value) for value in values)

    @staticmethod
    def parse(line):
        values = [int(word) for word in line.split()]
        assert len(values) in (13, 14)
        return Packet(*values[:8], tuple(values[8:12]), *values[12:])


@dataclass
class Case:
    config: dict
    manifold: list
    packets: list


def content_lines(path):
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                yield line


def read_config(path):
    config = {}
    for line in content_lines(path):
        key, _, value = line.partition(" ")
        value = value.strip()
        config[key] = int(value) if value.lstrip("-").isdigit() else value
    return config


def read_manifold(path):
    words = [int(line, 16) for line in content_lines(path)]
    assert len(words) == MANIFOLD_WORDS
    return words


def read_case(directory):
    config = read_config(os.path.join(directory, "config.txt"))
    manifold = read_manifold(os.path.join(directory, "manifold.hex"))
    packets = [Packet.parse(line) for line in content_lines(os.path.join(directory, "packets.txt"))]
    return Case(config, manifold, packets)


# STIMULUS
class Stimulus:
    """Sample streams of section 11: packets on a channel add up, then noise, then saturation."""

    def __init__(self, config, packets):
        bits = config.get("noise_bits", 0)
        self.noise = Noise(config.get("seed", 1), bits) if bits > 0 else None
        listed = config.get("noise_channels")
        if listed is None:
            self.noise_channels = set(range(CHANNELS))
        else:
            self.noise_channels = {int(word) for word in str(listed).split(",")}
        self.by_channel = {}
        for packet in packets:
            self.by_channel.setdefault(packet.channel, []).append(packet)

    @staticmethod
    def packet_span(packet):
        n = 1 << packet.sf
        first = 8 * packet.start + packet.delay
        return first, first + 8 * n * (packet.symbols_minus1 + 1)

    def samples(self, channel, first, count):
        """Four lists (antenna 0..3) of (i, q) for per-channel sample indices first..first+count-1."""
        total = [[0] * (2 * count) for _ in range(ANTENNAS)]
        for packet in self.by_channel.get(channel, []):
            sf = packet.sf
            n_symbol = 8 << sf
            low, high = self.packet_span(packet)
            low = max(low, first)
            high = min(high, first + count)
            for g in range(low, high):
                n = (g - 8 * packet.start - packet.delay) % n_symbol
                wrap = 1 if (n >> 3) >= (1 << sf) - packet.bin else 0
                base = table_index(phase_integer(n, packet.bin, wrap, sf), sf)
                position = 2 * (g - first)
                for antenna in range(ANTENNAS):
                    if packet.silent >> antenna & 1:
                        continue
                    index = (base + packet.phases[antenna]) & 1023
                    values = total[antenna]
                    values[position] += (packet.amp * COS[index] + (1 << 14)) >> 15
                    values[position + 1] += (packet.amp * SIN[index] + (1 << 14)) >> 15
        if self.noise is not None and channel in self.noise_channels:
            for g in range(first, first + count):
                noise = self.noise.values(g, channel)
                position = 2 * (g - first)
                for antenna in range(ANTENNAS):
                    total[antenna][position] += noise[2 * antenna]
                    total[antenna][position + 1] += noise[2 * antenna + 1]
        result = []
        for values in total:
            clipped = [min(max(value, -2048), 2047) for value in values]
            result.append(list(zip(clipped[0::2], clipped[1::2])))
        return result


# WHOLE CASE
@dataclass
class Result:
    tag: int
    late: bool
    angle: int = 0
    frac: int = 0
    link_flag: bool = False
    weak: bool = False
    a128: int = 0
    begin: int = 0
    tracked: int = 0
    end_chunk: int = 0
    v: list = None
    entry: CovEntry = None

    def line(self):
        return f"{self.tag} {int(self.late)} {self.angle} {self.frac} {int(self.link_flag)} {int(self.weak)} {self.a128}"


def packet_result(packet, stimulus, rows, chunk_now):
    """Result of one packet whose descriptor is accepted while chunk_now is current."""
    sf = packet.sf
    n = 1 << sf
    b = packet.bin % n
    late, k, begin = intake(packet.start, sf, packet.symbols_minus1, chunk_now)
    if late:
        return Result(packet.tag, True)
    tracked = packet.symbols_minus1 + 1 - k
    entry = CovEntry()
    joined = None
    for symbol in range(tracked):
        first_chunk = begin + symbol * n
        streams = stimulus.samples(packet.channel, 8 * first_chunk, 8 * n)
        snapshots = [lane_symbol(stream, sf, b) for stream in streams]
        joined = join(snapshots)
        covariance_update(entry, joined, symbol)
    entry.frac = time_fraction(joined.m_lo, joined.m_hi, joined.m_peak)
    v, weak = eigen(entry.terms)
    angle = search(v, rows)
    return Result(packet.tag, False, angle, entry.frac, False, weak,
                  arrival_a128(packet.start, b, sf, entry.frac), begin, tracked,
                  begin + tracked * n - 1, v, entry)


def run_case(case, accepted=None, manifold=None):
    """Results of every packet in list order; accepted maps a tag to its chunk_now at acceptance."""
    stimulus = Stimulus(case.config, case.packets)
    rows = manifold_rows(manifold if manifold is not None else case.manifold)
    accepted = accepted or {}
    return [packet_result(packet, stimulus, rows, accepted.get(packet.tag, packet.send_chunk))
            for packet in case.packets]


# FIGURES
SEARCH_CYCLES_PER_PACKET = 264
EIGEN_CYCLES = 200
TAIL_CYCLES = 2000
DEADLINE_CYCLES = 76800


def report_cycles_estimate(packets):
    """Cycles from the chunk after the burst's last symbol to its last result."""
    pairs = (packets + 1) // 2
    return TAIL_CYCLES + 2 * EIGEN_CYCLES + pairs * 2 * SEARCH_CYCLES_PER_PACKET


def lane_unscaled(samples, sf, b):
    """The same dechirp with shift 0 throughout and unbounded accumulators."""
    references = reference_indices(sf, b)
    acc = [0] * 6
    for n, (i, q) in enumerate(samples):
        for bin_offset, index in enumerate(references[n]):
            zr, zi = rotate(i, q, index, 0)
            acc[2 * bin_offset] += zr
            acc[2 * bin_offset + 1] += zi
    return acc


def accumulator_loss(amp, noise_bits, trials, sf=12, b=1000):
    """SNR loss of the shift-code accumulation and of the snapshot against an unscaled one."""
    n = 1 << sf
    error_acc = error_snap = signal = 0.0
    codes = []
    for trial in range(trials):
        phases = tuple((trial * 97 + 211 * antenna) % 1024 for antenna in range(ANTENNAS))
        packet = Packet(0, 3, sf - 5, 0, b, 0, 1, amp, phases, 0)
        config = {"seed": 0x1234567 + 7919 * trial, "noise_bits": noise_bits}
        stream = Stimulus(config, [packet]).samples(3, 0, 8 * n)[0]
        state = LaneState()
        for c in range(n):
            lane_chunk(state, stream[8 * c:8 * c + 8], sf, b, c)
        snapshot = lane_snapshot(state)
        reference = lane_unscaled(stream, sf, b)
        scale = 1 << SHIFTS[state.g]
        codes.append(state.g)
        acc_i, acc_q = state.acc[2] * scale, state.acc[3] * scale
        snap_i, snap_q = snapshot.peak_i << snapshot.exp, snapshot.peak_q << snapshot.exp
        error_acc += (acc_i - reference[2]) ** 2 + (acc_q - reference[3]) ** 2
        error_snap += (snap_i - reference[2]) ** 2 + (snap_q - reference[3]) ** 2
        signal += reference[2] ** 2 + reference[3] ** 2
    error_acc /= trials
    error_snap /= trials
    signal /= trials

    # input noise at the accumulator: 12-bit rounding plus the added noise, both components
    variance = 1 / 12 + (((1 << (2 * noise_bits)) - 1) / 12 if noise_bits else 0)
    floor = 2 * variance * 8 * n
    return {
        "amp": amp,
        "noise_bits": noise_bits,
        "g": max(codes),
        "snr_unscaled_db": 10 * math.log10(signal / floor),
        "loss_acc_db": 10 * math.log10(1 + error_acc / floor),
        "loss_snap_db": 10 * math.log10(1 + error_snap / floor),
        "snr_snap_db": 10 * math.log10(signal / (floor + error_snap)),
    }


# COMMAND LINE
def figure_lines():
    lines = ["# Generated by model/aoa_model.py (python3 model/aoa_model.py figures)."]
    lines.append("")
    lines.append("Workload deadline estimate (deadline 600 us = 76800 cycles)")
    lines.append(f"  search {SEARCH_CYCLES_PER_PACKET} cycles a packet, two packets a sweep; "
                 f"eigen {EIGEN_CYCLES} cycles a packet, overlapped after the first pair; "
                 f"last chunk and snapshots {TAIL_CYCLES} cycles")
    for lanes in (3, 4):
        packets = SLOTS_PER_LANE * lanes
        cycles = report_cycles_estimate(packets)
        micro = cycles * CORE_PERIOD_NS / 1000
        lines.append(f"  LANES = {lanes}: {packets} packets, report_cycles {cycles}, "
                     f"{micro:.1f} us, {100 * cycles / DEADLINE_CYCLES:.0f}% of the deadline")
    lines.append("")
    lines.append("SF12 accumulator loss against an unscaled accumulation (peak bin, 4 trials each)")
    lines.append("  The noise floor is the input's own noise (12-bit rounding plus the added noise) summed over")
    lines.append("  the symbol. Without noise the scaled products round the same way on every sample, so their")
    lines.append("  error adds coherently and sets the full-scale tone's SNR.")
    lines.append("  amp  noise_bits  final_g  snr_unscaled_db  loss_acc_db  loss_snapshot_db  snr_snapshot_db")
    for amp, bits in ((2047, 0), (200, 5), (6, 5)):
        figure = accumulator_loss(amp, bits, 4)
        lines.append(f"  {amp:4d}  {bits:10d}  {figure['g']:7d}  {figure['snr_unscaled_db']:15.1f}  "
                     f"{figure['loss_acc_db']:11.2f}  {figure['loss_snap_db']:16.2f}  {figure['snr_snap_db']:15.1f}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the angle-of-arrival estimator")
    commands = parser.add_subparsers(dest="command", required=True)
    case_command = commands.add_parser("case", help="compute the expected results of a case folder")
    case_command.add_argument("directory")
    case_command.add_argument("--manifold", help="manifold file to use instead of manifold.hex")
    case_command.add_argument("--check", action="store_true", help="compare with expected.txt")
    figures_command = commands.add_parser("figures", help="print the deadline and SF12 figures")
    figures_command.add_argument("-o", "--output")
    arguments = parser.parse_args(argv)

    if arguments.command == "figures":
        text = "\n".join(figure_lines()) + "\n"
        if arguments.output:
            with open(arguments.output, "w") as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
        return 0

    case = read_case(arguments.directory)
    manifold = read_manifold(arguments.manifold) if arguments.manifold else None
    results = sorted(run_case(case, manifold=manifold), key=lambda result: result.tag)
    lines = [result.line() for result in results]
    if not arguments.check:
        print("\n".join(lines))
        return 0
    expected = list(content_lines(os.path.join(arguments.directory, "expected.txt")))
    misses = [(seen, wanted) for seen, wanted in zip(lines, expected) if seen != wanted]
    if len(lines) != len(expected):
        misses.append((f"{len(lines)} results", f"{len(expected)} lines"))
    for seen, wanted in misses:
        print(f"MISMATCH model '{seen}' file '{wanted}'")
    print(f"{len(lines) - len(misses)} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
