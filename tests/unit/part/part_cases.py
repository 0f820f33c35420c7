#!/usr/bin/env python3
"""Stimulus and expected snapshot words of the partition benches, from the reference model.

With a case name and a folder, writes the unit bench's files (samples.hex, opens.hex,
expected.hex, settings.txt). With --bench, writes the partition sign-off bench's files into
tests/cases: part_opens.hex, part_expected.hex and part_settings.txt beside the top's cases,
which give the partition the same packets as antenna 0, and whole folders for the
partition's own cases (config.txt and packets.txt as well).
"""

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
    offset: int = 0      # chunk number less stream chunk, once the bench has moved the count

    @property
    def sf(self):
        return self.sf_code + 5

    def open_word(self):
        return model.pack_open(self.slot, self.entry, self.channel, self.sf_code, self.bin,
                               self.symbols_minus1, self.begin)

    def last_chunk(self):
        return self.begin + ((self.symbols_minus1 + 1) << self.sf) - 1

    def last_stream_chunk(self):
        return self.last_chunk() - self.offset


# CASES
# short: SF5 and SF7 at high peak bins (the frequency wrap), bin 0, two packets on one
# channel, noise, and opens offered long before or one chunk before their begin chunk.
# raise: a full-scale SF10 tone that takes the shift code to 3, next to a weak SF9 one.
# sf12: one full-scale SF12 symbol (4096 chunks, about 4.2 million cycles).
# full: all 120 slots at once, SF5 and SF6, every slot ending its symbols in the same chunk.
# held: 85 SF5 slots end in chunk 33 while snap_ready is held low, so all 85 snapshots wait
# in the FIFO at once. Then two late opens in chunk 37: slot 38 (lane 2), whose range ended long
# ago, and an SF11 slot on lane 1 that joins its symbol three chunks before the end.
# far: opens whose begin chunk lies 32,800, 65,541, 65,526 and 2^19 - 1 chunks ahead, beside a
# near one. The bench moves the partition's chunk count ahead three times, by even counts, so
# that each far slot meets its begin chunk within 200 chunks of stream.
FAR_JUMPS = ((40, 32790), (90, 65520), (150, 524280))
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
    "far": {
        "chunks": 200,
        "seed": 0x7F4A7C15,
        "noise_bits": 4,
        "jumps": FAR_JUMPS,
        "tracks": [
            Track(0, 1, 5, 0, 0, 0, 6, 1, 1500, 100, 0),
            Track(1, 2, 9, 0, 0, 0, 2 + 32800, 2, 1400, 300, 2),
            Track(2, 3, 17, 0, 0, 0, 3 + 65541, 3, 1300, 500, 4),
            Track(3, 4, 33, 0, 0, 0, 4 + 65526, 4, 1200, 700, 6),
            Track(4, 5, 48, 0, 0, 0, 5 + (1 << 19) - 1, 5, 1100, 900, 1),
        ],
    },
}

for track in CASES["far"]["tracks"]:
    for stream_chunk, chunk in FAR_JUMPS:
        if track.begin >= chunk:
            track.offset = chunk - stream_chunk


def stream_packets(tracks):
    packets = []
    for track in tracks:
        phases = (track.phase, 0, 0, 0)
        packets.append(model.Packet(0, track.channel, track.sf_code, track.begin - track.offset, track.bin,
                                    track.symbols_minus1, track.slot, track.amp, phases, track.delay))
    return packets


def expected_words(tracks, stimulus, chunks):
    events = []
    for track in tracks:
        n = 1 << track.sf
        late = track.begin - track.offset < track.open_chunk
        # The bench offers an open as its chunk begins, before the lane window of the chunk
        # before starts, so a late open is first processed in that chunk.
        first = max(track.begin, track.open_chunk - 1) if late else track.begin
        if first > track.last_chunk():
            empty = model.lane_snapshot(model.LaneState())
            events.append((first, track.slot, empty.words(track.slot, track.entry, track.symbols_minus1, True, True), 0))
            continue
        assert track.last_stream_chunk() <= chunks - 3, "track ends too close to the end of the stream"
        state = model.LaneState()
        for c in range(first, track.last_chunk() + 1):
            offset = c - track.begin
            cs = offset % n
            symbol = offset // n
            if cs == 0 or c == first:
                state = model.LaneState()
            samples = stimulus.samples(track.channel, 8 * (c - track.offset), 8)[0]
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
        for stream_chunk, chunk in case.get("jumps", ()):
            handle.write(f"jump_chunk {stream_chunk}\njump_to {chunk}\n")

    codes = sorted({event[3] for event in events})
    print(f"{name}: {chunks} chunks, {len(tracks)} slots, {len(events)} snapshots, shift codes {codes}")


# SIGN-OFF BENCH CASES
# The partition bench replays the top's cases on antenna 0. Opens go out in list order as
# the top sends them: at the descriptor's send chunk, or once a slot and an entry are free,
# with the begin rule applied at that chunk. A slot is taken again three chunks after its
# last chunk, once its last snapshot has left. Entries go round, so that every bit of the
# header's entry field moves.
TOP_CASES = ("workload", "random", "exhaust", "manifold", "timebase", "low_bits", "resets")
OWN_CASES = {"part_held": "held", "part_exact": "exact", "part_raise": "raise"}
HEADER = "Generated by tests/unit/part/part_cases.py --bench; do not edit."
SLOTS = 120
ENTRIES = 204
OFFER_AT_CHUNK = 0
OFFER_LAST_CYCLE = 1
TAIL_CHUNKS = 3

# exact: opens that arrive in the last cycle before their begin chunk, one for each lane and
# the last slot, beside an SF6 slot opened long before on the same channel as one of them.
CASES["exact"] = {
    "chunks": 90,
    "seed": 0x3C6EF372,
    "noise_bits": 4,
    "tracks": [
        Track(0, 201, 3, 0, 7, 0, 6, 6, 1400, 10, 0),
        Track(1, 202, 21, 1, 60, 0, 12, 12, 900, 700, 2),
        Track(2, 203, 40, 0, 31, 1, 20, 20, 1700, 333, 5),
        Track(119, 0, 63, 0, 0, 0, 33, 33, 1000, 512, 7),
        Track(60, 100, 21, 1, 3, 0, 10, 1, 800, 64, 1),
    ],
    "last_cycle": (0, 1, 2, 119),
}


def top_tracks(case):
    slot_free = [0] * SLOTS
    entry_free = [0] * ENTRIES
    next_entry = 0
    chunk = 0
    tracks = []
    for packet in case.packets:
        chunk = max(chunk, packet.send_chunk)
        while True:
            slots = [slot for slot in range(SLOTS) if slot_free[slot] <= chunk]
            entries = [(next_entry + k) % ENTRIES for k in range(ENTRIES) if entry_free[(next_entry + k) % ENTRIES] <= chunk]
            if slots and entries:
                break
            chunk += 1
        n = 1 << packet.sf
        late, k, begin = model.intake(packet.start, packet.sf, packet.symbols_minus1, chunk)
        if late:
            continue
        track = Track(slots[0], entries[0], packet.channel, packet.sf_code, packet.bin % n, packet.symbols_minus1 - k,
                      begin, chunk, packet.amp, packet.phases[0], packet.delay)
        slot_free[track.slot] = track.last_chunk() + TAIL_CHUNKS
        entry_free[track.entry] = track.last_chunk() + TAIL_CHUNKS
        next_entry = (track.entry + 1) % ENTRIES
        tracks.append(track)
    return tracks


def write_bench_case(folder):
    directory = os.path.join(ROOT, "tests", "cases", folder)
    settings = {}
    last_cycle = ()
    if folder in OWN_CASES:
        case = CASES[OWN_CASES[folder]]
        tracks = case["tracks"]
        last_cycle = case.get("last_cycle", ())
        config = {"seed": case["seed"], "noise_bits": case["noise_bits"]}
        packets = stream_packets(tracks)
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "config.txt"), "w") as handle:
            handle.write(f"# {HEADER}\n")
            for key, value in config.items():
                handle.write(f"{key} {value}\n")
        with open(os.path.join(directory, "packets.txt"), "w") as handle:
            handle.write(f"# {HEADER}\n")
            handle.write("# send_chunk channel sf_code start_chunk bin symbols_minus1 tag amp ph0 ph1 ph2 ph3 delay\n")
            for packet in packets:
                handle.write(packet.line() + "\n")
        if "hold" in case:
            settings["part_hold_from"], settings["part_hold_to"] = case["hold"]
    else:
        top = model.read_case(directory)
        tracks = top_tracks(top)
        config = top.config
        packets = top.packets
        if folder == "resets":
            settings["part_reset_after"] = (len(tracks) + 3) // 4

    chunks = max(track.last_chunk() for track in tracks) + TAIL_CHUNKS
    stimulus = model.Stimulus(config, packets)
    events = expected_words(tracks, stimulus, chunks)
    opens = sorted(tracks, key=lambda track: track.open_chunk)
    settings = {"part_chunks": chunks, "part_opens": len(opens), "part_words": 3 * len(events), **settings}

    with open(os.path.join(directory, "part_opens.hex"), "w") as handle:
        handle.write(f"// {HEADER}\n// mode, offer chunk (or begin chunk for mode 1), slot-open word\n")
        for track in opens:
            mode = OFFER_LAST_CYCLE if track.slot in last_cycle else OFFER_AT_CHUNK
            handle.write(f"{mode:01x}{track.open_chunk & 0xFFFFFFFF:08x}{track.open_word():016x}\n")
    with open(os.path.join(directory, "part_expected.hex"), "w") as handle:
        handle.write(f"// {HEADER}\n")
        for _, _, words, _ in events:
            for word in words:
                handle.write(f"{word:08x}\n")
    with open(os.path.join(directory, "part_settings.txt"), "w") as handle:
        handle.write(f"# {HEADER}\n")
        for key, value in settings.items():
            handle.write(f"{key} {value}\n")

    codes = sorted({event[3] for event in events})
    print(f"{folder}: {chunks} chunks, {len(opens)} opens, {len(events)} snapshots, shift codes {codes}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", action="store_true", help="write the sign-off bench's case files")
    parser.add_argument("case", nargs="?")
    parser.add_argument("directory", nargs="?")
    arguments = parser.parse_args()
    if arguments.bench:
        for folder in [arguments.case] if arguments.case else list(TOP_CASES) + list(OWN_CASES):
            write_bench_case(folder)
        return
    if arguments.case not in CASES or not arguments.directory:
        parser.error(f"give a case ({', '.join(sorted(CASES))}) and a folder, or --bench")
    write_case(arguments.case, arguments.directory)


if __name__ == "__main__":
    main()
