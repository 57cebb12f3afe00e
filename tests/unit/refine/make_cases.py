#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import reference  # noqa: E402

OUTPUT = pathlib.Path(__file__).resolve().parents[2] / "cases" / "refine"

# FILE LAYOUT, ONE 64-BIT WORD A LINE
PARAMS = 0
EXPECT = 16
WIN0 = 32
WIN1 = 512
CUR = 992
PRED = 1120
CHROMA = 1248
TOTAL = 2068

# Chroma taps of any legal vector lie within 5 words and 41 rows
REGION_WORDS = 5
REGION_ROWS = 41


def texture(rng, width, height, step):
    coarse_width = width // step + 2
    coarse_height = height // step + 2
    grid = [[rng.randrange(256) for _ in range(coarse_width)] for _ in range(coarse_height)]
    plane = []
    for y in range(height):
        row = []
        gy, fy = divmod(y, step)
        for x in range(width):
            gx, fx = divmod(x, step)
            top = grid[gy][gx] * (step - fx) + grid[gy][gx + 1] * fx
            bottom = grid[gy + 1][gx] * (step - fx) + grid[gy + 1][gx + 1] * fx
            value = (top * (step - fy) + bottom * fy) // (step * step)
            value += rng.randrange(-4, 5)
            row.append(min(255, max(0, value)))
        plane.append(row)
    return plane


def make_plane(rng, content, width, height, value=97):
    if content == "flat":
        return [[value] * width for _ in range(height)]
    if content == "levels":
        return [[rng.choice((40, 41, 200)) for _ in range(width)] for _ in range(height)]
    if content == "noise":
        return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]
    return texture(rng, width, height, rng.choice((3, 4, 6)))


def make_reference(rng, content, geometry, value=97):
    width = 16 * geometry["width_mb"]
    height = 16 * geometry["height_mb"]
    return {
        "y": make_plane(rng, content, width, height, value),
        "cb": make_plane(rng, "noise" if content != "flat" else "flat", width // 2, height),
        "cr": make_plane(rng, "noise" if content != "flat" else "flat", width // 2, height),
    }


def shifted_block(rng, geometry, plane, hx, hy, noise):
    block = reference.luma_prediction(geometry, plane, hx, hy)
    return [[min(255, max(0, p + rng.randrange(-noise, noise + 1))) for p in line] for line in block]


def coarse_positions(geometry):
    positions = []
    for vy in range(-12, 13, 2):
        for vx in range(-32, 31, 2):
            if reference.luma_valid(geometry, 2 * vx, 2 * vy):
                positions.append((vx, vy))
    return positions


def nearest_coarse(geometry, hx, hy):
    positions = coarse_positions(geometry)
    return min(positions, key=lambda p: (abs(2 * p[0] - hx) + abs(2 * p[1] - hy), p[1], p[0]))


def random_motion(rng, geometry):
    while True:
        hx = rng.randrange(-64, 64)
        hy = rng.randrange(-24, 25)
        if reference.luma_valid(geometry, hx, hy):
            return hx, hy


def window_image(rng, geometry, plane):
    x_mb = 16 * geometry["mb_x"]
    y_mb = 16 * geometry["mb_y"]
    width = 16 * geometry["width_mb"]
    height = 16 * geometry["height_mb"]
    image = [rng.getrandbits(64) for _ in range(480)]
    for wrow in range(40):
        y = y_mb - 12 + wrow
        for wcol in range(12):
            x = x_mb - 32 + ((8 * wcol - (x_mb - 32)) % 96)
            if not (x_mb - 32 <= x <= x_mb + 47 and 0 <= x < width and 0 <= y < height):
                continue
            word = 0
            for i in range(8):
                word |= plane[y][x + i] << (8 * i)
            image[wrow * 12 + wcol] = word
    return image


def current_image(luma, cb, cr):
    return reference.pack_words(luma, 4) + reference.pack_words(cb, 4) + reference.pack_words(cr, 4)


def chroma_region(rng, geometry, references):
    origin_x = 8 * geometry["mb_x"] - 16
    origin_y = 16 * geometry["mb_y"] - 12
    chroma_width = 8 * geometry["width_mb"]
    height = 16 * geometry["height_mb"]
    words = []
    for ref in references:
        for name in ("cb", "cr"):
            plane = ref[name] if ref is not None else None
            for row in range(REGION_ROWS):
                y = origin_y + row
                for w in range(REGION_WORDS):
                    x = origin_x + 8 * w
                    if plane is None or not (0 <= y < height and 0 <= x < chroma_width):
                        words.append(rng.getrandbits(64))
                        continue
                    word = 0
                    for i in range(8):
                        word |= plane[y][x + i] << (8 * i)
                    words.append(word)
    return origin_x, origin_y, words


def build_case(rng, spec):
    geometry = {
        "width_mb": spec["width_mb"],
        "height_mb": spec["height_mb"],
        "mb_x": spec["mb_x"],
        "mb_y": spec["mb_y"],
    }
    num_refs = spec["num_refs"]
    content = spec["content"]
    levels = spec.get("levels", (97, 97, 97))
    references = [make_reference(rng, content, geometry, levels[1 + r]) for r in range(num_refs)]

    motion = spec.get("motion") or [random_motion(rng, geometry) for _ in range(num_refs)]
    if "levels" in spec:
        current_luma = [[levels[0]] * 16 for _ in range(16)]
    elif content in ("noise", "flat", "levels"):
        current_luma = [line[:] for line in reference.luma_prediction(geometry, references[0]["y"], *motion[0])]
        if content == "noise" and spec.get("current") == "random":
            current_luma = [[rng.randrange(256) for _ in range(16)] for _ in range(16)]
    else:
        first = shifted_block(rng, geometry, references[0]["y"], *motion[0], 3)
        current_luma = first
        if num_refs == 2:
            second = shifted_block(rng, geometry, references[1]["y"], *motion[1], 3)
            blend = spec.get("blend", rng.choice(("forward", "backward", "average")))
            if blend == "backward":
                current_luma = second
            elif blend == "average":
                current_luma = reference.average(first, second)
    current_cb = [[rng.randrange(256) for _ in range(8)] for _ in range(16)]
    current_cr = [[rng.randrange(256) for _ in range(8)] for _ in range(16)]

    coarse = []
    for r in range(num_refs):
        if "coarse" in spec:
            coarse.append(spec["coarse"][r])
        else:
            coarse.append(nearest_coarse(geometry, *motion[r]))
        assert reference.luma_valid(geometry, 2 * coarse[r][0], 2 * coarse[r][1])
    while len(coarse) < 2:
        coarse.append((0, 0))

    expected = reference.refine(geometry, num_refs, current_luma, references, coarse)

    lines = [0] * TOTAL
    origin_x, origin_y, region = chroma_region(rng, geometry, references + [None] * (2 - num_refs))
    params = [
        geometry["width_mb"],
        geometry["height_mb"],
        geometry["mb_x"],
        geometry["mb_y"],
        num_refs,
        spec["cur_slot"],
        spec["pred_slot"],
        coarse[0][0] & 0x7F,
        coarse[0][1] & 0x1F,
        coarse[1][0] & 0x7F,
        coarse[1][1] & 0x1F,
        origin_x & 0xFFFF,
        origin_y & 0xFFFF,
        rng.getrandbits(31),
    ]
    lines[PARAMS:PARAMS + len(params)] = params

    forward = expected["forward"]
    backward = expected["backward"]
    header = [
        expected["mode"],
        forward[0] & 0xFF,
        forward[1] & 0xFF,
        backward[0] & 0xFF,
        backward[1] & 0xFF,
        len(expected["requests"]),
    ] + expected["requests"]
    lines[EXPECT:EXPECT + len(header)] = header

    window_planes = [references[0]["y"], references[1]["y"] if num_refs == 2 else None]
    for base, plane in zip((WIN0, WIN1), window_planes):
        if plane is None:
            image = [rng.getrandbits(64) for _ in range(480)]
        else:
            image = window_image(rng, geometry, plane)
        lines[base:base + 480] = image
    lines[CUR:CUR + 128] = current_image(current_luma, current_cb, current_cr)
    lines[PRED:PRED + 128] = expected["pred_slot"]
    lines[CHROMA:CHROMA + len(region)] = region
    return lines, expected


SPECS = [
    dict(width_mb=4, height_mb=3, mb_x=1, mb_y=1, num_refs=1, content="motion"),
    dict(width_mb=4, height_mb=3, mb_x=0, mb_y=0, num_refs=1, content="motion"),
    dict(width_mb=4, height_mb=3, mb_x=3, mb_y=2, num_refs=1, content="motion"),
    dict(width_mb=1, height_mb=1, mb_x=0, mb_y=0, num_refs=1, content="noise"),
    dict(width_mb=1, height_mb=1, mb_x=0, mb_y=0, num_refs=2, content="noise"),
    dict(width_mb=8, height_mb=4, mb_x=3, mb_y=1, num_refs=2, content="motion", blend="forward"),
    dict(width_mb=8, height_mb=4, mb_x=4, mb_y=2, num_refs=2, content="motion", blend="backward"),
    dict(width_mb=8, height_mb=4, mb_x=5, mb_y=1, num_refs=2, content="motion", blend="average"),
    dict(width_mb=6, height_mb=4, mb_x=2, mb_y=1, num_refs=2, content="flat"),
    dict(width_mb=6, height_mb=4, mb_x=2, mb_y=2, num_refs=1, content="flat"),
    dict(width_mb=6, height_mb=4, mb_x=3, mb_y=1, num_refs=2, content="levels"),
    dict(width_mb=6, height_mb=3, mb_x=3, mb_y=1, num_refs=2, content="noise", current="random"),
    dict(width_mb=45, height_mb=36, mb_x=44, mb_y=35, num_refs=2, content="motion"),
    dict(width_mb=45, height_mb=36, mb_x=44, mb_y=0, num_refs=1, content="motion"),
    dict(width_mb=45, height_mb=36, mb_x=0, mb_y=35, num_refs=2, content="motion", blend="average"),
    dict(width_mb=12, height_mb=8, mb_x=6, mb_y=3, num_refs=2, content="motion", coarse=[(-32, -12), (30, 12)]),
    dict(width_mb=12, height_mb=8, mb_x=6, mb_y=3, num_refs=2, content="motion", coarse=[(30, -12), (-32, 12)]),
    dict(width_mb=12, height_mb=8, mb_x=7, mb_y=4, num_refs=1, content="levels", coarse=[(-32, 12)]),
    dict(width_mb=10, height_mb=5, mb_x=9, mb_y=2, num_refs=2, content="motion"),
    dict(width_mb=10, height_mb=5, mb_x=8, mb_y=4, num_refs=2, content="motion"),
    dict(width_mb=10, height_mb=5, mb_x=1, mb_y=0, num_refs=2, content="levels"),
    dict(width_mb=3, height_mb=2, mb_x=1, mb_y=1, num_refs=2, content="motion", blend="average"),
    dict(width_mb=5, height_mb=3, mb_x=4, mb_y=2, num_refs=2, content="motion", blend="average", motion=[(0, 0), (-1, -1)]),
    dict(width_mb=5, height_mb=3, mb_x=4, mb_y=0, num_refs=1, content="motion", motion=[(-1, 0)]),
    dict(width_mb=5, height_mb=3, mb_x=2, mb_y=2, num_refs=2, content="motion", blend="backward", motion=[(3, -1), (-3, -1)]),
    dict(width_mb=4, height_mb=4, mb_x=1, mb_y=2, num_refs=2, content="flat", levels=(100, 97, 101)),
    dict(width_mb=4, height_mb=4, mb_x=2, mb_y=1, num_refs=2, content="flat", levels=(100, 101, 97)),
]


def random_specs(rng, count):
    specs = []
    for _ in range(count):
        width_mb = rng.randrange(1, 14)
        height_mb = rng.randrange(1, 8)
        specs.append(dict(
            width_mb=width_mb,
            height_mb=height_mb,
            mb_x=rng.randrange(width_mb),
            mb_y=rng.randrange(height_mb),
            num_refs=rng.choice((1, 2, 2)),
            content=rng.choice(("motion", "motion", "noise", "levels")),
        ))
    return specs


def main():
    parser = argparse.ArgumentParser(description="Write the refine unit cases, one file per case.")
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    parser.add_argument("--random", type=int, default=0, help="random cases only, this many")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    output = arguments.output
    if arguments.random:
        rng = random.Random(arguments.seed)
        specs = random_specs(random.Random(arguments.seed + 1), arguments.random)
    else:
        rng = random.Random(4242)
        specs = SPECS + random_specs(random.Random(7), 10)
    output.mkdir(parents=True, exist_ok=True)
    for old in output.glob("case_*.hex"):
        old.unlink()
    for old in output.glob("cases.txt"):
        old.unlink()
    modes = {1: 0, 2: 0, 3: 0}
    for number, spec in enumerate(specs):
        spec = dict(spec)
        spec.setdefault("cur_slot", number % 4)
        spec.setdefault("pred_slot", number % 2)
        lines, expected = build_case(rng, spec)
        modes[expected["mode"]] += 1
        path = output / f"case_{number:02d}.hex"
        path.write_text("// Generated by tests/unit/refine/make_cases.py\n" + "".join(f"{value:016x}\n" for value in lines))
    print(f"{len(specs)} cases, modes forward {modes[1]} backward {modes[2]} interpolated {modes[3]}")


if __name__ == "__main__":
    main()
