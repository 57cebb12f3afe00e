MODE_FORWARD = 1
MODE_BACKWARD = 2
MODE_INTERPOLATED = 3


def luma_valid(geometry, hx, hy):
    x = 16 * geometry["mb_x"]
    y = 16 * geometry["mb_y"]
    width = 16 * geometry["width_mb"]
    height = 16 * geometry["height_mb"]

    left = x + (hx >> 1)
    right = left + 15 + (hx & 1)
    top = y + (hy >> 1)
    bottom = top + 15 + (hy & 1)

    inside_picture = left >= 0 and right <= width - 1 and top >= 0 and bottom <= height - 1
    inside_window = left >= x - 32 and right <= x + 47 and top >= y - 12 and bottom <= y + 27
    return inside_picture and inside_window


def predict(plane, x0, y0, x_half, y_half, rows, columns):
    assert x0 >= 0 and y0 >= 0
    block = []
    for r in range(rows):
        line = []
        for c in range(columns):
            a = plane[y0 + r][x0 + c]
            if x_half and y_half:
                b = plane[y0 + r][x0 + c + 1]
                c2 = plane[y0 + r + 1][x0 + c]
                d = plane[y0 + r + 1][x0 + c + 1]
                line.append((a + b + c2 + d + 2) >> 2)
            elif x_half:
                b = plane[y0 + r][x0 + c + 1]
                line.append((a + b + 1) >> 1)
            elif y_half:
                c2 = plane[y0 + r + 1][x0 + c]
                line.append((a + c2 + 1) >> 1)
            else:
                line.append(a)
        block.append(line)
    return block


def luma_prediction(geometry, reference, hx, hy):
    x0 = 16 * geometry["mb_x"] + (hx >> 1)
    y0 = 16 * geometry["mb_y"] + (hy >> 1)
    return predict(reference, x0, y0, hx & 1, hy & 1, 16, 16)


def block_sad(current, prediction):
    total = 0
    for r in range(len(current)):
        for c in range(len(current[r])):
            total += abs(current[r][c] - prediction[r][c])
    return total


def average(first, second):
    return [[(p + q + 1) >> 1 for p, q in zip(row_p, row_q)] for row_p, row_q in zip(first, second)]


def search(geometry, current, reference, coarse_x, coarse_y):
    best = None
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            vx = coarse_x + dx
            vy = coarse_y + dy
            if not luma_valid(geometry, 2 * vx, 2 * vy):
                continue
            sad = block_sad(current, luma_prediction(geometry, reference, 2 * vx, 2 * vy))
            if best is None or sad < best[2]:
                best = (vx, vy, sad)
    integer_x, integer_y, best_sad = best

    best_hx = 2 * integer_x
    best_hy = 2 * integer_y
    for oy in (-1, 0, 1):
        for ox in (-1, 0, 1):
            if ox == 0 and oy == 0:
                continue
            hx = 2 * integer_x + ox
            hy = 2 * integer_y + oy
            if not luma_valid(geometry, hx, hy):
                continue
            sad = block_sad(current, luma_prediction(geometry, reference, hx, hy))
            if sad < best_sad:
                best_hx, best_hy, best_sad = hx, hy, sad
    return best_hx, best_hy, best_sad


def chroma_vector(hx, hy):
    chx = abs(hx) // 2
    if hx < 0:
        chx = -chx
    return chx, hy


def chroma_origin(geometry, hx, hy):
    chx, chy = chroma_vector(hx, hy)
    x0 = 8 * geometry["mb_x"] + (chx >> 1)
    y0 = 16 * geometry["mb_y"] + (chy >> 1)
    return x0, y0, chx & 1, chy & 1


def chroma_request(geometry, reference_index, plane_index, hx, hy):
    x0, y0, x_half, y_half = chroma_origin(geometry, hx, hy)
    words = (x0 + 7 + x_half) // 8 - x0 // 8 + 1
    rows = 16 + y_half
    assert x0 + 7 + x_half < 8 * geometry["width_mb"] and y0 + rows <= 16 * geometry["height_mb"]
    x = 8 * (x0 // 8)
    return ((reference_index + 1) << 30) | (plane_index << 28) | (x << 18) | (y0 << 8) | ((words - 1) << 6) | (rows - 1)


def chroma_prediction(geometry, plane, hx, hy):
    x0, y0, x_half, y_half = chroma_origin(geometry, hx, hy)
    return predict(plane, x0, y0, x_half, y_half, 16, 8)


def pack_words(block, pixels_per_word):
    words = []
    for line in block:
        for w in range(len(line) // pixels_per_word):
            word = 0
            for i in range(pixels_per_word):
                word |= line[w * pixels_per_word + i] << (8 * i)
            words.append(word)
    return words


def refine(geometry, num_refs, current_luma, references, coarse):
    forward = search(geometry, current_luma, references[0]["y"], *coarse[0])
    prediction_forward = luma_prediction(geometry, references[0]["y"], forward[0], forward[1])

    if num_refs == 1:
        mode = MODE_FORWARD
        backward = (0, 0, 0)
        luma = prediction_forward
        interpolated_sad = None
    else:
        backward = search(geometry, current_luma, references[1]["y"], *coarse[1])
        prediction_backward = luma_prediction(geometry, references[1]["y"], backward[0], backward[1])
        prediction_interpolated = average(prediction_forward, prediction_backward)
        interpolated_sad = block_sad(current_luma, prediction_interpolated)
        if forward[2] <= backward[2] and forward[2] <= interpolated_sad:
            mode = MODE_FORWARD
            luma = prediction_forward
        elif backward[2] <= interpolated_sad:
            mode = MODE_BACKWARD
            luma = prediction_backward
        else:
            mode = MODE_INTERPOLATED
            luma = prediction_interpolated

    vectors = [forward, backward]
    chroma = []
    for plane in ("cb", "cr"):
        blocks = []
        if mode in (MODE_FORWARD, MODE_INTERPOLATED):
            blocks.append(chroma_prediction(geometry, references[0][plane], forward[0], forward[1]))
        if mode in (MODE_BACKWARD, MODE_INTERPOLATED):
            blocks.append(chroma_prediction(geometry, references[1][plane], backward[0], backward[1]))
        chroma.append(blocks[0] if len(blocks) == 1 else average(blocks[0], blocks[1]))

    requests = []
    for reference_index in range(num_refs):
        hx, hy = vectors[reference_index][0], vectors[reference_index][1]
        requests.append(chroma_request(geometry, reference_index, 1, hx, hy))
        requests.append(chroma_request(geometry, reference_index, 2, hx, hy))

    slot = pack_words(luma, 4) + pack_words(chroma[0], 4) + pack_words(chroma[1], 4)
    return {
        "mode": mode,
        "forward": forward,
        "backward": backward,
        "interpolated_sad": interpolated_sad,
        "pred_slot": slot,
        "requests": requests,
    }
