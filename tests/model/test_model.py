# ============================================================================
# test_model.py : checks of the Irbid-CFE reference model
# ============================================================================

import decimal
import math
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import cfe_model, gen_isr_table, gen_vectors  # noqa: E402
from model.cfe_model import Beat  # noqa: E402

# Tolerances
ISR_ERROR_LSB = 4
ISR_RELATIVE = 2.75e-5
RECONSTRUCTION_RELATIVE = 2.0 ** -14
RECONSTRUCTION_LSB = 2


def random_channel(generator, rms):
    return gen_vectors.gaussian_channel(generator, rms)


def channel_set(count, seed=1):
    generator = random.Random(seed)
    channels = []
    for _ in range(count):
        rms = generator.choice((40, 300, 1000, 4000, 12000, 30000))
        snr = generator.choice((None, 30, 10, 0))
        noise = 0 if snr is None else min(round(2 * rms * rms * 10 ** (-snr / 10)),
                                          (1 << 32) - 1)
        channels.append((random_channel(generator, rms), noise))
    return channels


# ============================================================================
# Inverse-square-root table and ROM
# ============================================================================

def test_table_matches_definition():
    decimal.getcontext().prec = 40
    for index in range(64, 257):
        exact = decimal.Decimal(1 << 20) / decimal.Decimal(index).sqrt()
        expected = int((exact + decimal.Decimal("0.5")).to_integral_value(
            rounding=decimal.ROUND_FLOOR))
        assert gen_isr_table.SEED[index] == expected, index
    for index in range(64, 256):
        slope = gen_isr_table.SEED[index] - gen_isr_table.SEED[index + 1]
        assert gen_isr_table.SLOPE[index] == slope
        assert 0 <= slope < (1 << gen_isr_table.SLOPE_BITS)
        assert gen_isr_table.SEED[index] < (1 << gen_isr_table.SEED_BITS)
    assert gen_isr_table.SEED[64] == 131072
    assert gen_isr_table.SEED[256] == 65536


def test_rom_file_is_current():
    committed = (ROOT / "rtl" / "slice" / "cfe_isr_table.sv").read_text()
    assert committed == gen_isr_table.rom_text()


def test_inverse_sqrt_mantissa_error():
    for mantissa in range(1 << 18, 1 << 20):
        y, shift = cfe_model.inverse_sqrt(mantissa)
        assert shift == 0
        assert (1 << 16) <= y <= (1 << 17)
        assert abs(y - 2.0 ** 26 / math.sqrt(mantissa)) <= ISR_ERROR_LSB, mantissa


def test_inverse_sqrt_normalization():
    for pivot in range(1, 1 << 20):
        y, shift = cfe_model.inverse_sqrt(pivot)
        assert 0 <= shift <= 9
        assert (1 << 18) <= pivot << (2 * shift) < (1 << 20)
        true = 2.0 ** 10 / math.sqrt(pivot)
        assert abs(y * 2.0 ** (shift - 16) - true) <= ISR_RELATIVE * true, pivot
    for pivot in (0, -1, 1 << 20):
        with pytest.raises(ValueError):
            cfe_model.inverse_sqrt(pivot)


# ============================================================================
# Gram, scaling and factorization
# ============================================================================

def test_gram_exact():
    generator = random.Random(2)
    for _ in range(50):
        columns = random_channel(generator, 20000)
        noise = generator.randrange(1 << 32)
        entries = cfe_model.gram(columns, noise)
        for i, j in cfe_model.UPPER:
            value = sum(complex(*a).conjugate() * complex(*b)
                        for a, b in zip(columns[i], columns[j]))
            if i == j:
                assert entries[(i, j)] == round(value.real) + noise
            else:
                assert entries[(i, j)] == (round(value.real), round(value.imag))


def test_scaling_bounds():
    generator = random.Random(3)
    cases = [(random_channel(generator, rms), noise)
             for rms in (1, 50, 3000, 40000)
             for noise in (0, 1, (1 << 32) - 1)]
    cases.append((gen_vectors.constant_channel(-32768, -32768), (1 << 32) - 1))
    cases.append((gen_vectors.constant_channel(0, 0), 0))
    for columns, noise in cases:
        entries = cfe_model.gram(columns, noise)
        largest = max(entries[(k, k)] for k in range(4))
        assert largest < (1 << 35)
        exponent = cfe_model.scale_exponent(entries)
        assert -10 <= exponent <= 8
        scaled = cfe_model.block_scale(entries, exponent)
        scaled_largest = max(scaled[(k, k)] for k in range(4))
        if largest:
            assert (1 << 18) <= scaled_largest < (1 << 20)
        for value in scaled.values():
            for part in value if isinstance(value, tuple) else (value,):
                assert -(1 << 20) <= part <= (1 << 20)


def test_reconstruction():
    for columns, noise in channel_set(1500):
        result = cfe_model.factor(columns, noise)
        assert result.clamp == 0
        largest = max(result.scaled[(k, k)] for k in range(4))
        tolerance = RECONSTRUCTION_RELATIVE * largest + RECONSTRUCTION_LSB

        def entry(i, j):
            if i > j:
                return 0
            if i == j:
                return complex(result.r[(i, i)])
            return complex(*result.r[(i, j)])

        for i, j in cfe_model.UPPER:
            product = sum(entry(k, i).conjugate() * entry(k, j)
                          for k in range(4)) / 2 ** 20
            target = result.scaled[(i, j)]
            target = complex(target) if i == j else complex(*target)
            assert abs(product - target) <= tolerance, (i, j)


def textbook_cholesky(scaled):
    # Row-by-row recursion written apart from the program table
    work = {key: (value, 0) if not isinstance(value, tuple) else value
            for key, value in scaled.items()}
    r = {}
    clamp = 0
    for k in range(4):
        pivot = work[(k, k)][0]
        if pivot <= 0:
            pivot, clamp = 1, clamp | (1 << k)
        y, shift = cfe_model.inverse_sqrt(pivot)
        r[(k, k)] = cfe_model.sat(cfe_model.rshr(pivot * y, 16 - shift), 22)
        for j in range(k + 1, 4):
            r[(k, j)] = tuple(cfe_model.sat(cfe_model.rshr(part * y, 16 - shift), 22)
                              for part in work[(k, j)])
        for i in range(k + 1, 4):
            for j in range(i, 4):
                a = complex(*r[(k, i)]).conjugate() * complex(*r[(k, j)])
                real = cfe_model.sat(work[(i, j)][0] - cfe_model.rshr(int(a.real), 20), 22)
                imag = 0 if i == j else cfe_model.sat(
                    work[(i, j)][1] - cfe_model.rshr(int(a.imag), 20), 22)
                work[(i, j)] = (real, imag)
    return r, clamp


def test_program_matches_recursion():
    generator = random.Random(4)
    cases = channel_set(300, seed=5)
    for rank in (1, 2, 3):
        cases += [(gen_vectors.rank_channel(generator, rank, 2500), noise)
                  for noise in (0, 1, 100) for _ in range(20)]
    beats, noise_table = gen_vectors.case_pivots(random.Random(6))
    stream = cfe_model.run_stream(beats, noise_table)
    saturated = 0
    for columns, noise in cases:
        result = cfe_model.factor(columns, noise)
        r, clamp = textbook_cholesky(result.scaled)
        assert clamp == result.clamp
        assert r == result.r
    for result in stream.results:
        r, clamp = textbook_cholesky(result.scaled)
        assert (r, clamp) == (result.r, result.clamp)
        saturated += bool(result.saturations)
    assert saturated > 0


def test_clamp_of_zero_channel():
    result = cfe_model.factor(gen_vectors.constant_channel(0, 0), 0)
    record = cfe_model.record_of(result)
    assert result.exponent == -10
    assert record.clamp == 0b1111
    assert record.r_diagonal == (32, 32, 32, 32)
    assert record.r_off == ((0, 0),) * 6
    assert record.inv == (0x9FFF,) * 4


# ============================================================================
# Record packing
# ============================================================================

def random_record(generator):
    def signed():
        return generator.choice((-32768, 32767, 0, -1, generator.randint(-32768, 32767)))

    return cfe_model.Record(
        tuple(generator.randint(0, 32767) for _ in range(4)),
        tuple((signed(), signed()) for _ in range(6)),
        tuple(generator.randrange(1 << 16) for _ in range(4)),
        generator.randrange(1 << 16),
        generator.randint(-10, 8),
        generator.randrange(16))


def test_packing_round_trip():
    generator = random.Random(7)
    for _ in range(2000):
        record = random_record(generator)
        value = record.pack()
        assert 0 <= value < (1 << 352)
        assert cfe_model.unpack_record(value) == record
        words = cfe_model.record_words(value)
        assert len(words) == 6
        assert words[5] >> 32 == 0
        assert cfe_model.words_record(words) == value


def test_packing_positions():
    zero = cfe_model.Record((0,) * 4, ((0, 0),) * 6, (0,) * 4, 0, 0, 0)
    assert zero.pack() == 0
    assert cfe_model.Record((0,) * 4, ((0, 0),) * 6, (0,) * 4, 0xBEEF, 0,
                            0).pack() == 0xBEEF << 320
    assert cfe_model.Record((0,) * 4, ((0, 0),) * 6, (0,) * 4, 0, -10,
                            0).pack() == 0xFF6 << 336
    assert cfe_model.Record((0,) * 4, ((0, 0),) * 6, (0,) * 4, 0, 0,
                            0b1001).pack() == 0b1001 << 348
    assert cfe_model.Record((0, 0, 0, 5), ((0, 0),) * 6, (0,) * 4, 0, 0,
                            0).pack() == 5 << 48
    assert cfe_model.Record((0,) * 4, ((0, 0),) * 5 + ((-1, 2),), (0,) * 4, 0,
                            0, 0).pack() == (0xFFFF << 224) | (2 << 240)
    assert cfe_model.Record((0,) * 4, ((0, 0),) * 6, (0, 0x9FFF, 0, 0), 0, 0,
                            0).pack() == 0x9FFF << 272


def test_packing_rejects_overflow():
    with pytest.raises(ValueError):
        cfe_model.pack_beat([(32768, 0)] + [(0, 0)] * 7)
    with pytest.raises(ValueError):
        cfe_model.Record((0,) * 4, ((0, 0),) * 6, (0,) * 4, 1 << 16, 0, 0).pack()
    with pytest.raises(ValueError):
        cfe_model.words_record([0] * 5 + [1 << 32])


def test_beat_round_trip():
    generator = random.Random(8)
    for _ in range(500):
        column = random_channel(generator, 40000)[0]
        data = cfe_model.pack_beat(column)
        assert 0 <= data < (1 << 256)
        assert cfe_model.unpack_beat(data) == column
    assert cfe_model.unpack_beat(0xFFFF8000) == [(-32768, -1)] + [(0, 0)] * 7


# ============================================================================
# Framing
# ============================================================================

NOISE = [pair * 1000 for pair in range(256)]


def beats(tag, order=(0, 1, 2, 3), seed=None, reset_at=None):
    generator = random.Random(tag if seed is None else seed)
    columns = random_channel(generator, 3000)
    return [Beat(tag, cfe_model.pack_beat(columns[beat]), 0, position == reset_at)
            for position, beat in enumerate(order)], columns


def expected(columns, tag):
    return cfe_model.expected_record(columns, NOISE[tag >> 8], tag)


def test_framing_in_order_and_rotation():
    stream, records = [], []
    for tag in (0x0101, 0x0202, 0x0101, 0x0303, 0x0404, 0x0505):
        part, columns = beats(tag, seed=len(stream))
        stream += part
        records.append(expected(columns, tag))
    result = cfe_model.run_stream(stream, NOISE)
    assert result.records == records
    assert result.slices == [0, 1, 2, 3, 0, 1]
    assert result.counters == {"cancel": 0, "drop": 0, "record": 6, "clamp": 0}
    assert result.status == 0


def test_framing_cancel_keeps_slice():
    first, _ = beats(0x1111)
    partial, _ = beats(0x2222, order=(0, 1, 3))
    last, columns = beats(0x3333)
    result = cfe_model.run_stream(first + partial + last, NOISE)
    assert result.records == [expected(beats(0x1111)[1], 0x1111),
                              expected(columns, 0x3333)]
    assert result.slices == [0, 1]
    assert result.counters["cancel"] == 1
    assert result.status == cfe_model.STATUS_CANCEL


def test_framing_drop_repeated_tag():
    first, columns = beats(0x1234, order=(0, 1, 2, 3, 3, 2))
    last, _ = beats(0x4321)
    result = cfe_model.run_stream(first + last, NOISE)
    assert [record.tag for record in result.records] == [0x1234, 0x4321]
    assert result.records[0] == expected(columns, 0x1234)
    assert result.counters == {"cancel": 0, "drop": 2, "record": 2, "clamp": 0}
    assert result.status == cfe_model.STATUS_DROP
    assert result.actions == ["start", "next", "next", "commit", "drop", "drop",
                              "start", "next", "next", "commit"]


def test_framing_committed_tag_during_assembly():
    first, _ = beats(0x1234)
    partial, _ = beats(0x5678, order=(0, 1))
    again, columns = beats(0x1234)
    result = cfe_model.run_stream(first + partial + again, NOISE)
    assert [record.tag for record in result.records] == [0x1234, 0x1234]
    assert result.records[1] == expected(columns, 0x1234)
    assert result.slices == [0, 1]
    assert result.counters == {"cancel": 1, "drop": 0, "record": 2, "clamp": 0}
    assert result.actions[6] == "cancel and start"


def test_framing_duplicated_beat():
    stream, columns = beats(0x0a0a, order=(0, 1, 1, 2, 3))
    result = cfe_model.run_stream(stream, NOISE)
    wrong = [columns[0], columns[1], columns[1], columns[2]]
    assert result.records == [expected(wrong, 0x0a0a)]
    assert result.counters["drop"] == 1


def test_framing_partial_at_end_and_one_bit_tags():
    first, _ = beats(0x8000)
    second, _ = beats(0x8001)
    third, _ = beats(0x0001, order=(0, 1, 2))
    result = cfe_model.run_stream(first + second + third, NOISE)
    assert [record.tag for record in result.records] == [0x8000, 0x8001]
    assert result.counters == {"cancel": 0, "drop": 0, "record": 2, "clamp": 0}

    for bit in range(16):
        partial, _ = beats(0x4cc4, order=(0, 1))
        full, _ = beats(0x4cc4 ^ (1 << bit))
        result = cfe_model.run_stream(first + partial + full, NOISE)
        assert [record.tag for record in result.records] == [0x8000, full[0].tag]
        assert result.counters["cancel"] == 1


def test_framing_reset():
    first, _ = beats(0x5555)
    interrupted, columns = beats(0x6666, reset_at=2)
    repeat, _ = beats(0x5555, order=(3,), seed=9)
    last, last_columns = beats(0x7777)
    repeat = [Beat(beat.tag, beat.data, 0, True) for beat in repeat]
    result = cfe_model.run_stream(first + interrupted + last, NOISE)
    assert [record.tag for record in result.records] == [0x5555, 0x7777]
    assert result.slices == [0, 0]
    assert result.counters == {"cancel": 1, "drop": 0, "record": 1, "clamp": 0}
    assert result.records_before == [0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1]

    # After a reset the last committed tag is forgotten, so it is not dropped
    result = cfe_model.run_stream(first + repeat + last, NOISE)
    assert result.counters == {"cancel": 1, "drop": 0, "record": 1, "clamp": 0}


def test_framing_noise_lookup_and_clamp_count():
    zero = [Beat(0x2a00 + index, 0) for index in range(3) for _ in range(4)]
    result = cfe_model.run_stream(zero, NOISE)
    assert [record.clamp for record in result.records] == [0, 0, 0]
    assert all(record.exponent == cfe_model.scale_exponent(
        cfe_model.gram([[(0, 0)] * 8] * 4, 42000)) for record in result.records)
    noise = [0] * 256
    result = cfe_model.run_stream(zero, noise)
    assert result.counters["clamp"] == 3
    assert result.status == cfe_model.STATUS_CLAMP


# ============================================================================
# Vector files and command line
# ============================================================================

def test_vectors_are_current():
    files = gen_vectors.all_files()
    widths = {"beats": 76, "noise": 8, "records": 88, "summary": 8}
    for name, lines in files.items():
        committed = (ROOT / "tests" / "cases" / name).read_text().splitlines()
        assert committed == lines, name
        body = [line for line in committed if not line.startswith("//")]
        assert body
        assert all(len(line) == widths[name.split(".")[1]] for line in body)
        int(body[0], 16)


def test_vector_summary_matches_records():
    files = gen_vectors.all_files()
    for name in gen_vectors.CASES:
        summary = [int(line, 16) for line in files[f"{name}.summary.hex"][3:]]
        beats_lines = files[f"{name}.beats.hex"][3:]
        records = files[f"{name}.records.hex"][3:]
        assert summary[0] == len(beats_lines)
        assert summary[1] == len(records)
        tags = [int(line, 16) >> 320 & 0xFFFF for line in records]
        assert all(a != b for a, b in zip(tags, tags[1:]))
    sustained = [int(line, 16) for line in files["sustained.summary.hex"][3:]]
    assert sustained[1] >= 2000


def test_command_line(capsys):
    values = " ".join(str(value) for value in range(-32, 32))
    assert cfe_model.main(["--h", values, "--s2", "5", "--tag", "0x1234"]) == 0
    output = capsys.readouterr().out
    line = output.splitlines()[0]
    assert line.startswith("record ")
    value = int(line.split()[1], 16)
    columns = cfe_model.parse_channel(values)
    assert value == cfe_model.expected_record(columns, 5, 0x1234).pack()
    assert cfe_model.main(["--decode", f"{value:088x}"]) == 0
    assert capsys.readouterr().out == output
