#!/usr/bin/env python3
# ============================================================================
# reference.py: model LLRs against exact floating-point max-log
# ============================================================================

import argparse
import random
import sys
import time

import numpy as np

import gen_cases as cases
import sd_model as model

SNRS = (10, 15, 20, 25, 30)
VECTORS = 100
SCALE = 16

# Point and code bits of every symbol, indexed a * 8 + b
POINTS = np.array([complex(model.point(code >> 3), model.point(code & 7)) for code in range(64)])
BITS = np.array([model.symbol_bits((code >> 3, code & 7)) for code in range(64)])
LEVELS = np.array([model.point(index) for index in range(8)], dtype=float)
GRAY_BITS = np.array([[(model.gray(index) >> (2 - c)) & 1 for c in range(3)] for index in range(8)])


def squared(value):
    return value.real ** 2 + value.imag ** 2


def nearest_cost(value, diagonal):
    index = np.clip(np.rint((value / diagonal + 7.0) / 2.0), 0, 7)
    return (value - diagonal * (2.0 * index - 7.0)) ** 2


def nearest_index(value, diagonal):
    return int(np.clip(np.rint((value / diagonal + 7.0) / 2.0), 0, 7))


def max_log(r, y):
    """Exact max-log metric differences M1 - M0 of the 24 code bits, and the ML path.

    Every path s4, s3, s2 is searched, and the last level is minimised in
    closed form, since its real and imaginary parts are independent.
    """
    r = np.asarray(r)
    y = np.asarray(y)
    d4 = squared(y[3] - r[3, 3] * POINTS)
    c3 = y[2] - r[2, 3] * POINTS
    d3 = squared(c3[:, None] - r[2, 2] * POINTS[None, :])
    c2 = y[1] - r[1, 3] * POINTS[:, None] - r[1, 2] * POINTS[None, :]
    d2 = squared(c2[:, :, None] - r[1, 1] * POINTS[None, None, :])
    base = (d4[:, None, None] + d3[:, :, None] + d2).ravel()
    c1 = (y[0] - r[0, 3] * POINTS[:, None, None] - r[0, 2] * POINTS[None, :, None]
          - r[0, 1] * POINTS[None, None, :]).ravel()
    real = np.ascontiguousarray(c1.real)
    imag = np.ascontiguousarray(c1.imag)
    diagonal = r[0, 0].real
    real_best = nearest_cost(real, diagonal)
    imag_best = nearest_cost(imag, diagonal)
    node_best = (base + real_best + imag_best).reshape(64, 64, 64)

    # bits of s1, from the best metric with each index a or b
    real_index = np.empty(8)
    imag_index = np.empty(8)
    real_rest = base + imag_best
    imag_rest = base + real_best
    for index, level in enumerate(LEVELS):
        real_index[index] = (real_rest + (real - diagonal * level) ** 2).min()
        imag_index[index] = (imag_rest + (imag - diagonal * level) ** 2).min()
    best = np.empty((24, 2))
    for c in range(3):
        for value in (0, 1):
            mask = GRAY_BITS[:, c] == value
            best[c, value] = real_index[mask].min()
            best[3 + c, value] = imag_index[mask].min()

    # bits of s2, s3 and s4
    per_symbol = {2: node_best.min(axis=(0, 1)), 3: node_best.min(axis=(0, 2)),
                  4: node_best.min(axis=(1, 2))}
    for antenna, metrics in per_symbol.items():
        for c in range(6):
            for value in (0, 1):
                best[6 * (antenna - 1) + c, value] = metrics[BITS[:, c] == value].min()

    # ML path s4, s3, s2, s1
    node = int(node_best.argmin())
    codes = np.unravel_index(node, node_best.shape)
    path = tuple((int(code) >> 3, int(code) & 7) for code in codes)
    path += ((nearest_index(real[node], diagonal), nearest_index(imag[node], diagonal)),)
    return best[:, 1] - best[:, 0], path


def sent_bits(symbols):
    return np.array(model.leaf_bits(symbols[::-1]))


def hard_errors(llrs, bits):
    """Bit errors of hard decisions, a zero LLR counting as half an error."""
    decisions = np.where(llrs < 0, 1, 0)
    errors = (decisions != bits).astype(float)
    errors[llrs == 0] = 0.5
    return errors.sum()


def run(snrs, vectors, seed):
    rng = random.Random(seed)
    rows = []
    for snr in snrs:
        totals = {"agree": 0, "zero": 0, "near": 0, "ml": 0.0, "model": 0.0,
                  "drops": 0, "full": 0, "listed": 0}
        for _ in range(vectors):
            channel = cases.random_channel(rng)
            symbols = cases.random_symbols(rng)
            received = cases.transmit(rng, channel, symbols, snr)
            result = model.run_search(cases.quantise_matrix(channel),
                                      cases.quantise_received(received),
                                      47, model.RADIUS_MAX, SCALE)
            llrs = np.array(result.llrs)
            difference, path = max_log(channel, received)
            reference = np.clip(np.rint(difference * cases.UNITS * SCALE / 1024.0),
                                -model.LLR_LIMIT, model.LLR_LIMIT)
            bits = sent_bits(symbols)

            totals["agree"] += np.sum(np.sign(llrs) == np.sign(difference))
            totals["zero"] += np.sum(llrs == 0)
            totals["near"] += np.sum(np.abs(llrs - reference) <= 1)
            totals["ml"] += hard_errors(difference, bits)
            totals["model"] += hard_errors(llrs, bits)
            totals["drops"] += result.drops
            totals["full"] += len(result.leaves) == model.LIST_SIZE
            totals["listed"] += any(leaf[1] == path for leaf in result.leaves)
        rows.append((snr, totals))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the model with exact max-log LLRs.")
    parser.add_argument("--vectors", type=int, default=VECTORS, help="vectors per SNR")
    parser.add_argument("--seed", type=int, default=2, help="random seed")
    arguments = parser.parse_args()

    started = time.time()
    rows = run(SNRS, arguments.vectors, arguments.seed)
    bits = 24 * arguments.vectors
    print("Model (B 47, R0 0x1FFFF, scale %d, %d rows) against exact max-log, "
          "%d Rayleigh vectors per SNR" % (SCALE, model.ROWS, arguments.vectors))
    print("SNR is the mean received SNR per antenna. Sign agreement counts a zero model LLR")
    print("as a disagreement, and a zero LLR counts as half an error in the bit error rates.")
    print("Within 1 compares with the max-log LLR scaled and saturated as the model's.")
    print("ML listed is the share of vectors whose max-log solution is in the leaf list.")
    print()
    print("%6s  %10s  %6s  %8s  %10s  %9s  %10s  %6s  %5s" % (
        "SNR dB", "sign agree", "LLR 0", "within 1", "BER maxlog", "BER model",
        "ML listed", "drops", "full"))
    for snr, totals in rows:
        print("%6d  %9.1f%%  %5.1f%%  %7.1f%%  %10.4f  %9.4f  %9.0f%%  %6.1f  %4.0f%%" % (
            snr, 100.0 * totals["agree"] / bits, 100.0 * totals["zero"] / bits,
            100.0 * totals["near"] / bits, totals["ml"] / bits, totals["model"] / bits,
            100.0 * totals["listed"] / arguments.vectors, totals["drops"] / arguments.vectors,
            100.0 * totals["full"] / arguments.vectors))
    print()
    print("%.1f s" % (time.time() - started))


if __name__ == "__main__":
    sys.exit(main())
