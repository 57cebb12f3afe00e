#!/usr/bin/env python3
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import reference  # noqa: E402

OUTPUT = pathlib.Path(__file__).resolve().parents[2] / "cases" / "coarse"

# CASE FILE LAYOUT, ONE HEX WORD A LINE
HEADER = 12
DEC_WORDS = 512


def window_rectangle(geometry):
    x = 16 * geometry["mb_x"]
    y = 16 * geometry["mb_y"]
    width = 16 * geometry["width_mb"]
    height = 16 * geometry["height_mb"]
    return max(0, x - 32), min(width, x + 48), max(0, y - 12), min(height, y + 28)


def make_plane(rng, content, geometry):
    width = 16 * geometry["width_mb"]
    height = 16 * geometry["height_mb"]
    left, right, top, bottom = window_rectangle(geometry)
    plane = [None] * height
    for y in range(top, bottom):
        line = [0] * width
        for x in range(left, right):
            if content == "flat":
                line[x] = 97
            elif content == "black":
                line[x] = 0
            elif content == "levels":
                line[x] = rng.choice((40, 41, 200))
            else:
                line[x] = rng.randrange(256)
        plane[y] = line
    return plane


def copy_block(plane, geometry, vx, vy):
    x = 16 * geometry["mb_x"] + vx
    y = 16 * geometry["mb_y"] + vy
    return [plane[y + r][x:x + 16] for r in range(16)]


def paste_block(plane, geometry, vx, vy, block):
    x = 16 * geometry["mb_x"] + vx
    y = 16 * geometry["mb_y"] + vy
    for r in range(16):
        plane[y + r][x:x + 16] = block[r]


def valid_positions(geometry):
    return [(vx, vy) for vy in reference.COARSE_Y for vx in reference.COARSE_X
            if reference.luma_valid(geometry, 2 * vx, 2 * vy)]


def dec_image(rng, geometry, planes, current, slot):
    x_mb = 16 * geometry["mb_x"]
    y_mb = 16 * geometry["mb_y"]
    width = 16 * geometry["width_mb"]
    height = 16 * geometry["height_mb"]
    image = [rng.getrandbits(32) for _ in range(DEC_WORDS)]
    for r, plane in enumerate(planes):
        for drow in range(20):
            y = y_mb - 12 + 2 * drow
            for word in range(10):
                x = x_mb - 32 + 8 * word
                if x < 0 or x + 8 > width or y < 0 or y + 2 > height:
                    continue
                value = 0
                for i in range(4):
                    value |= reference.decimated(plane, y // 2, x // 2 + i) << (8 * i)
                image[r * 240 + drow * 12 + (x % 96) // 8] = value
    current_decimated = reference.decimate_block(current)
    for i in range(8):
        for half in range(2):
            value = 0
            for k in range(4):
                value |= current_decimated[i][4 * half + k] << (8 * k)
            image[480 + 16 * slot + 2 * i + half] = value
    return image


def build_case(rng, spec):
    geometry = {key: spec[key] for key in ("width_mb", "height_mb", "mb_x", "mb_y")}
    num_refs = spec["num_refs"]
    content = spec["content"]
    base = "noise" if content in ("planted", "twins") else content
    planes = [make_plane(rng, base, geometry) for _ in range(num_refs)]

    if content in ("planted", "twins"):
        positions = valid_positions(geometry)
        targets = spec.get("targets") or [rng.choice(positions) for _ in range(num_refs)]
        current = copy_block(planes[0], geometry, *targets[0])
        for r in range(num_refs):
            paste_block(planes[r], geometry, *targets[r], current)
            if content == "twins":
                paste_block(planes[r], geometry, *rng.choice(positions), current)
    elif content == "black":
        current = [[255] * 16 for _ in range(16)]
    elif content == "flat":
        current = [[rng.choice((96, 97, 98)) for _ in range(16)] for _ in range(16)]
    elif content == "levels":
        current = [[rng.choice((40, 41, 200)) for _ in range(16)] for _ in range(16)]
    else:
        current = [[rng.randrange(256) for _ in range(16)] for _ in range(16)]

    expected = []
    for r in range(2):
        if r < num_refs:
            _, vx, vy = reference.coarse_search(geometry, current, planes[r])
            expected.append((vx, vy))
        else:
            expected.append((0, 0))

    header = [
        geometry["width_mb"],
        geometry["height_mb"],
        geometry["mb_x"],
        geometry["mb_y"],
        num_refs,
        spec["slot"],
        spec["refusal"],
        rng.getrandbits(31) | 1,
        expected[0][0] & 0x7F,
        expected[0][1] & 0x1F,
        expected[1][0] & 0x7F,
        expected[1][1] & 0x1F,
    ]
    assert len(header) == HEADER
    return header + dec_image(rng, geometry, planes, current, spec["slot"])


def case_specs(rng):
    specs = []
    geometries = [
        (45, 36, 22, 17), (45, 36, 0, 0), (45, 36, 44, 35), (45, 36, 1, 1),
        (45, 36, 43, 34), (45, 36, 0, 35), (45, 36, 44, 0), (1, 1, 0, 0),
        (2, 2, 1, 0), (3, 2, 1, 1), (2, 1, 0, 0), (44, 3, 20, 1),
        (22, 18, 10, 9), (11, 9, 2, 2), (45, 36, 2, 1), (45, 36, 42, 33),
    ]
    contents = ["noise", "planted", "twins", "levels", "flat", "black"]
    refusals = [0, 30, 60, 0, 30, 95]
    for index, (width_mb, height_mb, mb_x, mb_y) in enumerate(geometries):
        for num_refs in (1, 2):
            specs.append({
                "width_mb": width_mb,
                "height_mb": height_mb,
                "mb_x": mb_x,
                "mb_y": mb_y,
                "num_refs": num_refs,
                "content": contents[(2 * index + num_refs) % len(contents)],
                "refusal": refusals[(index + num_refs) % len(refusals)],
                "slot": rng.randrange(2),
            })

    # Search grid corners
    corners = [(-32, -12), (30, -12), (-32, 12), (30, 12), (0, 0), (-2, 2)]
    for targets in zip(corners[0::2], corners[1::2]):
        specs.append({
            "width_mb": 45, "height_mb": 36, "mb_x": 20, "mb_y": 20, "num_refs": 2,
            "content": "planted", "targets": list(targets), "refusal": 30, "slot": 1,
        })
    for content in ("noise", "planted", "twins", "levels"):
        for _ in range(2):
            width_mb = rng.randrange(1, 46)
            height_mb = rng.randrange(1, 37)
            specs.append({
                "width_mb": width_mb,
                "height_mb": height_mb,
                "mb_x": rng.randrange(width_mb),
                "mb_y": rng.randrange(height_mb),
                "num_refs": 2,
                "content": content,
                "refusal": rng.choice((0, 30, 60)),
                "slot": rng.randrange(2),
            })
    return specs


def main():
    output = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else OUTPUT
    rng = random.Random(4022)
    output.mkdir(parents=True, exist_ok=True)
    for old in output.glob("case_*.hex"):
        old.unlink()
    specs = case_specs(rng)
    for number, spec in enumerate(specs):
        words = build_case(rng, spec)
        text = "".join(f"{word:08x}\n" for word in words)
        (output / f"case_{number:03d}.hex").write_text(text)
    (output / "count.txt").write_text(f"{len(specs)}\n")
    print(f"{len(specs)} cases in {output}")


if __name__ == "__main__":
    main()
