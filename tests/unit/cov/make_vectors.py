#!/usr/bin/env python3
"""Writes the stimulus and expected values of the join and covariance unit bench.

Every covariance entry gets a packet of 1 to 6 symbols, all opened before the first set,
so all 204 entries are in use at once and their sets interleave. Some entries are opened
again after their first packet was read. Antenna exponents are mixed, values span every
magnitude, and a few middle sets carry a mismatching header or late bits. The bench reads
the files with $readmemh from the folder given as +vectors=DIR.
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import aoa_model as model  # noqa: E402

ENTRIES = model.ENTRIES
EVENT_WORDS = 13
KIND_SET = 1
KIND_INFO = 2


def random_value(rng, bits, signed):
    scale = rng.choice([0, 1, 2, 4, 8, bits - 2, bits - 1, bits - 1, bits])
    width = max(1, bits - scale)
    if rng.random() < 0.04:
        return -(1 << (bits - 1)) if signed else (1 << bits) - 1
    if signed:
        return rng.randrange(-(1 << (width - 1)), 1 << (width - 1))
    return rng.randrange(0, 1 << width)


def random_snapshot(rng, exp_base):
    exp = min(12, max(0, exp_base + rng.choice([0, 0, 0, -1, -2, -5, 1, 3])))
    if rng.random() < 0.03:
        return model.Snapshot(exp, 0, 0, 0, 0, 0, 0)
    return model.Snapshot(exp, 0, 0, random_value(rng, 16, True), random_value(rng, 16, True),
                          random_value(rng, 16, False), random_value(rng, 16, False))


class Packet:
    def __init__(self, rng, entry):
        self.entry = entry
        self.slot = rng.randrange(0, 120)
        self.symbols = rng.choice([1, 2, 3, 4, 5, 6])
        self.info = model.pack_info(rng.randrange(1 << 15), rng.randrange(1 << 20),
                                    rng.randrange(1 << 12), rng.randrange(8))
        self.next_symbol = 0
        self.exp_base = rng.randrange(0, 13)


def mismatch(rng, header):
    field = rng.choice([(0, 8), (8, 8), (16, 8), (24, 1)])
    lsb, bits = field
    flip = rng.randrange(1, 1 << bits) << lsb
    return header ^ flip


def build(seed, reopen_count):
    rng = random.Random(seed)
    events = []
    joined = []
    freed = []
    ended = []
    ended_words = []
    link_errors = 0
    state = {}
    info = {}
    reads_done = {entry: 0 for entry in range(ENTRIES)}

    def info_event(packet, wait_reads, hold):
        word0 = KIND_INFO << 28 | wait_reads << 16 | int(hold) << 8 | packet.entry
        events.append([word0, packet.info & 0xFFFFFFFF, packet.info >> 32] + [0] * 10)
        state[packet.entry] = model.CovEntry()
        info[packet.entry] = packet.info

    def set_event(packet):
        nonlocal link_errors
        symbol = packet.next_symbol
        last = symbol == packet.symbols - 1
        snapshots = [random_snapshot(rng, packet.exp_base) for _ in range(4)]
        lates = [rng.random() < 0.03 for _ in range(4)]
        words = []
        for antenna in range(4):
            words.extend(snapshots[antenna].words(packet.slot, packet.entry, symbol, last, lates[antenna]))
        bad = 0 < symbol and not last and rng.random() < 0.08
        if bad:
            antenna = rng.randrange(4)
            words[3 * antenna] = mismatch(rng, words[3 * antenna])
        events.append([KIND_SET << 28] + words)
        packet.next_symbol += 1
        if bad:
            link_errors += 1
            return False
        late = any(lates)
        link_errors += int(late)
        joined_set = model.join(snapshots)
        exp = joined_set.exp
        x = 0
        for antenna, (xi, xq) in enumerate(joined_set.x):
            x |= (model.field_value(xi, 16) | model.field_value(xq, 16) << 16) << (32 * antenna)
        line = (packet.entry << 200 | symbol << 192 | int(last) << 191 | int(late) << 190 | exp << 186
                | x << 58 | joined_set.m_lo << 40 | joined_set.m_hi << 22 | joined_set.m_peak << 3)
        joined.append(line)
        entry_state = model.covariance_update(state[packet.entry], joined_set, symbol, late)
        if last:
            entry_state.frac = model.time_fraction(joined_set.m_lo, joined_set.m_hi, joined_set.m_peak)
            freed.append(packet.slot)
            ended.append(packet.entry)
            ended_words.extend(entry_words(packet.entry))
        return last

    def entry_words(entry):
        entry_state = state[entry]
        word4 = info[entry] & ((1 << 50) - 1)
        word4 |= entry_state.x_exp << 50 | model.field_value(entry_state.frac, 7) << 56
        word4 |= int(entry_state.late) << 63
        return model.cov_words(entry_state.terms, word4)

    # every entry open at once
    packets = [Packet(rng, entry) for entry in range(ENTRIES)]
    for packet in packets:
        info_event(packet, 0, packet is packets[-1])
    second = set(rng.sample(range(ENTRIES), reopen_count))

    # interleaved symbols, with back-to-back sets of one entry now and then
    active = list(packets)
    while active:
        rng.shuffle(active)
        if rng.random() < 0.3:
            active.sort(key=lambda packet: packet.entry >= 170)
        still = []
        index = 0
        while index < len(active):
            packet = active[index]
            repeat = rng.random() < 0.05
            ended_now = set_event(packet)
            if repeat and not ended_now:
                ended_now = set_event(packet)
            if ended_now:
                reads_done[packet.entry] += 1
                if packet.entry in second:
                    second.discard(packet.entry)
                    again = Packet(rng, packet.entry)
                    info_event(again, reads_done[packet.entry], True)
                    still.append(again)
            else:
                still.append(packet)
            index += 1
        active = still

    final = []
    for entry in range(ENTRIES):
        final.extend(entry_words(entry))
    counts = [len(events), len(joined), len(freed), len(ended), link_errors]
    return events, joined, freed, ended, ended_words, final, counts


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reopen", type=int, default=40, help="entries opened a second time")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args(argv)

    events, joined, freed, ended, ended_words, final, counts = build(arguments.seed, arguments.reopen)
    os.makedirs(arguments.output, exist_ok=True)
    write_hex(os.path.join(arguments.output, "events.hex"),
              [word for event in events for word in event], 8)
    write_hex(os.path.join(arguments.output, "joined.hex"), joined, 52)
    write_hex(os.path.join(arguments.output, "freed.hex"), freed, 2)
    write_hex(os.path.join(arguments.output, "ended.hex"), ended, 2)
    write_hex(os.path.join(arguments.output, "ended_words.hex"), ended_words, 16)
    write_hex(os.path.join(arguments.output, "final.hex"), final, 16)
    write_hex(os.path.join(arguments.output, "counts.hex"), counts, 8)
    print(f"{counts[0]} events, {counts[1]} sets joined, {counts[3]} packets ended, "
          f"{counts[4]} link errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
