# ============================================================================
# cfe_model.py : bit-exact reference model of Irbid-CFE
# ============================================================================

import argparse
import dataclasses
import sys

from model.gen_isr_table import SEED, SLOPE

LAYERS = 4
ANTENNAS = 8
OFF_DIAGONAL = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
UPPER = tuple((i, j) for i in range(LAYERS) for j in range(i, LAYERS))

GRAM_BITS = 36
WORK_BITS = 22
FIELD_BITS = 16
PIVOT_LIMIT = 1 << 20
RECORD_BITS = 352
WORD_BITS = 64
RECORD_WORDS = 6
NOISE_ENTRIES = 256

# Record field offsets
FIELD_R_DIAGONAL = 0
FIELD_R_OFF = 64
FIELD_INV = 256
FIELD_TAG = 320
FIELD_EXPONENT = 336
FIELD_CLAMP = 348

# Cholesky program: row k, inverse square root, scaled entry, product target
PROGRAM = (
    (0, True,  1,    (1, 1)),
    (0, False, 2,    (1, 2)),
    (0, False, 3,    (1, 3)),
    (0, False, None, (2, 2)),
    (0, False, None, (2, 3)),
    (0, False, None, (3, 3)),
    (1, True,  2,    (2, 2)),
    (1, False, 3,    (2, 3)),
    (1, False, None, (3, 3)),
    (2, True,  3,    (3, 3)),
    (3, True,  None, None),
)


# ============================================================================
# Integer helpers
# ============================================================================

def rshr(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturation_limits(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def sat(value, width, events=None, label=None):
    low, high = saturation_limits(width)
    if low <= value <= high:
        return value
    if events is not None:
        events.append(label)
    return low if value < low else high


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    low, high = saturation_limits(width)
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit in {width} signed bits")
    return value & ((1 << width) - 1)


# ============================================================================
# Beats and columns
# ============================================================================

def unpack_beat(data):
    column = []
    for antenna in range(ANTENNAS):
        in_phase = to_signed(data >> (32 * antenna), 16)
        quadrature = to_signed(data >> (32 * antenna + 16), 16)
        column.append((in_phase, quadrature))
    return column


def pack_beat(column):
    data = 0
    for antenna, (in_phase, quadrature) in enumerate(column):
        data |= to_unsigned(in_phase, 16) << (32 * antenna)
        data |= to_unsigned(quadrature, 16) << (32 * antenna + 16)
    return data


# ============================================================================
# Gram matrix and block scaling
# ============================================================================

def gram(columns, noise):
    if not 0 <= noise < (1 << 32):
        raise ValueError("noise variance must be unsigned 32-bit")
    entries = {}
    for i, j in UPPER:
        real = sum(a_i * a_j + b_i * b_j
                   for (a_i, b_i), (a_j, b_j) in zip(columns[i], columns[j]))
        imag = sum(a_i * b_j - b_i * a_j
                   for (a_i, b_i), (a_j, b_j) in zip(columns[i], columns[j]))
        if i == j:
            entries[(i, j)] = real + noise
        else:
            entries[(i, j)] = (real, imag)
    return entries


def scale_exponent(entries):
    largest = max(entries[(k, k)] for k in range(LAYERS))
    return -((20 - largest.bit_length()) // 2)


def block_scale(entries, exponent):
    def shift(value):
        return value >> (2 * exponent) if exponent >= 0 else value << (-2 * exponent)

    scaled = {}
    for key, value in entries.items():
        if isinstance(value, tuple):
            scaled[key] = (shift(value[0]), shift(value[1]))
        else:
            scaled[key] = shift(value)
    low, high = saturation_limits(WORK_BITS)
    for value in scaled.values():
        for part in value if isinstance(value, tuple) else (value,):
            assert low <= part <= high, "scaled Gram entry exceeds 22 bits"
    return scaled


# ============================================================================
# Inverse square root
# ============================================================================

def inverse_sqrt(pivot):
    if not 1 <= pivot < PIVOT_LIMIT:
        raise ValueError(f"pivot {pivot} outside 1 to 2^20 - 1")
    shift = 9
    while (pivot << (2 * shift)) >= PIVOT_LIMIT:
        shift -= 1
    mantissa = pivot << (2 * shift)
    index = mantissa >> 12
    fraction = mantissa & 0xFFF
    y = SEED[index] - rshr(SLOPE[index] * fraction, 12)
    return y, shift


# ============================================================================
# Factorization
# ============================================================================

@dataclasses.dataclass
class Factorization:
    tag: int
    noise: int
    gram: dict
    exponent: int
    scaled: dict
    work: dict
    r: dict
    y: list
    shift: list
    clamp: int
    saturations: list
    steps: list


def cholesky(scaled, trace=False):
    work = dict(scaled)
    r = {}
    y = [0] * LAYERS
    shift = [0] * LAYERS
    clamp = 0
    saturations = []
    steps = []

    for number, (k, with_isr, scale_column, target) in enumerate(PROGRAM, 1):
        step = {"step": number, "row": k}

        if with_isr:
            pivot = work[(k, k)]
            if pivot <= 0:
                pivot = 1
                clamp |= 1 << k
            y[k], shift[k] = inverse_sqrt(pivot)
            r[(k, k)] = sat(rshr(pivot * y[k], 16 - shift[k]), WORK_BITS,
                            saturations, f"R{k}{k}")
            step.update(pivot=pivot, y=y[k], s=shift[k], r_diagonal=r[(k, k)])

        if scale_column is not None:
            real, imag = work[(k, scale_column)]
            rounding = 16 - shift[k]
            label = f"R{k}{scale_column}"
            r[(k, scale_column)] = (
                sat(rshr(real * y[k], rounding), WORK_BITS, saturations, label),
                sat(rshr(imag * y[k], rounding), WORK_BITS, saturations, label))
            step["scaled"] = (scale_column, r[(k, scale_column)])

        if target is not None:
            i, j = target
            a_real, a_imag = r[(k, i)]
            b_real, b_imag = r[(k, j)]
            label = f"G{i}{j}"
            if i == j:
                product = a_real * a_real + a_imag * a_imag
                work[(i, i)] = sat(work[(i, i)] - rshr(product, 20), WORK_BITS,
                                   saturations, label)
            else:
                product_real = a_real * b_real + a_imag * b_imag
                product_imag = a_real * b_imag - a_imag * b_real
                old_real, old_imag = work[(i, j)]
                work[(i, j)] = (
                    sat(old_real - rshr(product_real, 20), WORK_BITS,
                        saturations, label),
                    sat(old_imag - rshr(product_imag, 20), WORK_BITS,
                        saturations, label))
            step["updated"] = (target, work[target])

        if trace:
            steps.append(step)

    return work, r, y, shift, clamp, saturations, steps


def factor(columns, noise, tag=0, trace=False):
    entries = gram(columns, noise)
    exponent = scale_exponent(entries)
    scaled = block_scale(entries, exponent)
    work, r, y, shift, clamp, saturations, steps = cholesky(scaled, trace)
    return Factorization(tag, noise, entries, exponent, scaled, work, r, y,
                         shift, clamp, saturations, steps)


# ============================================================================
# Output record
# ============================================================================

@dataclasses.dataclass(frozen=True)
class Record:
    r_diagonal: tuple
    r_off: tuple
    inv: tuple
    tag: int
    exponent: int
    clamp: int

    def pack(self):
        return pack_record(self)

    def true_r(self):
        scale = 2.0 ** (self.exponent - 5)
        matrix = [[0j] * LAYERS for _ in range(LAYERS)]
        for k in range(LAYERS):
            matrix[k][k] = complex(self.r_diagonal[k] * scale)
        for (i, j), (real, imag) in zip(OFF_DIAGONAL, self.r_off):
            matrix[i][j] = complex(real * scale, imag * scale)
        return matrix

    def true_inv(self):
        values = []
        for field in self.inv:
            shift, mantissa = field >> 12, field & 0xFFF
            values.append(mantissa * 2.0 ** (shift - 21 - self.exponent))
        return values


def record_of(result):
    def field(value):
        return sat(rshr(value, 5), FIELD_BITS)

    r_diagonal = tuple(field(result.r[(k, k)]) for k in range(LAYERS))
    r_off = tuple((field(result.r[key][0]), field(result.r[key][1]))
                  for key in OFF_DIAGONAL)
    inv = tuple((result.shift[k] << 12) | min(rshr(result.y[k], 5), 4095)
                for k in range(LAYERS))
    return Record(r_diagonal, r_off, inv, result.tag, result.exponent,
                  result.clamp)


def pack_record(record):
    value = 0
    for k, field in enumerate(record.r_diagonal):
        value |= to_unsigned(field, 16) << (FIELD_R_DIAGONAL + 16 * k)
    for index, (real, imag) in enumerate(record.r_off):
        value |= to_unsigned(real, 16) << (FIELD_R_OFF + 32 * index)
        value |= to_unsigned(imag, 16) << (FIELD_R_OFF + 32 * index + 16)
    for k, field in enumerate(record.inv):
        if not 0 <= field < (1 << 16):
            raise ValueError("inv field exceeds 16 bits")
        value |= field << (FIELD_INV + 16 * k)
    if not 0 <= record.tag < (1 << 16):
        raise ValueError("tag exceeds 16 bits")
    value |= record.tag << FIELD_TAG
    value |= to_unsigned(record.exponent, 12) << FIELD_EXPONENT
    if not 0 <= record.clamp < (1 << 4):
        raise ValueError("clamp exceeds 4 bits")
    value |= record.clamp << FIELD_CLAMP
    return value


def unpack_record(value):
    if not 0 <= value < (1 << RECORD_BITS):
        raise ValueError("record exceeds 352 bits")
    r_diagonal = tuple(to_signed(value >> (FIELD_R_DIAGONAL + 16 * k), 16)
                       for k in range(LAYERS))
    r_off = tuple((to_signed(value >> (FIELD_R_OFF + 32 * index), 16),
                   to_signed(value >> (FIELD_R_OFF + 32 * index + 16), 16))
                  for index in range(len(OFF_DIAGONAL)))
    inv = tuple((value >> (FIELD_INV + 16 * k)) & 0xFFFF for k in range(LAYERS))
    tag = (value >> FIELD_TAG) & 0xFFFF
    exponent = to_signed(value >> FIELD_EXPONENT, 12)
    clamp = (value >> FIELD_CLAMP) & 0xF
    return Record(r_diagonal, r_off, inv, tag, exponent, clamp)


def record_words(value):
    mask = (1 << WORD_BITS) - 1
    return [(value >> (WORD_BITS * word)) & mask for word in range(RECORD_WORDS)]


def words_record(words):
    if len(words) != RECORD_WORDS or words[-1] >> 32:
        raise ValueError("a record is six words with word 5 below 2^32")
    value = 0
    for word, data in enumerate(words):
        value |= data << (WORD_BITS * word)
    return value


def expected_record(columns, noise, tag=0):
    return record_of(factor(columns, noise, tag))


# ============================================================================
# Framing at the top level
# ============================================================================

@dataclasses.dataclass(frozen=True)
class Beat:
    tag: int
    data: int
    gap: int = 0
    reset: bool = False


@dataclasses.dataclass
class StreamResult:
    records: list
    slices: list
    results: list
    records_before: list
    actions: list
    counters: dict
    status: int


STATUS_CANCEL = 1
STATUS_DROP = 2
STATUS_CLAMP = 4


def run_stream(beats, noise_table):
    if len(noise_table) != NOISE_ENTRIES:
        raise ValueError("the noise table holds 256 entries")

    records, slices, results, records_before, actions = [], [], [], [], []

    def clear():
        return None, [], None, 0, {"cancel": 0, "drop": 0, "record": 0,
                                   "clamp": 0}, 0

    assembling, columns, committed, next_slice, counters, status = clear()

    for beat in beats:
        records_before.append(len(records))
        if beat.reset:
            assembling, columns, committed, next_slice, counters, status = clear()

        if assembling is not None and beat.tag == assembling:
            columns.append(beat.data)
            actions.append("next")
        elif assembling is None and committed is not None and beat.tag == committed:
            # A repeat of the committed tag is dropped only while nothing is
            # in assembly; during assembly it cancels and starts as any
            # other changed tag does.
            counters["drop"] += 1
            status |= STATUS_DROP
            actions.append("drop")
            continue
        else:
            if assembling is not None:
                counters["cancel"] += 1
                status |= STATUS_CANCEL
                actions.append("cancel and start")
            else:
                actions.append("start")
            assembling = beat.tag
            columns = [beat.data]

        if len(columns) == LAYERS:
            noise = noise_table[beat.tag >> 8]
            result = factor([unpack_beat(data) for data in columns], noise,
                            beat.tag)
            record = record_of(result)
            records.append(record)
            results.append(result)
            slices.append(next_slice)
            next_slice = (next_slice + 1) % 4
            committed = beat.tag
            assembling, columns = None, []
            actions[-1] = "commit"
            counters["record"] += 1
            if record.clamp:
                counters["clamp"] += 1
                status |= STATUS_CLAMP

    return StreamResult(records, slices, results, records_before, actions,
                        counters, status)


# ============================================================================
# Command line
# ============================================================================

def format_record(record, value):
    lines = [f"record   {value:088x}"]
    for word, data in enumerate(record_words(value)):
        lines.append(f"word {word}   {data:016x}")
    lines.append(f"tag      0x{record.tag:04x}")
    lines.append(f"exponent {record.exponent}")
    lines.append(f"clamp    0b{record.clamp:04b}")
    true_r = record.true_r()
    for k in range(LAYERS):
        lines.append(f"r{k}{k}      {record.r_diagonal[k]:7d}"
                     f"              = {true_r[k][k].real:.6g}")
    for (i, j), (real, imag) in zip(OFF_DIAGONAL, record.r_off):
        lines.append(f"r{i}{j}      {real:7d} {imag:+7d}j"
                     f"     = {true_r[i][j].real:.6g} {true_r[i][j].imag:+.6g}j")
    for k, (field, value_true) in enumerate(zip(record.inv, record.true_inv())):
        lines.append(f"inv{k}     0x{field:04x} (s {field >> 12}, q {field & 0xFFF})"
                     f"  = {value_true:.6g}")
    return "\n".join(lines)


def format_steps(result):
    lines = [f"exponent {result.exponent}"]
    for key in UPPER:
        lines.append(f"G'{key[0]}{key[1]}     {result.scaled[key]}")
    for step in result.steps:
        text = f"step {step['step']:2d} row {step['row']}"
        if "pivot" in step:
            text += (f"  d {step['pivot']} y {step['y']} s {step['s']}"
                     f" R'{step['row']}{step['row']} {step['r_diagonal']}")
        if "scaled" in step:
            column, value = step["scaled"]
            text += f"  R'{step['row']}{column} {value}"
        if "updated" in step:
            (i, j), value = step["updated"]
            text += f"  G'{i}{j} {value}"
        lines.append(text)
    if result.saturations:
        lines.append("saturated " + " ".join(result.saturations))
    return "\n".join(lines)


def parse_channel(text):
    values = [int(item, 0) for item in text.replace(",", " ").split()]
    if len(values) != 2 * ANTENNAS * LAYERS:
        raise ValueError("H needs 64 values: per column, per antenna, I then Q")
    columns = []
    for j in range(LAYERS):
        start = 2 * ANTENNAS * j
        columns.append([(values[start + 2 * a], values[start + 2 * a + 1])
                        for a in range(ANTENNAS)])
    return columns


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.cfe_model",
        description="Print the expected Irbid-CFE record for one subcarrier.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--h", help="64 integers: column 0 antenna 0 I, Q, "
                        "antenna 1 I, Q, ... column 3 antenna 7 Q")
    source.add_argument("--beats", nargs=LAYERS, metavar="HEX",
                        help="the four est_data beats in hex")
    source.add_argument("--decode", metavar="HEX",
                        help="decode a 352-bit record given in hex")
    parser.add_argument("--s2", type=lambda text: int(text, 0), default=0,
                        help="noise variance (unsigned 32-bit)")
    parser.add_argument("--tag", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--steps", action="store_true",
                        help="also print the scaled Gram matrix and each step")
    args = parser.parse_args(argv)

    if args.decode:
        value = int(args.decode, 16)
        print(format_record(unpack_record(value), value))
        return 0

    if args.h:
        columns = parse_channel(args.h)
    else:
        columns = [unpack_beat(int(text, 16)) for text in args.beats]
    result = factor(columns, args.s2, args.tag, trace=args.steps)
    record = record_of(result)
    if args.steps:
        print(format_steps(result))
    print(format_record(record, record.pack()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
