CUR_BASE = {"Y": 0, "Cb": 64, "Cr": 96}
DEC_CURRENT_BASE = 480


def pixel(picture, plane, x, y):
    value = (x * 0x9E37 + y * 0x85EB + picture * 0xC2B2 + plane * 0x27D4) & 0xFFFF
    value ^= value >> 7
    value = (value * 0x2F) & 0xFFFF
    value ^= value >> 5
    return value & 0xFF


def request_word(picture, plane, x, y, words, rows):
    return (picture << 30) | (plane << 28) | (x << 18) | (y << 8) | ((words - 1) << 6) | (rows - 1)


def pack(values, bits=8):
    word = 0
    for index, value in enumerate(values):
        word |= value << (bits * index)
    return word


def decimate(picture, x, y):
    return (pixel(picture, 0, x, y) + pixel(picture, 0, x + 1, y)
            + pixel(picture, 0, x, y + 1) + pixel(picture, 0, x + 1, y + 1) + 2) >> 2


def strips(width_mb, mb_x, row_start):
    if row_start:
        return [m for m in range(3) if m < width_mb]
    if mb_x + 2 < width_mb:
        return [mb_x + 2]
    return []


def strip_rows(height_mb, mb_y):
    top = 16 * mb_y - 12
    first = max(0, top)
    last = min(16 * height_mb - 1, 16 * mb_y + 27)
    return top, first, last


def expect_slot(slot):
    """Requests in issue order and memory writes as {(memory, address): data}."""
    requests = []
    writes = {}
    refs = range(slot["num_refs"])

    if slot["cur_enable"]:
        mb_x = slot["cur_mb_x"]
        mb_y = slot["cur_mb_y"]
        base = 128 * slot["cur_slot"]
        requests.append(request_word(0, 0, 16 * mb_x, 16 * mb_y, 2, 16))
        requests.append(request_word(0, 1, 8 * mb_x, 16 * mb_y, 1, 16))
        requests.append(request_word(0, 2, 8 * mb_x, 16 * mb_y, 1, 16))
        for row in range(16):
            for word in range(4):
                values = [pixel(0, 0, 16 * mb_x + 4 * word + k, 16 * mb_y + row) for k in range(4)]
                writes[("CUR", base + 4 * row + word)] = pack(values)
            for plane, name in ((1, "Cb"), (2, "Cr")):
                for word in range(2):
                    values = [pixel(0, plane, 8 * mb_x + 4 * word + k, 16 * mb_y + row) for k in range(4)]
                    writes[("CUR", base + CUR_BASE[name] + 2 * row + word)] = pack(values)
        for i in range(8):
            for half in range(2):
                values = [decimate(0, 16 * mb_x + 8 * half + 2 * k, 16 * mb_y + 2 * i) for k in range(4)]
                writes[("DEC", DEC_CURRENT_BASE + 16 * slot["dec_cur_slot"] + 2 * i + half)] = pack(values)

    if slot["dec_enable"]:
        top, first, last = strip_rows(slot["height_mb"], slot["dec_mb_y"])
        for ref in refs:
            for m in strips(slot["width_mb"], slot["dec_mb_x"], slot["dec_row_start"]):
                requests.append(request_word(ref + 1, 0, 16 * m, first, 2, last - first + 1))
                for y in range(first, last + 1, 2):
                    for x in (16 * m, 16 * m + 8):
                        values = [decimate(ref + 1, x + 2 * k, y) for k in range(4)]
                        address = 240 * ref + ((y - top) >> 1) * 12 + ((x % 96) >> 3)
                        writes[("DEC", address)] = pack(values)

    if slot["win_enable"]:
        top, first, last = strip_rows(slot["height_mb"], slot["win_mb_y"])
        for ref in refs:
            for m in strips(slot["width_mb"], slot["win_mb_x"], slot["win_row_start"]):
                requests.append(request_word(ref + 1, 0, 16 * m, first, 2, last - first + 1))
                for y in range(first, last + 1):
                    for x in (16 * m, 16 * m + 8):
                        values = [pixel(ref + 1, 0, x + k, y) for k in range(8)]
                        writes[("WIN%d" % ref, (y - top) * 12 + ((x % 96) >> 3))] = pack(values)

    return requests, writes
