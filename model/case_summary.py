#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tsu_model import REJECT_CLASSES, Config, Segment, pack_bin_word, run  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in (raw.strip() for raw in handle) if line and not line.startswith("//")]


def load(folder):
    beats = read_hex(os.path.join(folder, "beats.hex"))
    segments = []
    for value in read_hex(os.path.join(folder, "segment.hex")):
        mask = 0xFFFFFFFF
        count, flags = value >> 128 & mask, value >> 96 & mask
        config = Config.from_registers(value & mask, value >> 32 & mask, value >> 64 & mask)
        taken, beats = beats[:count], beats[count:]
        segments.append(Segment(config, [(word >> 256, word & ((1 << 256) - 1)) for word in taken], bool(flags & 1)))
    if beats:
        raise ValueError(f"{len(beats)} beats beyond the segments")
    return segments


def check(name):
    folder = os.path.join(CASES, name)
    segments = load(folder)
    result = run(segments)
    wanted = {
        "meta.hex": [sum(len(s.beats) for s in segments), len(result.records), len(result.bins), len(segments)],
        "records.hex": result.records,
        "bins.hex": [pack_bin_word(word) for word in result.bins],
    }
    problems = [file for file, values in wanted.items() if read_hex(os.path.join(folder, file)) != values]

    print(f"{name}: {wanted['meta.hex'][0]} beats, {len(segments)} segments, {result.survivors} survivors, "
          f"{len(result.batches)} batches, {len(result.bins)} bin words")
    print("  rejects: " + ", ".join(f"{label} {result.rejects[label]}" for label in REJECT_CLASSES))
    reasons = {}
    for batch in result.batches:
        reasons[batch.reason] = reasons.get(batch.reason, 0) + 1
    print("  closed by: " + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items())))
    for number, batch in enumerate(result.batches):
        pairs = " ".join(f"{p:4d}" for p in batch.pairs)
        print(f"  batch {number:3d}: {len(batch.boxes):3d} survivors, pairs {pairs}, {batch.reason}")
    if result.open_batch.boxes:
        problems.append(f"{len(result.open_batch.boxes)} survivors left in an open batch")
    for problem in problems:
        print(f"  MISMATCH {problem}")
    return not problems


def main():
    names = sys.argv[1:] or sorted(entry for entry in os.listdir(CASES)
                                   if os.path.isfile(os.path.join(CASES, entry, "meta.hex")))
    if not names:
        print("no cases found")
        return 1
    passed = [check(name) for name in names]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
