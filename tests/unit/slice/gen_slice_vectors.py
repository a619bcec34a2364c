#!/usr/bin/env python3
# ============================================================================
# gen_slice_vectors.py : beat and record files for the slice testbench
# ============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import cfe_model  # noqa: E402

FLAG_FIRST = 1
MAXIMUM_NOISE = (1 << 32) - 1


# ============================================================================
# Channels
# ============================================================================

def clip(value):
    return max(-32768, min(32767, int(round(value))))


def gaussian(generator, rms):
    return [[(clip(generator.gauss(0.0, rms)), clip(generator.gauss(0.0, rms)))
             for _ in range(8)] for _ in range(4)]


def constant(in_phase, quadrature):
    return [[(in_phase, quadrature)] * 8 for _ in range(4)]


def dependent(generator, rms):
    columns = gaussian(generator, rms)
    columns[3] = [(a - b, a + b) for a, b in columns[1]]
    return columns


def random_noise(generator):
    choice = generator.random()
    if choice < 0.15:
        return 0
    if choice < 0.2:
        return MAXIMUM_NOISE
    return min(int(2 ** generator.uniform(0, 32)), MAXIMUM_NOISE)


def channels(generator, count):
    fixed = [
        (constant(0, 0), 0),
        (constant(0, 0), 1),
        (constant(-32768, -32768), 0),
        (constant(-32768, -32768), MAXIMUM_NOISE),
        (constant(32767, -32768), 7),
        (constant(1, -1), 0),
        (dependent(generator, 3000), 0),
        (dependent(generator, 40), 2),
    ]
    result = list(fixed)
    while len(result) < count:
        rms = 2 ** generator.uniform(2, 15)
        result.append((gaussian(generator, rms), random_noise(generator)))
    return result


# ============================================================================
# Beats
# ============================================================================

def beat_line(flags, tag, noise, data):
    return f"{flags:02x}{tag:04x}{noise:08x}{data:064x}"


def stream(generator, count):
    beats = []
    records = []
    previous_tag = None

    def next_tag():
        nonlocal previous_tag
        while True:
            tag = generator.randrange(1 << 16)
            if tag != previous_tag:
                previous_tag = tag
                return tag

    for columns, noise in channels(generator, count):
        # A partial subcarrier now and then, cancelled by the next first beat
        if generator.random() < 0.1:
            tag = next_tag()
            for beat in range(generator.randrange(1, 4)):
                data = generator.getrandbits(256)
                beats.append(beat_line(FLAG_FIRST if beat == 0 else 0, tag,
                                       generator.getrandbits(32), data))
        tag = next_tag()
        for beat, column in enumerate(columns):
            # s2 is valid with beat 3 only, so the other beats carry junk
            beat_noise = noise if beat == 3 else generator.getrandbits(32)
            beats.append(beat_line(FLAG_FIRST if beat == 0 else 0, tag,
                                   beat_noise, cfe_model.pack_beat(column)))
        records.append(cfe_model.expected_record(columns, noise, tag).pack())
    return beats, records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = random.Random(args.seed)
    beats, records = stream(generator, args.count)
    args.output.mkdir(parents=True, exist_ok=True)
    (args.output / "beats.hex").write_text("\n".join(beats) + "\n")
    (args.output / "records.hex").write_text(
        "\n".join(f"{record:088x}" for record in records) + "\n")
    (args.output / "counts.hex").write_text(f"{len(beats):08x}\n{len(records):08x}\n")


if __name__ == "__main__":
    main()
