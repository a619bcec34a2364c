# ============================================================================
# gen_vectors.py : testbench vector files for the top level
# ============================================================================

import argparse
import math
import pathlib
import random

from model import cfe_model
from model.cfe_model import Beat

GENERATOR = "model/gen_vectors.py"
RULE = "// " + "=" * 76
SEED = 7401
MAXIMUM_NOISE = (1 << 32) - 1


# ============================================================================
# Channel helpers
# ============================================================================

def clip(value):
    return max(-32768, min(32767, int(round(value))))


def gaussian_channel(generator, rms):
    return [[(clip(generator.gauss(0.0, rms)), clip(generator.gauss(0.0, rms)))
             for _ in range(8)] for _ in range(4)]


def constant_channel(in_phase, quadrature):
    return [[(in_phase, quadrature)] * 8 for _ in range(4)]


def zero_column():
    return [(0, 0)] * 8


def scaled_column(column, factor_real, factor_imag):
    # Column times a Gaussian integer, for exact linear dependence
    return [(a * factor_real - b * factor_imag, a * factor_imag + b * factor_real)
            for a, b in column]


def rank_channel(generator, rank, rms):
    basis = [gaussian_channel(generator, rms)[0] for _ in range(rank)]
    columns = list(basis)
    while len(columns) < 4:
        column = zero_column()
        for vector in basis:
            weight = (generator.randint(-1, 1), generator.randint(-1, 1))
            term = scaled_column(vector, *weight)
            column = [(a + c, b + d) for (a, b), (c, d) in zip(column, term)]
        columns.append(column)
    generator.shuffle(columns)
    return columns


def beats_of(columns, tag, gaps=None):
    gaps = gaps or [0] * len(columns)
    return [Beat(tag, cfe_model.pack_beat(column), gap)
            for column, gap in zip(columns, gaps)]


class TagSource:
    # Tags with a chosen resource-block pair, never equal to the previous one
    def __init__(self, generator):
        self.generator = generator
        self.previous = None

    def next(self, pair=None):
        while True:
            high = self.generator.randrange(256) if pair is None else pair
            tag = (high << 8) | self.generator.randrange(256)
            if tag != self.previous:
                self.previous = tag
                return tag


# ============================================================================
# Cases
# ============================================================================

def case_sustained(generator):
    noise = []
    for _ in range(256):
        if generator.random() < 0.1:
            noise.append(0)
        else:
            noise.append(min(int(2 ** generator.uniform(0, 32)), MAXIMUM_NOISE))
    tags = TagSource(generator)
    beats = []
    for _ in range(2048):
        rms = 2 ** generator.uniform(math.log2(300), math.log2(16000))
        beats += beats_of(gaussian_channel(generator, rms), tags.next())
    return beats, noise


def case_pivots(generator):
    noise = [0] * 256
    noise[1] = 1
    noise[2] = 2
    noise[3] = 1 << 12
    tags = TagSource(generator)
    channels = []

    for rank in (1, 2, 3):
        for _ in range(6):
            channels.append((rank_channel(generator, rank, 2500), 0))
    for position in range(4):
        columns = gaussian_channel(generator, 3000)
        columns[position] = zero_column()
        channels.append((columns, 0))
    for first, second in ((0, 1), (1, 2), (2, 3), (0, 3)):
        columns = gaussian_channel(generator, 3000)
        columns[second] = list(columns[first])
        channels.append((columns, 0))
        columns = gaussian_channel(generator, 3000)
        columns[second] = scaled_column(columns[first], 0, 1)
        channels.append((columns, 0))
        columns = gaussian_channel(generator, 3000)
        columns[second] = scaled_column(columns[first], -1, 0)
        channels.append((columns, 0))
    channels.append((constant_channel(0, 0), 0))
    channels.append((constant_channel(0, 0), 1))
    channels.append((constant_channel(0, 0), 2))
    channels.append((constant_channel(0, 0), 3))
    for rank in (1, 2, 3):
        channels.append((rank_channel(generator, rank, 60), 1))
        channels.append((rank_channel(generator, rank, 60), 3))

    # Nearly equal columns 0 and 1: clamped pivots drive later entries into
    # saturation, which full-rank channels never reach.
    found = 0
    while found < 6:
        columns = gaussian_channel(generator, generator.choice((60, 200, 1000)))
        columns[1] = list(columns[0])
        antenna = generator.randrange(8)
        in_phase, quadrature = columns[1][antenna]
        columns[1][antenna] = (in_phase + generator.choice((-2, -1, 1, 2)),
                               quadrature)
        if cfe_model.factor(columns, 0).saturations:
            channels.append((columns, 0))
            found += 1

    beats = []
    for columns, pair in channels:
        gaps = [generator.randrange(4) for _ in range(4)]
        beats += beats_of(columns, tags.next(pair), gaps)
    return beats, noise


def case_zero_noise(generator):
    noise = [0] * 256
    tags = TagSource(generator)
    beats = []
    for index in range(256):
        rms = (1000, 4000, 12000)[index % 3]
        beats += beats_of(gaussian_channel(generator, rms), tags.next(index))
    return beats, noise


def case_extreme(generator):
    noise = [0] * 256
    noise[1] = MAXIMUM_NOISE
    noise[2] = (1 << 20) - 1
    noise[3] = 1 << 31
    noise[4] = 1
    tags = TagSource(generator)
    channels = [
        (constant_channel(-32768, -32768), 1),
        (constant_channel(-32768, -32768), 0),
        (constant_channel(-32768, -32768), 2),
        (constant_channel(32767, 32767), 1),
        (constant_channel(32767, -32768), 1),
        (constant_channel(-32768, 0), 3),
        (constant_channel(0, 0), 1),
        (constant_channel(0, 0), 2),
        (constant_channel(0, 0), 4),
        (constant_channel(1, 0), 0),
        (constant_channel(-1, 1), 0),
    ]

    # Full-scale columns of alternating sign, nearly orthogonal
    hadamard = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
    for pair in (0, 1, 3):
        columns = [[(32767 * hadamard[j][a % 4],
                     -32768 if hadamard[j][(a + 1) % 4] > 0 else 32767)
                    for a in range(8)] for j in range(4)]
        channels.append((columns, pair))

    # A single nonzero entry in each position of column 0 and column 3
    for value in ((1, 0), (0, -1), (-32768, -32768), (32767, -32768)):
        for column in (0, 3):
            columns = [zero_column() for _ in range(4)]
            columns[column][generator.randrange(8)] = value
            channels.append((columns, 0))

    # Column of norm 2^22 - 1 and its negative: a scaled entry of -2^20
    column = [(2047, 0), (63, 0), (11, 0), (2, 0)] + [(0, 0)] * 4
    channels.append(([column, scaled_column(column, -1, 0),
                      gaussian_channel(generator, 100)[0],
                      gaussian_channel(generator, 100)[0]], 0))

    # Pivot 2^20 - 1, whose R diagonal field saturates at 32767
    column = [(1023, 0), (45, 0), (4, 0), (2, 0), (1, 0)] + [(0, 0)] * 3
    channels.append(([column] + [zero_column() for _ in range(3)], 0))

    for rms in (30000, 60000):
        for pair in (0, 1, 4):
            channels.append((gaussian_channel(generator, rms), pair))

    beats = []
    for columns, pair in channels:
        gaps = [generator.randrange(3) for _ in range(4)]
        beats += beats_of(columns, tags.next(pair), gaps)
    return beats, noise


def case_framing(generator):
    noise = [generator.randrange(1 << 24) for _ in range(256)]
    tags = TagSource(generator)
    beats = []

    def subcarrier(tag=None, order=(0, 1, 2, 3), gap_limit=12):
        tag = tags.next() if tag is None else tag
        columns = gaussian_channel(generator, 5000)
        for beat in order:
            beats.append(Beat(tag, cfe_model.pack_beat(columns[beat]),
                              generator.randrange(gap_limit)))
        return tag

    subcarrier()
    subcarrier()
    subcarrier(order=(0, 1, 3))
    subcarrier()
    subcarrier(order=(1, 2, 3))
    subcarrier(order=(0, 1, 2))
    subcarrier()
    subcarrier(order=(0, 1, 1, 2, 3))
    subcarrier()
    tag = subcarrier()
    subcarrier(tag=tag, order=(3,))
    subcarrier()
    subcarrier(order=(0, 1, 2, 3, 3, 3))
    subcarrier(order=(0,))
    subcarrier(order=(0, 0, 1, 2, 3))
    subcarrier()

    # Tags that differ from the previous one in exactly one bit, after a
    # committed subcarrier and after a partial one
    for bit in range(16):
        tag = tags.previous ^ (1 << bit)
        tags.previous = tag
        subcarrier(tag=tag, gap_limit=2)
    for bit in range(16):
        tag = subcarrier(order=(0, 1), gap_limit=2)
        tags.previous = tag ^ (1 << bit)
        subcarrier(tag=tags.previous, gap_limit=2)

    subcarrier(order=(0, 1, 2, 3, 0, 1, 2, 3))
    subcarrier()

    # The committed tag again while another subcarrier is in assembly: it
    # cancels that one and starts a new subcarrier, which the next tag
    # cancels in turn
    tag = subcarrier()
    subcarrier(order=(0, 1))
    tags.previous = tag
    subcarrier(tag=tag, order=(0,))
    subcarrier()
    subcarrier(order=(0, 1))
    return beats, noise


def case_resets(generator):
    noise = [generator.randrange(1 << 28) for _ in range(256)]
    tags = TagSource(generator)
    beats = []

    def subcarrier(tag=None, reset_before=None):
        tag = tags.next() if tag is None else tag
        columns = gaussian_channel(generator, 8000)
        for beat in range(4):
            beats.append(Beat(tag, cfe_model.pack_beat(columns[beat]),
                              generator.randrange(3), beat == reset_before))
        return tag

    for _ in range(3):
        subcarrier()
    for offset in range(4):
        subcarrier(reset_before=offset)
        subcarrier()
    tag = subcarrier()
    beats.append(Beat(tag, beats[-1].data, 0, True))
    subcarrier()
    subcarrier()
    return beats, noise


CASES = {
    "sustained": case_sustained,
    "pivots": case_pivots,
    "zero_noise": case_zero_noise,
    "extreme": case_extreme,
    "framing": case_framing,
    "resets": case_resets,
}


# ============================================================================
# File writing
# ============================================================================

def banner(name, description):
    return [RULE, f"// {name} : {description}, generated by {GENERATOR}", RULE]


def beat_line(beat, records_before):
    if not 0 <= beat.gap < 256 or not 0 <= records_before < (1 << 16):
        raise ValueError("beat control field overflow")
    control = (records_before << 16) | (int(beat.reset) << 8) | beat.gap
    return f"{(control << 272) | (beat.tag << 256) | beat.data:076x}"


def case_files(name, beats, noise):
    result = cfe_model.run_stream(beats, noise)
    counters = result.counters
    summary = [len(beats), len(result.records), counters["cancel"],
               counters["drop"], counters["record"], counters["clamp"],
               result.status]
    return {
        f"{name}.beats.hex": banner(f"{name}.beats.hex", "estimator beats")
        + [beat_line(beat, before)
           for beat, before in zip(beats, result.records_before)],
        f"{name}.noise.hex": banner(f"{name}.noise.hex", "noise table")
        + [f"{value:08x}" for value in noise],
        f"{name}.records.hex": banner(f"{name}.records.hex", "expected records")
        + [f"{record.pack():088x}" for record in result.records],
        f"{name}.summary.hex": banner(f"{name}.summary.hex", "expected counts")
        + [f"{value:08x}" for value in summary],
    }


def all_files():
    files = {}
    for number, (name, build) in enumerate(CASES.items()):
        beats, noise = build(random.Random(SEED + number))
        files.update(case_files(name, beats, noise))
    return files


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_vectors")
    parser.add_argument("--output", type=pathlib.Path,
                        default=root / "tests" / "cases")
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)
    for name, lines in all_files().items():
        (args.output / name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
