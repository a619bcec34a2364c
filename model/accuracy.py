# ============================================================================
# accuracy.py : model R against double-precision Cholesky
# ============================================================================

import argparse
import math

import numpy

from model import cfe_model

SEED = 20250
LEVELS = (1000, 4000, 12000)
NOISE_LEVELS = (None, 30.0, 10.0, 0.0)
RANK_DEFICIENT = ((2, None), (3, None), (2, 30.0), (3, 30.0), (3, 10.0))
RANK_LEVEL = 4000
CLASSES = ("diagonal", "off-diagonal", "inverse", "residual")


# ============================================================================
# Channel sets
# ============================================================================

def quantize(values):
    return numpy.clip(numpy.rint(values), -32768, 32767).astype(numpy.int64)


def gaussian(generator, count, shape, rms):
    return (generator.normal(0.0, rms, (count,) + shape)
            + 1j * generator.normal(0.0, rms, (count,) + shape))


def channel_set(generator, count, rms, rank):
    if rank == cfe_model.LAYERS:
        channel = gaussian(generator, count, (8, 4), rms)
        return quantize(channel.real) + 1j * quantize(channel.imag)

    # Exact rank: integer 8 x rank factor times [I | C] with C in {-1, 0, 1}
    channels = []
    while len(channels) < count:
        left = gaussian(generator, 1, (8, rank), rms / math.sqrt(2))[0]
        left = quantize(left.real) + 1j * quantize(left.imag)
        mixing = (generator.integers(-1, 2, (rank, 4 - rank))
                  + 1j * generator.integers(-1, 2, (rank, 4 - rank)))
        channel = left @ numpy.hstack([numpy.eye(rank), mixing])
        if numpy.abs(channel.real).max() < 32768 and numpy.abs(channel.imag).max() < 32768:
            channels.append(channel)
    return numpy.array(channels)


def noise_variance(rms, snr):
    if snr is None:
        return 0
    return min(round(2 * rms * rms * 10 ** (-snr / 10)), (1 << 32) - 1)


# ============================================================================
# Error measures
# ============================================================================

def measure(channel, noise, singular):
    columns = [[(int(channel[a, j].real), int(channel[a, j].imag))
                for a in range(8)] for j in range(4)]
    record = cfe_model.expected_record(columns, noise)
    if record.clamp:
        return {}, True
    model_r = numpy.array(record.true_r())
    model_inv = numpy.array(record.true_inv())

    gram = channel.conj().T @ channel + noise * numpy.eye(4)
    residual = model_r.conj().T @ model_r - gram
    errors = {"residual": [numpy.abs(residual).max() / gram.diagonal().real.max()]}
    if singular:
        return errors, False

    reference = numpy.linalg.cholesky(gram).conj().T
    diagonal = reference.diagonal().real
    column_norm = numpy.sqrt(gram.diagonal().real)
    errors["diagonal"] = list(numpy.abs(model_r.diagonal().real - diagonal)
                              / diagonal)
    errors["off-diagonal"] = [abs(model_r[i, j] - reference[i, j]) / column_norm[j]
                              for i, j in cfe_model.OFF_DIAGONAL]
    errors["inverse"] = list(numpy.abs(model_inv * diagonal - 1.0))
    return errors, False


def summarize(name, rms, noise, rank, count, generator):
    channels = channel_set(generator, count, rms, rank)
    singular = rank < cfe_model.LAYERS and noise == 0
    collected = {key: [] for key in CLASSES}
    clamped = 0
    for channel in channels:
        errors, was_clamped = measure(channel, noise, singular)
        clamped += was_clamped
        for key, values in errors.items():
            collected[key].extend(values)
    cells = []
    for key in CLASSES:
        values = numpy.array(collected[key])
        if values.size:
            cells.append(f"{values.max():9.2e} {math.sqrt((values ** 2).mean()):9.2e}")
        else:
            cells.append(f"{'--':>9} {'--':>9}")
    return (f"{name:<22} {rms:>6} {noise:>10} {clamped:>7}  "
            + "  ".join(cells))


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.accuracy")
    parser.add_argument("--count", type=int, default=2000,
                        help="channels per set")
    args = parser.parse_args()

    print("Irbid-CFE model R against double-precision Cholesky of H^H H + s2 I")
    print()
    print(f"Sets: {args.count} channels each, numpy default_rng seed {SEED} plus "
          "the set number (0 first).")
    print("Full-rank H is i.i.d. complex Gaussian, I and Q each of the given "
          "RMS in LSB, rounded and clipped to 16 bits.")
    print("Rank-r H is an integer Gaussian 8 x r factor times [I | C], C with "
          "I and Q in {-1, 0, 1}, so its rank is exact.")
    print("s2 = 2 RMS^2 10^(-SNR/10), rounded. For rank-r H with s2 = 0 no "
          "reference exists, and only the residual is given.")
    print()
    print("Errors: diagonal |R - Rref| / Rref, off-diagonal |R - Rref| / "
          "sqrt(G(j,j)), inverse |inv Rref - 1|,")
    print("residual max |R^H R - G| / max G(k,k). R is the record's field times "
          "2^(e-5). Clamped records are counted and left out.")
    print()
    print(f"{'set':<22} {'RMS':>6} {'s2':>10} {'clamped':>7}  "
          + "  ".join(f"{key:<19}" for key in CLASSES))
    print(f"{'':<22} {'':>6} {'':>10} {'':>7}  "
          + "  ".join(f"{'max':>9} {'rms':>9}" for _ in CLASSES))

    number = 0
    for rms in LEVELS:
        for snr in NOISE_LEVELS:
            generator = numpy.random.default_rng(SEED + number)
            label = "s2 = 0" if snr is None else f"SNR {snr:g} dB"
            print(summarize(f"full rank, {label}", rms, noise_variance(rms, snr),
                            4, args.count, generator))
            number += 1
    for rank, snr in RANK_DEFICIENT:
        generator = numpy.random.default_rng(SEED + number)
        label = "s2 = 0" if snr is None else f"SNR {snr:g} dB"
        print(summarize(f"rank {rank}, {label}", RANK_LEVEL,
                        noise_variance(RANK_LEVEL, snr), rank, args.count,
                        generator))
        number += 1


if __name__ == "__main__":
    main()
