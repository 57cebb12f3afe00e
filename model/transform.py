import math

import numpy as np

# TRANSFORM CONSTANTS
FORWARD_CONSTANT_BITS = 12
INVERSE_CONSTANT_BITS = 14
ROW_FRACTION_BITS = 3
IDCT_FRACTION_BITS = 4

NONLINEAR_SCALE = (
    0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 22,
    24, 28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112,
)


def _basis(bits):
    # A[u][k] = round(2^bits * c(u) / 2 * cos((2k + 1) u pi / 16)) for the even-odd split
    table = np.zeros((8, 4), dtype=np.int64)
    for u in range(8):
        weight = math.sqrt(0.5) if u == 0 else 1.0
        for k in range(4):
            angle = (2 * k + 1) * u * math.pi / 16
            table[u][k] = round(2**bits * weight / 2 * math.cos(angle))
    return table


FORWARD_BASIS = _basis(FORWARD_CONSTANT_BITS)
INVERSE_BASIS = _basis(INVERSE_CONSTANT_BITS)


def _forward_pass(samples, shift, low, high):
    head = samples[:, 0:4]
    tail = samples[:, 7:3:-1]
    sums = head + tail
    differences = head - tail
    result = np.zeros_like(samples)
    for u in range(8):
        operands = sums if u % 2 == 0 else differences
        total = (operands * FORWARD_BASIS[u]).sum(axis=1) + (1 << (shift - 1))
        result[:, u] = np.clip(total >> shift, low, high)
    return result


def _inverse_pass(samples, shift, low, high):
    result = np.zeros_like(samples)
    for j in range(4):
        even = (samples[:, 0::2] * INVERSE_BASIS[0::2, j]).sum(axis=1)
        odd = (samples[:, 1::2] * INVERSE_BASIS[1::2, j]).sum(axis=1)
        rounding = 1 << (shift - 1)
        result[:, j] = np.clip((even + odd + rounding) >> shift, low, high)
        result[:, 7 - j] = np.clip((even - odd + rounding) >> shift, low, high)
    return result


def forward_dct_blocks(blocks):
    """Rows of 64 residuals in raster order to rows of 64 coefficients, column-major."""
    pixels = np.asarray(blocks, dtype=np.int64).reshape(-1, 8, 8)
    count = pixels.shape[0]

    # ROW PASS INTO TRA
    rows = _forward_pass(pixels.reshape(-1, 8), FORWARD_CONSTANT_BITS - ROW_FRACTION_BITS, -8192, 8191)
    rows = rows.reshape(count, 8, 8)

    # COLUMN PASS
    columns = rows.transpose(0, 2, 1).reshape(-1, 8)
    coefficients = _forward_pass(columns, FORWARD_CONSTANT_BITS + ROW_FRACTION_BITS, -2048, 2047)
    return coefficients.reshape(count, 64)


def inverse_dct_blocks(blocks, fraction_bits=IDCT_FRACTION_BITS):
    """Rows of 64 coefficients, column-major, to rows of 64 residuals in raster order."""
    coefficients = np.asarray(blocks, dtype=np.int64).reshape(-1, 8)
    count = coefficients.shape[0] // 8

    # COLUMN PASS INTO TRB
    columns = _inverse_pass(coefficients, INVERSE_CONSTANT_BITS - fraction_bits, -32768, 32767)
    rows = columns.reshape(count, 8, 8).transpose(0, 2, 1).reshape(-1, 8)

    # ROW PASS
    pixels = _inverse_pass(rows, INVERSE_CONSTANT_BITS + fraction_bits, -256, 255)
    return pixels.reshape(count, 64)


def forward_dct(block):
    return [int(value) for value in forward_dct_blocks([block])[0]]


def inverse_dct(coef):
    return [int(value) for value in inverse_dct_blocks([coef])[0]]


# QUANTIZATION
def quantiser_scale(quantiser_scale_code, q_scale_type):
    if q_scale_type:
        return NONLINEAR_SCALE[quantiser_scale_code]
    return 2 * quantiser_scale_code


def reciprocal(weight):
    return (2**20 + weight // 2) // weight


def scale_reciprocal(scale):
    # ceil(2^16 / scale), so that exact multiples of 2 * scale never round down
    return (2**16 + scale - 1) // scale


def quantize(coef, intra, weights, recips, quantiser_scale_code, q_scale_type, intra_dc_precision):
    scale = quantiser_scale(quantiser_scale_code, q_scale_type)
    divisor = scale_reciprocal(scale)
    levels = []
    for n in range(64):
        value = coef[n]
        if intra and n == 0:
            shift = 3 - intra_dc_precision
            level = (value + ((1 << shift) >> 1)) >> shift
            level = min(max(level, 0), (1 << (8 + intra_dc_precision)) - 1)
        else:
            magnitude = abs(value)
            scaled = (magnitude * (recips[n] & 0xFFFFFF)) >> 12
            if intra:
                scaled += 6 * scale
            scaled = min(scaled, (1 << 22) - 1)
            level = min((scaled * divisor) >> 20, 2047)
            if value < 0:
                level = -level
        levels.append(level)
    return levels


def inverse_quantize(levels, intra, weights, quantiser_scale_code, q_scale_type, intra_dc_precision):
    scale = quantiser_scale(quantiser_scale_code, q_scale_type)
    values = []
    for n in range(64):
        level = levels[n]
        if intra and n == 0:
            value = level * (8 >> intra_dc_precision)
        else:
            sign = (level > 0) - (level < 0)
            offset = 0 if intra else sign
            product = (2 * level + offset) * (weights[n] & 0xFF) * scale
            value = abs(product) // 32
            if product < 0:
                value = -value
        values.append(min(max(value, -2048), 2047))

    # MISMATCH CONTROL
    if sum(values) % 2 == 0:
        if values[63] % 2:
            values[63] -= 1
        else:
            values[63] += 1
    return values


def reconstruct(pred, residual):
    return [min(max(p + r, 0), 255) for p, r in zip(pred, residual)]
