COARSE_X = range(-32, 31, 2)
COARSE_Y = range(-12, 13, 2)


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


def decimated(plane, row, column):
    y = 2 * row
    x = 2 * column
    return (plane[y][x] + plane[y][x + 1] + plane[y + 1][x] + plane[y + 1][x + 1] + 2) >> 2


def decimate_block(block):
    return [[decimated(block, i, j) for j in range(8)] for i in range(8)]


def coarse_sad(geometry, current_decimated, plane, vx, vy):
    row = (16 * geometry["mb_y"] + vy) // 2
    column = (16 * geometry["mb_x"] + vx) // 2
    total = 0
    for i in range(8):
        for j in range(8):
            total += abs(current_decimated[i][j] - decimated(plane, row + i, column + j))
    return total


def coarse_search(geometry, current, plane):
    current_decimated = decimate_block(current)
    best = None
    for vy in COARSE_Y:
        for vx in COARSE_X:
            if not luma_valid(geometry, 2 * vx, 2 * vy):
                continue
            sad = coarse_sad(geometry, current_decimated, plane, vx, vy)
            if best is None or sad < best[0]:
                best = (sad, vx, vy)
    return best
