#!/usr/bin/env python3
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
from model import transform  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "transform"

# FILE LAYOUT, ONE HEX WORD A LINE
PARAMS = 0
CUR = 16
PRED = 144
WQM = 272
LEVELS = 528
RECON = 784
TOTAL = 848

# MPEG-2 default intra matrix, rows are vertical frequency
DEFAULT_INTRA = (
    (8, 16, 19, 22, 26, 27, 29, 34),
    (16, 16, 22, 24, 27, 29, 34, 37),
    (19, 22, 26, 27, 29, 34, 34, 38),
    (22, 22, 26, 27, 29, 34, 37, 40),
    (22, 26, 27, 29, 32, 35, 40, 48),
    (26, 27, 29, 32, 35, 40, 48, 58),
    (26, 27, 29, 34, 38, 46, 56, 69),
    (27, 29, 35, 38, 46, 56, 69, 83),
)

# intra, emit_recon, code, q_scale_type, precision, cur_slot, pred_slot,
# level stall %, recon stall %, CUR busy %, current, prediction, matrices
CASES = (
    (1, 1, 8, 0, 0, 0, 0, 0, 0, 0, "texture", "texture", "default"),
    (0, 1, 6, 0, 0, 1, 1, 0, 0, 0, "texture", "texture", "default"),
    (0, 0, 10, 1, 0, 2, 0, 0, 0, 0, "texture", "texture", "default"),
    (1, 1, 1, 0, 3, 3, 1, 30, 30, 20, "texture", "texture", "default"),
    (0, 1, 1, 1, 0, 0, 1, 50, 50, 30, "noise", "noise", "random"),
    (1, 1, 31, 1, 1, 1, 0, 70, 10, 50, "noise", "noise", "random"),
    (0, 1, 31, 0, 2, 2, 1, 10, 70, 10, "extreme", "noise", "extreme"),
    (1, 1, 4, 1, 2, 3, 0, 90, 90, 90, "extreme", "extreme", "extreme"),
    (0, 1, 2, 0, 0, 0, 0, 0, 0, 0, "flat", "flat", "default"),
    (0, 0, 12, 0, 1, 1, 1, 95, 0, 0, "texture", "texture", "random"),
    (1, 1, 1, 1, 0, 2, 1, 0, 0, 60, "noise", "noise", "extreme"),
    (0, 1, 3, 1, 3, 3, 0, 20, 20, 20, "noise", "texture", "default"),
    (1, 1, 12, 0, 0, 0, 1, 10, 10, 10, "white", "black", "default"),
    (1, 1, 1, 0, 3, 1, 0, 0, 0, 0, "white", "black", "default"),
    (0, 1, 31, 1, 0, 2, 1, 30, 0, 0, "white", "black", "heavy"),
    (0, 1, 31, 1, 1, 3, 0, 0, 30, 0, "black", "white", "heavy"),
    (0, 1, 31, 1, 2, 0, 0, 5, 5, 5, "noise", "noise", "heavy"),
    (0, 1, 28, 1, 0, 1, 1, 0, 0, 0, "extreme", "black", "heavy"),
)


def plane(rng, content, rows, columns):
    if content in ("white", "black"):
        return [[255 if content == "white" else 0] * columns for _ in range(rows)]
    if content == "flat":
        level = rng.randrange(256)
        return [[level] * columns for _ in range(rows)]
    if content == "noise":
        return [[rng.randrange(256) for _ in range(columns)] for _ in range(rows)]
    if content == "extreme":
        return [[255 * ((r // 2 + c) % 2) for c in range(columns)] for r in range(rows)]
    base = rng.randrange(40, 216)
    slope_x = rng.uniform(-4, 4)
    slope_y = rng.uniform(-4, 4)
    return [[min(max(int(base + slope_x * c + slope_y * r + rng.gauss(0, 12)), 0), 255)
             for c in range(columns)] for r in range(rows)]


def macroblock(rng, content):
    return plane(rng, content, 16, 16), plane(rng, content, 16, 8), plane(rng, content, 16, 8)


def slot_words(luma, cb, cr):
    words = [0] * 128
    for r in range(16):
        for w in range(4):
            words[4 * r + w] = sum(luma[r][4 * w + i] << (8 * i) for i in range(4))
        for w in range(2):
            words[64 + 2 * r + w] = sum(cb[r][4 * w + i] << (8 * i) for i in range(4))
            words[96 + 2 * r + w] = sum(cr[r][4 * w + i] << (8 * i) for i in range(4))
    return words


def blocks(luma, cb, cr):
    def cut(source, top, left):
        return [source[top + r][left + c] for r in range(8) for c in range(8)]
    return [cut(luma, 0, 0), cut(luma, 0, 8), cut(luma, 8, 0), cut(luma, 8, 8),
            cut(cb, 0, 0), cut(cr, 0, 0), cut(cb, 8, 0), cut(cr, 8, 0)]


def matrices(rng, kind):
    result = []
    for matrix in range(4):
        weights = []
        for n in range(64):
            v, u = divmod(n, 8)
            if kind == "default":
                weight = DEFAULT_INTRA[u][v] if matrix % 2 == 0 else 16
            elif kind == "heavy":
                weight = 255
            elif kind == "extreme":
                weight = rng.choice((1, 2, 255))
            else:
                weight = rng.randrange(1, 256)
            weights.append(weight)
        result.append(weights)
    return result


def make_case(index, case):
    (intra, emit_recon, code, scale_type, precision, cur_slot, pred_slot,
     level_stall, recon_stall, cur_busy, current_content, prediction_content, kind) = case
    rng = random.Random(1000 + index)
    current = macroblock(rng, current_content)
    prediction = macroblock(rng, prediction_content)
    weights = matrices(rng, kind)

    words = [0] * TOTAL
    words[PARAMS:PARAMS + 11] = [intra, emit_recon, code, scale_type, precision, cur_slot, pred_slot,
                                 level_stall, recon_stall, cur_busy, 1 + index]
    words[CUR:CUR + 128] = slot_words(*current)
    words[PRED:PRED + 128] = slot_words(*prediction)
    for matrix in range(4):
        for n in range(64):
            weight = weights[matrix][n]
            words[WQM + 64 * matrix + n] = (transform.reciprocal(weight) << 8) | weight

    current_blocks = blocks(*current)
    prediction_blocks = blocks(*prediction)
    recon_blocks = []
    for block in range(8):
        matrix = (2 if block >= 4 else 0) + (0 if intra else 1)
        recips = [transform.reciprocal(w) for w in weights[matrix]]
        if intra:
            pred = [0] * 64
        else:
            pred = prediction_blocks[block]
        residual = [c - p for c, p in zip(current_blocks[block], pred)]
        levels = transform.quantize(transform.forward_dct(residual), intra, weights[matrix], recips,
                                    code, scale_type, precision)
        for j in range(32):
            last = block == 7 and j == 31
            words[LEVELS + 32 * block + j] = ((last << 27) | (block << 24) | ((levels[2 * j] & 0xFFF) << 12)
                                              | (levels[2 * j + 1] & 0xFFF))
        decoded = transform.inverse_dct(transform.inverse_quantize(levels, intra, weights[matrix], code,
                                                                   scale_type, precision))
        recon_blocks.append(transform.reconstruct(pred, decoded))

    if emit_recon:
        beat = 0
        for half in range(2):
            for row in range(8):
                for block in (2 * half, 2 * half + 1):
                    pixels = recon_blocks[block][8 * row:8 * row + 8]
                    words[RECON + beat] = sum(p << (8 * i) for i, p in enumerate(pixels))
                    beat += 1
        for plane_blocks in ((4, 6), (5, 7)):
            for block in plane_blocks:
                for row in range(8):
                    pixels = recon_blocks[block][8 * row:8 * row + 8]
                    words[RECON + beat] = sum(p << (8 * i) for i, p in enumerate(pixels))
                    beat += 1

    path = OUTPUT / f"case_{index:02d}.hex"
    text = "// Generated by tests/unit/transform/make_cases.py\n"
    path.write_text(text + "".join(f"{word:016x}\n" for word in words))


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    for index, case in enumerate(CASES):
        make_case(index, case)
    print(f"wrote {len(CASES)} cases to {OUTPUT}")


if __name__ == "__main__":
    main()
