#!/usr/bin/env python3
# Usage: tests/lanes/lanes_cases.py LANES DIRECTORY [--gap-at SAMPLE] (from the repository root)
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import aoa_model as model  # noqa: E402

CHUNKS = 140
SEED = 0x0BADCAFE
NOISE_BITS = 5


# SLOTS
# Every slot of every lane is opened before chunk 8. Even slots are SF5 from chunk 40 and odd
# slots SF6 from chunk 8, two symbols each, so all slots end their first symbol in chunk 71
# and every lane writes a snapshot in each of its 40 positions of that window.
def slot_list(lanes):
    slots = model.SLOTS_PER_LANE * lanes
    result = []
    for slot in range(slots):
        sf_code = slot % 2
        result.append({
            "slot": slot,
            "entry": (5 * slot + 3) % model.ENTRIES,
            "channel": (7 * slot) % model.CHANNELS,
            "sf_code": sf_code,
            "bin": (13 * slot) % (32 << sf_code),
            "symbols_minus1": 1,
            "begin": 8 if sf_code else 40,
            "open_chunk": slot // 24,
            "amp": 200 + (1800 * slot) // slots,
            "phase": (37 * slot) % 1024,
            "delay": slot % 8,
        })
    return result


def packets(slots):
    return [model.Packet(0, s["channel"], s["sf_code"], s["begin"], s["bin"], s["symbols_minus1"],
                         s["slot"], s["amp"], (s["phase"], 0, 0, 0), s["delay"]) for s in slots]


# EXPECTED SNAPSHOTS
# Within a window the lanes write their snapshots in slot order at every LANES value (slot
# L + LANES p is written at frame cycle 24 p + 6 L + 55), so the words are sorted by chunk,
# then slot.
def snapshot_events(slots, stimulus):
    events = []
    for s in slots:
        sf = s["sf_code"] + 5
        n = 1 << sf
        last_chunk = s["begin"] + (s["symbols_minus1"] + 1) * n - 1
        assert last_chunk <= CHUNKS - 3, "slot ends too close to the end of the stream"
        state = model.LaneState()
        for chunk in range(s["begin"], last_chunk + 1):
            offset = chunk - s["begin"]
            if offset % n == 0:
                state = model.LaneState()
            samples = stimulus.samples(s["channel"], 8 * chunk, 8)[0]
            model.lane_chunk(state, samples, sf, s["bin"], offset % n)
            if offset % n == n - 1:
                symbol = offset // n
                words = model.lane_snapshot(state).words(s["slot"], s["entry"], symbol,
                                                         symbol == s["symbols_minus1"], False)
                events.append((chunk, s["slot"], words))
    events.sort(key=lambda event: (event[0], event[1]))
    return events


def write_case(lanes, directory, gap_at):
    slots = slot_list(lanes)
    stimulus = model.Stimulus({"seed": SEED, "noise_bits": NOISE_BITS}, packets(slots))
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        for chunk in range(CHUNKS):
            columns = [stimulus.samples(channel, 8 * chunk, 8)[0] for channel in range(model.CHANNELS)]
            for index in range(8):
                for channel in range(model.CHANNELS):
                    i, q = columns[channel][index]
                    handle.write(f"{(q & 0xFFF) << 12 | (i & 0xFFF):06x}\n")

    with open(os.path.join(directory, "opens.hex"), "w") as handle:
        for s in sorted(slots, key=lambda s: s["open_chunk"]):
            word = model.pack_open(s["slot"], s["entry"], s["channel"], s["sf_code"], s["bin"],
                                   s["symbols_minus1"], s["begin"])
            handle.write(f"{s['open_chunk']:08x}{word:016x}\n")

    events = snapshot_events(slots, stimulus)
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        for _, _, words in events:
            for word in words:
                handle.write(f"{word:08x}\n")

    with open(os.path.join(directory, "settings.txt"), "w") as handle:
        handle.write(f"lanes {lanes}\nsamples {CHUNKS * 512}\nopens {len(slots)}\n")
        handle.write(f"expected {3 * len(events)}\nsymbols 2\ngap_at {gap_at}\n")

    print(f"LANES = {lanes}: {CHUNKS} chunks, {len(slots)} slots, {len(events)} snapshots")


def main():
    parser = argparse.ArgumentParser(description="Full-slot case of the partition at one LANES value.")
    parser.add_argument("lanes", type=int, choices=range(1, 5))
    parser.add_argument("directory")
    parser.add_argument("--gap-at", type=int, default=-1,
                        help="one extra idle cycle after this sample, which breaks the cadence")
    arguments = parser.parse_args()
    write_case(arguments.lanes, arguments.directory, arguments.gap_at)


if __name__ == "__main__":
    main()
