#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from model import transform  # noqa: E402

BLOCKS = 10000
RANGES = ((256, 255), (5, 5), (300, 300))

LIMITS = (
    ("peak error", 1.0),
    ("peak mse", 0.06),
    ("overall mse", 0.02),
    ("peak mean error", 0.015),
    ("overall mean error", 0.0015),
)


def random_blocks(low, high, count):
    # The generator of IEEE 1180-1990, restarted for every range and sign
    state = 1
    span = low + high + 1
    values = np.zeros(count * 64, dtype=np.int64)
    for i in range(count * 64):
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        fraction = (state & 0x7FFFFFFE) / float(0x7FFFFFFF)
        values[i] = int(fraction * span) - low
    return values.reshape(count, 8, 8)


def cosine_matrix():
    matrix = np.zeros((8, 8))
    for u in range(8):
        weight = math.sqrt(0.5) if u == 0 else 1.0
        for x in range(8):
            matrix[u][x] = weight / 2 * math.cos((2 * x + 1) * u * math.pi / 16)
    return matrix


def measure(pixels, fraction_bits):
    matrix = cosine_matrix()

    # REFERENCE COEFFICIENTS AND OUTPUT
    exact = np.einsum("ux,nxy,vy->nuv", matrix, pixels.astype(float), matrix)
    coefficients = np.clip(np.floor(exact + 0.5), -2048, 2047)
    exact = np.einsum("ux,nuv,vy->nxy", matrix, coefficients, matrix)
    reference = np.clip(np.floor(exact + 0.5), -256, 255).astype(np.int64)

    # MODEL OUTPUT, COEFFICIENTS COLUMN-MAJOR
    packed = coefficients.astype(np.int64).transpose(0, 2, 1).reshape(-1, 64)
    result = transform.inverse_dct_blocks(packed, fraction_bits).reshape(-1, 8, 8)

    error = result - reference
    count = error.shape[0]
    return (
        float(np.abs(error).max()),
        float((error**2).sum(axis=0).max() / count),
        float((error**2).sum() / (64 * count)),
        float(np.abs(error.sum(axis=0)).max() / count),
        float(abs(error.sum()) / (64 * count)),
    )


def main():
    parser = argparse.ArgumentParser(description="IEEE 1180-1990 accuracy of the model IDCT")
    parser.add_argument("--blocks", type=int, default=BLOCKS)
    parser.add_argument("--fraction-bits", type=int, default=transform.IDCT_FRACTION_BITS,
                        help="fraction bits of the TRB word; the design uses the default")
    arguments = parser.parse_args()

    failures = 0
    print(f"{'range':>12} {'sign':>4}  " + "  ".join(f"{name:>18}" for name, _ in LIMITS))
    print(f"{'limit':>12} {'':>4}  " + "  ".join(f"{limit:>18}" for _, limit in LIMITS))
    for low, high in RANGES:
        pixels = random_blocks(low, high, arguments.blocks)
        for sign in (1, -1):
            figures = measure(sign * pixels, arguments.fraction_bits)
            marks = []
            for (name, limit), figure in zip(LIMITS, figures):
                miss = figure > limit
                failures += miss
                marks.append(f"{figure:>17.5f}{'!' if miss else ' '}")
            print(f"{f'-{low}..{high}':>12} {sign:>+4}  " + "  ".join(marks))

    # ZERO IN, ZERO OUT
    zero = transform.inverse_dct_blocks(np.zeros((1, 64), dtype=np.int64), arguments.fraction_bits)
    zero_ok = not zero.any()
    failures += not zero_ok
    print(f"all-zero block gives all-zero output: {'yes' if zero_ok else 'NO'}")

    if failures:
        print(f"FAIL: {failures} figure(s) over the IEEE 1180 limits")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
