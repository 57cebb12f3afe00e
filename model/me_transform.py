from dataclasses import dataclass, field

import numpy as np

from model import transform

PICTURE_I = 1
PICTURE_P = 2
PICTURE_B = 3

INTRA = 0
FORWARD = 1
BACKWARD = 2
INTERPOLATED = 3

MATRIX_INTRA_LUMA = 0
MATRIX_NON_INTRA_LUMA = 1
MATRIX_INTRA_CHROMA = 2
MATRIX_NON_INTRA_CHROMA = 3

ABORT_WORD = 3 << 30

WINDOW_LEFT = -32
WINDOW_RIGHT = 47
WINDOW_TOP = -12
WINDOW_BOTTOM = 27


@dataclass
class Frame:
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray

    @property
    def width(self):
        return self.luma.shape[1]

    @property
    def height(self):
        return self.luma.shape[0]


@dataclass
class Matrix:
    weights: list
    reciprocals: list


@dataclass
class Macroblock:
    mb_x: int
    mb_y: int
    mb_type: int
    quantiser_scale_code: int
    vectors: list = field(default_factory=list)
    reference_vectors: list = field(default_factory=list)
    levels: list = field(default_factory=list)
    recon_luma: np.ndarray = None
    recon_cb: np.ndarray = None
    recon_cr: np.ndarray = None


# GEOMETRY

def candidate_valid(hx, hy, x, y, width, height):
    left = x + (hx >> 1)
    right = left + 15 + (hx & 1)
    top = y + (hy >> 1)
    bottom = top + 15 + (hy & 1)
    if left < max(0, x + WINDOW_LEFT):
        return False
    if right > min(width - 1, x + WINDOW_RIGHT):
        return False
    if top < max(0, y + WINDOW_TOP):
        return False
    if bottom > min(height - 1, y + WINDOW_BOTTOM):
        return False
    return True


def chroma_component(value):
    if value < 0:
        return -((-value) // 2)
    return value // 2


def decimate(plane):
    p = plane.astype(np.int64)
    total = p[0::2, 0::2] + p[0::2, 1::2] + p[1::2, 0::2] + p[1::2, 1::2]
    return (total + 2) >> 2


# HALF-PEL PREDICTION

def half_pel(plane, x0, y0, rows, columns, odd_x, odd_y):
    assert x0 >= 0 and y0 >= 0
    assert x0 + columns + odd_x <= plane.shape[1]
    assert y0 + rows + odd_y <= plane.shape[0]
    p = plane.astype(np.int64)
    a = p[y0:y0 + rows, x0:x0 + columns]
    if not odd_x and not odd_y:
        return a.copy()
    if odd_x and not odd_y:
        b = p[y0:y0 + rows, x0 + 1:x0 + columns + 1]
        return (a + b + 1) >> 1
    if odd_y and not odd_x:
        c = p[y0 + 1:y0 + rows + 1, x0:x0 + columns]
        return (a + c + 1) >> 1
    b = p[y0:y0 + rows, x0 + 1:x0 + columns + 1]
    c = p[y0 + 1:y0 + rows + 1, x0:x0 + columns]
    d = p[y0 + 1:y0 + rows + 1, x0 + 1:x0 + columns + 1]
    return (a + b + c + d + 2) >> 2


def luma_prediction(reference, x, y, hx, hy):
    return half_pel(reference.luma, x + (hx >> 1), y + (hy >> 1), 16, 16, hx & 1, hy & 1)


def chroma_prediction(reference, x, y, hx, hy):
    chx = chroma_component(hx)
    chy = hy
    x0 = x // 2 + (chx >> 1)
    y0 = y + (chy >> 1)
    cb = half_pel(reference.cb, x0, y0, 16, 8, chx & 1, chy & 1)
    cr = half_pel(reference.cr, x0, y0, 16, 8, chx & 1, chy & 1)
    return cb, cr


def sad(first, second):
    return int(np.abs(first - second).sum())


# MOTION SEARCH

def coarse_search(current_decimated, reference_decimated, x, y, width, height):
    best = None
    for vy in range(-12, 13, 2):
        for vx in range(-32, 31, 2):
            if not candidate_valid(2 * vx, 2 * vy, x, y, width, height):
                continue
            row = (y + vy) // 2
            column = (x + vx) // 2
            block = reference_decimated[row:row + 8, column:column + 8]
            value = sad(current_decimated, block)
            if best is None or value < best[0]:
                best = (value, vx, vy)
    return best[1], best[2]


def refine_search(current_luma, reference, x, y, cx, cy):
    width = reference.width
    height = reference.height

    best = None
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            hx = 2 * (cx + dx)
            hy = 2 * (cy + dy)
            if not candidate_valid(hx, hy, x, y, width, height):
                continue
            value = sad(current_luma, luma_prediction(reference, x, y, hx, hy))
            if best is None or value < best[0]:
                best = (value, hx, hy)

    center_x = best[1]
    center_y = best[2]
    for oy in (-1, 0, 1):
        for ox in (-1, 0, 1):
            if ox == 0 and oy == 0:
                continue
            hx = center_x + ox
            hy = center_y + oy
            if not candidate_valid(hx, hy, x, y, width, height):
                continue
            value = sad(current_luma, luma_prediction(reference, x, y, hx, hy))
            if value < best[0]:
                best = (value, hx, hy)
    return best[1], best[2], best[0]


def search_macroblock(current, references, mb_x, mb_y):
    x = 16 * mb_x
    y = 16 * mb_y
    current_luma = current.luma[y:y + 16, x:x + 16].astype(np.int64)
    current_decimated = decimate(current_luma)
    results = []
    for reference in references:
        cx, cy = coarse_search(current_decimated, decimate(reference.luma), x, y, current.width, current.height)
        hx, hy, value = refine_search(current_luma, reference, x, y, cx, cy)
        results.append(((cx, cy), (hx, hy), value))
    return results


def choose_mode(current_luma, references, x, y, vector_forward, vector_backward, sad_forward, sad_backward):
    forward = luma_prediction(references[0], x, y, *vector_forward)
    backward = luma_prediction(references[1], x, y, *vector_backward)
    sad_interpolated = sad(current_luma, (forward + backward + 1) >> 1)
    best = (sad_forward, FORWARD)
    if sad_backward < best[0]:
        best = (sad_backward, BACKWARD)
    if sad_interpolated < best[0]:
        best = (sad_interpolated, INTERPOLATED)
    return best[1]


# PREDICTION AND BLOCKS

def macroblock_prediction(references, mb_type, x, y, vector_forward, vector_backward):
    if mb_type == INTRA:
        zero_luma = np.zeros((16, 16), dtype=np.int64)
        zero_chroma = np.zeros((16, 8), dtype=np.int64)
        return zero_luma, zero_chroma, zero_chroma.copy()

    parts = []
    if mb_type in (FORWARD, INTERPOLATED):
        luma = luma_prediction(references[0], x, y, *vector_forward)
        cb, cr = chroma_prediction(references[0], x, y, *vector_forward)
        parts.append((luma, cb, cr))
    if mb_type in (BACKWARD, INTERPOLATED):
        luma = luma_prediction(references[1], x, y, *vector_backward)
        cb, cr = chroma_prediction(references[1], x, y, *vector_backward)
        parts.append((luma, cb, cr))

    if len(parts) == 1:
        return parts[0]
    first, second = parts
    return tuple((a + b + 1) >> 1 for a, b in zip(first, second))


def split_blocks(luma, cb, cr):
    return [
        luma[0:8, 0:8],
        luma[0:8, 8:16],
        luma[8:16, 0:8],
        luma[8:16, 8:16],
        cb[0:8, :],
        cr[0:8, :],
        cb[8:16, :],
        cr[8:16, :],
    ]


def join_blocks(blocks):
    luma = np.zeros((16, 16), dtype=np.int64)
    cb = np.zeros((16, 8), dtype=np.int64)
    cr = np.zeros((16, 8), dtype=np.int64)
    luma[0:8, 0:8] = blocks[0]
    luma[0:8, 8:16] = blocks[1]
    luma[8:16, 0:8] = blocks[2]
    luma[8:16, 8:16] = blocks[3]
    cb[0:8, :] = blocks[4]
    cr[0:8, :] = blocks[5]
    cb[8:16, :] = blocks[6]
    cr[8:16, :] = blocks[7]
    return luma, cb, cr


def matrix_index(block, intra):
    chroma = block >= 4
    if intra:
        return MATRIX_INTRA_CHROMA if chroma else MATRIX_INTRA_LUMA
    return MATRIX_NON_INTRA_CHROMA if chroma else MATRIX_NON_INTRA_LUMA


def code_block(residual, prediction, intra, matrix, quantiser_scale_code, q_scale_type, intra_dc_precision):
    coefficients = transform.forward_dct([int(v) for v in residual.flatten()])
    levels = transform.quantize(coefficients, intra, matrix.weights, matrix.reciprocals,
                                quantiser_scale_code, q_scale_type, intra_dc_precision)
    levels = [int(v) for v in levels]
    dequantized = transform.inverse_quantize(levels, intra, matrix.weights,
                                             quantiser_scale_code, q_scale_type, intra_dc_precision)
    decoded = transform.inverse_dct(dequantized)
    recon = transform.reconstruct([int(v) for v in prediction.flatten()], decoded)
    return levels, np.array(recon, dtype=np.int64).reshape(8, 8)


# PICTURE

def encode_picture(picture_type, current, references, quantiser_scales, matrices,
                   q_scale_type=0, intra_dc_precision=0):
    width_mb = current.width // 16
    height_mb = current.height // 16
    assert len(quantiser_scales) == width_mb * height_mb
    if picture_type == PICTURE_I:
        used = []
    elif picture_type == PICTURE_P:
        used = references[:1]
    else:
        used = references[:2]

    macroblocks = []
    for mb_y in range(height_mb):
        for mb_x in range(width_mb):
            index = mb_y * width_mb + mb_x
            x = 16 * mb_x
            y = 16 * mb_y
            current_luma = current.luma[y:y + 16, x:x + 16].astype(np.int64)
            current_cb = current.cb[y:y + 16, x // 2:x // 2 + 8].astype(np.int64)
            current_cr = current.cr[y:y + 16, x // 2:x // 2 + 8].astype(np.int64)

            vector_forward = None
            vector_backward = None
            if picture_type == PICTURE_I:
                mb_type = INTRA
            else:
                found = search_macroblock(current, used, mb_x, mb_y)
                vector_forward = found[0][1]
                if picture_type == PICTURE_P:
                    mb_type = FORWARD
                else:
                    vector_backward = found[1][1]
                    mb_type = choose_mode(current_luma, used, x, y, vector_forward, vector_backward,
                                          found[0][2], found[1][2])

            mb = Macroblock(mb_x, mb_y, mb_type, quantiser_scales[index])
            if vector_forward is not None:
                mb.reference_vectors.append((0, vector_forward))
            if vector_backward is not None:
                mb.reference_vectors.append((1, vector_backward))
            if mb_type in (FORWARD, INTERPOLATED):
                mb.vectors.append((0, vector_forward))
            if mb_type in (BACKWARD, INTERPOLATED):
                mb.vectors.append((1, vector_backward))

            prediction = macroblock_prediction(used, mb_type, x, y, vector_forward, vector_backward)
            intra = mb_type == INTRA
            current_blocks = split_blocks(current_luma, current_cb, current_cr)
            prediction_blocks = split_blocks(*prediction)
            recon_blocks = []
            for block in range(8):
                residual = current_blocks[block] - prediction_blocks[block]
                matrix = matrices[matrix_index(block, intra)]
                levels, recon = code_block(residual, prediction_blocks[block], intra, matrix,
                                           mb.quantiser_scale_code, q_scale_type, intra_dc_precision)
                mb.levels.append(levels)
                recon_blocks.append(recon)
            mb.recon_luma, mb.recon_cb, mb.recon_cr = join_blocks(recon_blocks)
            macroblocks.append(mb)
    return macroblocks


# OUTPUT WORDS AND BEATS

def header_word(mb):
    return (mb.mb_type << 28) | (mb.mb_x << 22) | (mb.mb_y << 16) | (mb.quantiser_scale_code << 11)


def vector_word(direction, vector):
    hx, hy = vector
    return (1 << 30) | (direction << 29) | ((hx & 0xFF) << 8) | (hy & 0xFF)


def coefficient_words(mb):
    words = [(header_word(mb), 0)]
    for direction, vector in mb.vectors:
        words.append((vector_word(direction, vector), 0))
    for block in range(8):
        levels = mb.levels[block]
        for j in range(32):
            data = (2 << 30) | (block << 27) | ((levels[2 * j] & 0xFFF) << 12) | (levels[2 * j + 1] & 0xFFF)
            words.append((data, 0))
    words[-1] = (words[-1][0], 1)
    return words


def cut_words(words, offered):
    # The words of an abandoned picture that reached the port, closed by an
    # abort word when the cut leaves a packet open
    kept = list(words[:offered])
    if kept and not kept[-1][1]:
        kept.append((ABORT_WORD, 1))
    return kept


def pack_beat(pixels):
    value = 0
    for i, pixel in enumerate(pixels):
        value |= int(pixel) << (8 * i)
    return value


def recon_beats(mb):
    beats = []
    for row in range(16):
        beats.append(pack_beat(mb.recon_luma[row, 0:8]))
        beats.append(pack_beat(mb.recon_luma[row, 8:16]))
    for row in range(16):
        beats.append(pack_beat(mb.recon_cb[row, :]))
    for row in range(16):
        beats.append(pack_beat(mb.recon_cr[row, :]))
    return beats


def picture_streams(picture_type, macroblocks):
    # A beat is (data, recon_first), a word is (data, coef_last)
    words = []
    beats = []
    for mb in macroblocks:
        words.extend(coefficient_words(mb))
        if picture_type != PICTURE_B:
            beats.extend((data, 0) for data in recon_beats(mb))
    if beats:
        beats[0] = (beats[0][0], 1)
    return words, beats


# FETCH REQUESTS

def request_word(picture, plane, x, y, width_words, rows):
    return (picture << 30) | (plane << 28) | (x << 18) | (y << 8) | ((width_words - 1) << 6) | (rows - 1)


def chroma_requests(reference_index, x, y, vector, width, height):
    hx, hy = vector
    chx = chroma_component(hx)
    x0 = x // 2 + (chx >> 1)
    y0 = y + (hy >> 1)
    last_column = min(x0 + 7 + (chx & 1), width // 2 - 1)
    last_row = min(y0 + 15 + (hy & 1), height - 1)
    first_word = (x0 // 8) * 8
    width_words = last_column // 8 - x0 // 8 + 1
    return [request_word(reference_index + 1, plane, first_word, y0, width_words, last_row - y0 + 1)
            for plane in (1, 2)]


def expected_requests(picture_type, macroblocks, width, height):
    # The window strips follow the ring schedule and are left out. The list is
    # in macroblock order, for reading traces, and the testbench never uses it.
    requests = []
    for mb in macroblocks:
        x = 16 * mb.mb_x
        y = 16 * mb.mb_y
        requests.append(request_word(0, 0, x, y, 2, 16))
        requests.append(request_word(0, 1, x // 2, y, 1, 16))
        requests.append(request_word(0, 2, x // 2, y, 1, 16))
        if picture_type != PICTURE_I:
            for direction, vector in mb.reference_vectors:
                requests.extend(chroma_requests(direction, x, y, vector, width, height))
    return requests
