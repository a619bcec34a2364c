#!/usr/bin/env python3
# ============================================================================
# gen_cholesky_vectors.py : engine load matrices and expected records
# ============================================================================

import argparse
import collections
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import cfe_model  # noqa: E402

SEED = 2211
RANDOM_CHANNELS = 520
RANDOM_MATRICES = 160
WORK_BITS = cfe_model.WORK_BITS
PIVOT_LIMIT = cfe_model.PIVOT_LIMIT
VALID_MARK = 1
RULE = "// " + "=" * 76


# ============================================================================
# Channels
# ============================================================================

def clip(value):
    return max(-32768, min(32767, int(round(value))))


def gaussian_channel(generator, rms):
    return [[(clip(generator.gauss(0.0, rms)), clip(generator.gauss(0.0, rms)))
             for _ in range(cfe_model.ANTENNAS)] for _ in range(cfe_model.LAYERS)]


def zero_column():
    return [(0, 0)] * cfe_model.ANTENNAS


def dependent_channel(generator, rank, rms):
    # Columns beyond the rank are Gaussian-integer combinations of the others,
    # so the Gram matrix is exactly singular.
    basis = gaussian_channel(generator, rms)[:rank]
    columns = list(basis)
    while len(columns) < cfe_model.LAYERS:
        column = zero_column()
        for vector in basis:
            real = generator.randint(-1, 1)
            imag = generator.randint(-1, 1)
            column = [(a + c * real - d * imag, b + c * imag + d * real)
                      for (a, b), (c, d) in zip(column, vector)]
        columns.append([(clip(a), clip(b)) for a, b in column])
    generator.shuffle(columns)
    return columns


def random_noise(generator):
    if generator.random() < 0.1:
        return 0
    return min(int(2 ** generator.uniform(0, 32)), (1 << 32) - 1)


# ============================================================================
# Cases
# ============================================================================

def channel_cases(generator):
    cases = []

    for _ in range(RANDOM_CHANNELS):
        rms = 2 ** generator.uniform(math.log2(2), math.log2(16000))
        cases.append((gaussian_channel(generator, rms), random_noise(generator)))

    # Pivots that reach zero or below
    cases.append(([zero_column() for _ in range(4)], 0))
    for position in range(4):
        columns = gaussian_channel(generator, 3000)
        columns[position] = zero_column()
        cases.append((columns, 0))
    for first in range(4):
        for second in range(first + 1, 4):
            columns = gaussian_channel(generator, 3000)
            columns[second] = list(columns[first])
            cases.append((columns, 0))
    for rank in (1, 2, 3):
        for _ in range(8):
            cases.append((dependent_channel(generator, rank, 2500), 0))

    # Extremes of the scale exponent
    full = [[(-32768, -32768)] * 8 for _ in range(4)]
    cases.append((full, (1 << 32) - 1))
    cases.append(([[(32767, -32768)] * 8 for _ in range(4)], 0))
    cases.append(([zero_column() for _ in range(4)], 1))
    cases.append(([zero_column() for _ in range(4)], (1 << 32) - 1))
    cases.append(([[(1, 0)] + [(0, 0)] * 7 for _ in range(4)], 0))
    cases.append(([[(0, 1)] * 8 for _ in range(4)], 3))

    return cases


def random_matrix(generator):
    # Any 22-bit matrix with pivots below 2^20 is in the arithmetic's domain,
    # which reaches the saturation of every step.
    low, high = cfe_model.saturation_limits(WORK_BITS)
    scaled = {}
    for k in range(cfe_model.LAYERS):
        scaled[(k, k)] = generator.randrange(-PIVOT_LIMIT, PIVOT_LIMIT)
    for key in cfe_model.OFF_DIAGONAL:
        scaled[key] = (generator.randint(low, high), generator.randint(low, high))
    return scaled


# ============================================================================
# Vectors
# ============================================================================

def load_word(scaled):
    value = 0
    for k in range(cfe_model.LAYERS):
        value |= cfe_model.to_unsigned(scaled[(k, k)], WORK_BITS) << (WORK_BITS * k)
    for index, key in enumerate(cfe_model.OFF_DIAGONAL):
        real, imag = scaled[key]
        base = WORK_BITS * (cfe_model.LAYERS + 2 * index)
        value |= cfe_model.to_unsigned(real, WORK_BITS) << base
        value |= cfe_model.to_unsigned(imag, WORK_BITS) << (base + WORK_BITS)
    return value


def vector_line(result):
    record = cfe_model.record_of(result).pack()
    matrix = load_word(result.scaled)
    exponent = cfe_model.to_unsigned(result.exponent, 5)
    value = (VALID_MARK << 725) | (exponent << 720) | (result.tag << 704)
    value |= (matrix << 352) | record
    return f"{value:0182x}"


def build(generator):
    results = []
    for columns, noise in channel_cases(generator):
        tag = generator.randrange(1 << 16)
        results.append(cfe_model.factor(columns, noise, tag))
    for _ in range(RANDOM_MATRICES):
        scaled = random_matrix(generator)
        exponent = generator.randint(-10, 8)
        tag = generator.randrange(1 << 16)
        work, r, y, shift, clamp, saturations, steps = cfe_model.cholesky(scaled)
        results.append(cfe_model.Factorization(tag, 0, {}, exponent, scaled, work,
                                               r, y, shift, clamp, saturations,
                                               steps))
    return results


def coverage(results):
    counts = collections.Counter()
    for result in results:
        for k in range(cfe_model.LAYERS):
            if result.clamp >> k & 1:
                counts[f"clamp{k}"] += 1
        for label in set(result.saturations):
            counts["saturate " + label[0]] += 1
        counts[f"exponent {result.exponent}"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    results = build(random.Random(args.seed))
    counts = coverage(results)
    needed = [f"clamp{k}" for k in range(4)] + ["saturate R", "saturate G",
                                                 "exponent -10", "exponent 8"]
    missing = [name for name in needed if counts[name] == 0]
    if missing:
        raise SystemExit("vectors miss " + ", ".join(missing))

    lines = [RULE,
             f"// {args.output.name} : generated by "
             "tests/unit/cholesky/gen_cholesky_vectors.py, do not edit",
             RULE,
             f"// seed {args.seed}, {len(results)} vectors: "
             "{mark, exponent, tag, load matrix, record}"]
    lines += [vector_line(result) for result in results]
    args.output.write_text("\n".join(lines) + "\n")

    for name in sorted(counts):
        print(f"{name:16s} {counts[name]}")
    print(f"vectors          {len(results)}")


if __name__ == "__main__":
    main()
