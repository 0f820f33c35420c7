#!/usr/bin/env python3
"""Stimulus and expected snapshot words of the partition unit bench, from the reference model."""

import argparse
import os
import sys
from dataclasses import dataclass

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import aoa_model as model  # noqa: E402

CHUNK_MASK = (1 << 20) - 1


@dataclass
class Track:
    slot: int
    entry: int
    channel: int
    sf_code: int
    bin: int
    symbols_minus1: int
    begin: int
    open_chunk: int      # the bench offers the open once this chunk is current
    amp: int
    phase: int
    delay: int

    @property
    def sf(self):
        return self.sf_code + 5

    def open_word(self):
        return model.pack_open(self.slot, self.entry, self.channel, self.sf_code, self.bin,
                               self.symbols_minus1, self.begin)

    def last_chunk(self):
        return self.begin + ((self.symbols_minus1 + 1) << self.sf) - 1


# CASES
# short: SF5 and SF7 at high peak bins (the frequency wrap), bin 0, two packets on one
# channel, noise, and opens offered long before or one chunk before their begin chunk.
# raise: a full-scale SF10 tone that takes the shift code to 3, next to a weak SF9 one.
# sf12: one full-scale SF12 symbol (4096 chunks, about 4.2 million cycles).
# full: all 120 slots at once, SF5 and SF6, every slot ending its symbols in the same chunk.
# held: 85 SF5 slots end in chunk 33 while snap_ready is held low, so all 85 snapshots wait
# in the FIFO at once. Then two late opens in chunk 37: slot 38 (lane 2), whose range ended long
# ago, and an SF11 slot on lane 1 that joins its symbol three chunks before the end.
CASES = {
    "short": {
        "chunks": 300,
        "seed": 0x2545F491,
        "noise_bits": 4,
        "tracks": [
            Track(0, 10, 5, 0, 30, 2, 3, 0, 1500, 100, 3),
            Track(1, 11, 9, 2, 127, 1, 8, 6, 1200, 700, 0),
            Track(2, 12, 63, 0, 0, 4, 40, 38, 900, 300, 5),
            Track(4, 13, 5, 1, 61, 3, 20, 19, 600, 5, 1),
            Track(7, 14, 0, 2, 64, 0, 100, 2, 2047, 512, 7),
            Track(119, 15, 33, 0, 31, 7, 4, 1, 300, 900, 2),
            Track(60, 16, 32, 1, 1, 1, 150, 140, 2000, 64, 0),
            Track(5, 17, 9, 0, 17, 1, 200, 198, 100, 0, 4),
        ],
    },
    "raise": {
        "chunks": 1100,
        "seed": 0x1F2E3D4C,
        "noise_bits": 3,
        "tracks": [
            Track(3, 20, 17, 5, 900, 0, 10, 2, 2047, 0, 0),
            Track(8, 21, 18, 4, 511, 1, 12, 3, 2047, 333, 6),
            Track(118, 22, 17, 0, 9, 9, 500, 450, 40, 17, 0),
        ],
    },
    "sf12": {
        "chunks": 4110,
        "seed": 0x600DF00D,
        "noise_bits": 0,
        "tracks": [
            Track(6, 30, 40, 7, 4095, 0, 5, 1, 2047, 200, 0),
        ],
    },
    "full": {
        "chunks": 140,
        "seed": 0x0BADCAFE,
        "noise_bits": 5,
        "tracks": [
            Track(slot, slot % 200, (slot * 7) % 64, slot % 2, (slot * 13) % (32 << (slot % 2)), 1,
                  8 if slot % 2 else 40, slot // 24, 200 + 15 * slot, (slot * 37) % 1024, slot % 8)
            for slot in range(120)
        ],
    },
    "held": {
        "chunks": 42,
        "seed": 0x51A7E0F5,
        "noise_bits": 4,
        "hold": (34, 36),
        "tracks": [
            Track(slot, 100 + slot, slot % 64, 0, (slot * 7) % 32, 0, 2, 0, 300 + 20 * slot, (slot * 53) % 1024, slot % 8)
            for slot in range(85)
        ] + [
            Track(38, 7, 12, 0, 5, 0, 3, 37, 1800, 0, 0),
            Track(85, 9, 50, 6, 700, 0, 37 - 2046, 37, 2047, 250, 3),
        ],
    },
}


def stream_packets(tracks):
    packets = []
    for track in tracks:
        phases = (track.phase, 0, 0, 0)
        packets.append(model.Packet(0, track.channel, track.sf_code, track.begin, track.bin,
                                    track.symbols_minus1, track.slot, track.amp, phases, track.delay))
    return packets


def expected_words(tracks, stimulus, chunks):
    events = []
    for track in tracks:
        n = 1 << track.sf
        late = track.begin < track.open_chunk
        # The bench offers an open as its chunk begins, before the lane window of the chunk
        # before starts, so a late open is first processed in that chunk.
        first = max(track.begin, track.open_chunk - 1) if late else track.begin
        if first > track.last_chunk():
            empty = model.lane_snapshot(model.LaneState())
            events.append((first, track.slot, empty.words(track.slot, track.entry, track.symbols_minus1, True, True), 0))
            continue
        assert track.last_chunk() <= chunks - 3, "track ends too close to the end of the stream"
        state = model.LaneState()
        for c in range(first, track.last_chunk() + 1):
            offset = c - track.begin
            cs = offset % n
            symbol = offset // n
            if cs == 0 or c == first:
                state = model.LaneState()
            samples = stimulus.samples(track.channel, 8 * c, 8)[0]
            model.lane_chunk(state, samples, track.sf, track.bin, cs)
            if cs == n - 1:
                snapshot = model.lane_snapshot(state)
                last = symbol == track.symbols_minus1
                words = snapshot.words(track.slot, track.entry, symbol, last, late)
                events.append((c, track.slot, words, snapshot.g))
    events.sort(key=lambda event: (event[0], event[1]))
    return events


def write_case(name, directory):
    case = CASES[name]
    tracks = case["tracks"]
    chunks = case["chunks"]
    config = {"seed": case["seed"], "noise_bits": case["noise_bits"]}
    stimulus = model.Stimulus(config, stream_packets(tracks))
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        for c in range(chunks):
            columns = [stimulus.samples(channel, 8 * c, 8)[0] for channel in range(64)]
            for index in range(8):
                for channel in range(64):
                    i, q = columns[channel][index]
                    handle.write(f"{(q & 0xFFF) << 12 | (i & 0xFFF):06x}\n")

    opens = sorted(tracks, key=lambda track: track.open_chunk)
    with open(os.path.join(directory, "opens.hex"), "w") as handle:
        for track in opens:
            handle.write(f"{track.open_chunk:08x}{track.open_word():016x}\n")

    events = expected_words(tracks, stimulus, chunks)
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        for _, _, words, _ in events:
            for word in words:
                handle.write(f"{word:08x}\n")

    hold_from, hold_to = case.get("hold", (-1, -1))
    with open(os.path.join(directory, "settings.txt"), "w") as handle:
        handle.write(f"samples {chunks * 512}\nopens {len(opens)}\nexpected {3 * len(events)}\n")
        handle.write(f"hold_from {hold_from}\nhold_to {hold_to}\n")

    codes = sorted({event[3] for event in events})
    print(f"{name}: {chunks} chunks, {len(tracks)} slots, {len(events)} snapshots, shift codes {codes}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("directory")
    arguments = parser.parse_args()
    write_case(arguments.case, arguments.directory)


if __name__ == "__main__":
    main()
