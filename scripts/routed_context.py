import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np
import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "setup"))
import kit  # noqa: E402

results = Path(os.environ["RESULTS"])
routed_path = Path(os.environ.get("ROUTED_ODB", results / "6_final.odb"))
report_path = Path(os.environ.get("REPORT", results / "routed_context.txt"))

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MEASURED = ["Metal2", "Metal3", "Metal4", "Metal5"]
TRACKS = 6
STEP = 0.1  # um between samples along a wire
WIDENING = 0.1  # um on each side of a routed wire that crosses below or above
OPEN_WIDENING = 0.3  # um, the same beside a side with no neighbour within TRACKS
SPAN = 1 << 23  # dbu, above any die coordinate

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {routed_path}")
block = design.getBlock()
units = block.getDbUnitsPerMicron()
step = int(round(STEP * units))
widening = int(round(WIDENING * units))
open_widening = int(round(OPEN_WIDENING * units))
layers = {name: block.getTech().findLayer(name) for name in LAYERS}
horizontal = {name: layer.getDirection() == "HORIZONTAL" for name, layer in layers.items()}
width = {name: layer.getWidth() for name, layer in layers.items()}
pitch = {name: layer.getPitch() for name, layer in layers.items()}

# SHAPES
# Routed signal wires are widened where they cross below or above. Power
# wires, cell and SRAM shapes count as drawn.
signal = defaultdict(list)
fixed = defaultdict(list)
centre_lines = defaultdict(list)
drawn = defaultdict(float)
centre = defaultdict(float)
centre_boxes = defaultdict(list)


def add_via(boxes, target, x, y):
    for part in boxes:
        layer = part.getTechLayer()
        if layer is not None and layer.getName() in layers:
            target[layer.getName()].append((x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))


iterator = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    add_via(via.getBoxes(), fixed, *box.getViaXY())
                elif box.getTechLayer().getName() in layers:
                    fixed[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        continue
    if net.getWire() is None:
        continue
    iterator.begin(net.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                add_via(via.getBoxes(), signal, path_shape.point.x(), path_shape.point.y())
                continue
            name = shape.getTechLayer().getName()
            x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            signal[name].append((x0, y0, x1, y1))
            short_side = min(x1 - x0, y1 - y0)
            long_side = max(x1 - x0, y1 - y0)
            if name not in MEASURED or short_side != width[name] or long_side == short_side:
                continue
            drawn[name] += long_side
            centre[name] += long_side - short_side
            along_x = x1 - x0 > y1 - y0
            if along_x == horizontal[name]:
                half = short_side // 2
                if along_x:
                    centre_lines[name].append((x0 + half, x1 - half, (y0 + y1) // 2))
                else:
                    centre_lines[name].append((y0 + half, y1 - half, (x0 + x1) // 2))
                centre_boxes[name].append((x0, y0, x1, y1))

# Cell shapes repeat for each master and orientation, so each pair is read once.
patterns = {}
shape = odb.dbShape()
for instance in block.getInsts():
    key = (instance.getMaster().getName(), instance.getOrient())
    x, y = instance.getLocation()
    if key not in patterns:
        patterns[key] = []
        shapes = odb.dbInstShapeItr(True)
        shapes.begin(instance, odb.dbInstShapeItr.ALL)
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getName() in layers:
                patterns[key].append((layer.getName(), shape.xMin() - x, shape.yMin() - y,
                                      shape.xMax() - x, shape.yMax() - y))
    for name, x0, y0, x1, y1 in patterns[key]:
        fixed[name].append((x0 + x, y0 + y, x1 + x, y1 + y))


# COLUMNS
# A layer is cut into columns one step wide along the measured layer's
# direction. A rectangle enters every column whose centre it covers, as an
# interval across that direction.
def repeat(first, count):
    index = np.repeat(np.arange(first.size), count)
    return index, first[index] + np.arange(index.size) - np.repeat(np.cumsum(count) - count, count)


def columns(boxes, along_x, grow):
    boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4) + np.array([-grow, -grow, grow, grow])
    a0, a1, c0, c1 = (boxes[:, 0], boxes[:, 2], boxes[:, 1], boxes[:, 3]) if along_x else \
        (boxes[:, 1], boxes[:, 3], boxes[:, 0], boxes[:, 2])
    first = -((step // 2 - a0) // step)
    count = np.maximum((a1 - step // 2) // step - first + 1, 0)
    index, column = repeat(first, count)
    return column * SPAN + c0[index], column * SPAN + c1[index]


def intervals(name, along_x, grow):
    parts = [columns(boxes, along_x, grow if boxes is signal[name] else 0)
             for boxes in (signal[name], fixed[name]) if boxes]
    if not parts:
        return None
    low = np.concatenate([part[0] for part in parts])
    high = np.concatenate([part[1] for part in parts])
    order = np.argsort(low, kind="stable")
    return low[order], high[order], np.maximum.accumulate(high[order])


def covered(table, query):
    low, _, reach = table
    index = np.searchsorted(low, query, side="right") - 1
    hit = np.zeros(query.size, dtype=bool)
    valid = index >= 0
    hit[valid] = reach[index[valid]] >= query[valid]
    return hit


def nearest_metal(samples, order, along_x, grow):
    found = np.full(samples.size, -1)
    for other in order:
        table = intervals(other, along_x, grow)
        if table is None:
            continue
        open_samples = found < 0
        hit = np.zeros(samples.size, dtype=bool)
        hit[open_samples] = covered(table, samples[open_samples])
        found[hit] = LAYERS.index(other)
    return found


# OPENRCX PER WIRE
# Segments are not merged, so each wire shape keeps its own capacitance.
design.evalTclString("define_process_corner -ext_model_index 0 X")
design.evalTclString(f"extract_parasitics -ext_model_file {kit.RCX_RULES} -max_res 0 -no_merge_via_res")
extracted = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    wire = net.getWire()
    for segment in net.getRSegs():
        wire.getShape(segment.getShapeId(), shape)
        if not shape.isVia():
            extracted[(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] = \
                segment.getCapacitance(0, 1.0)

# Coupling plus fringe per side from the rules, by metal below and above
rules = {}
for metal, context, rows in re.findall(r"^Metal (\d+) ((?:OVER|UNDER)[ \d]*(?:UNDER \d+)?)\nDIST count \d+ width \S+\n(.*?)^END DIST",
                                       kit.RCX_RULES.read_text(), re.M | re.S):
    values = np.array([[float(field) for field in row.split()] for row in rows.strip().splitlines()])
    values = values[np.argsort(values[:, 0])]
    rules[(int(metal), context.strip())] = (values[:, 0], values[:, 1] + values[:, 2])
rule_layers = kit.TRACK_LAYERS + ["TopMetal2"]


def side_value(number, below, above, spacing):
    low = 0 if below < 0 else rule_layers.index(LAYERS[below]) + 1
    high = 0 if above < 0 else rule_layers.index(LAYERS[above]) + 1
    context = " ".join(part for part in (f"OVER {low}" if low else "", f"UNDER {high}" if high else "") if part)
    distance, value = rules[(number, context or "OVER 0")]
    return np.interp(spacing, distance, value)


# CONTEXT PER LAYER
results_by_layer = {}
for name in MEASURED:
    along_x = horizontal[name]
    lines = np.asarray(centre_lines[name], dtype=np.int64).reshape(-1, 3)
    first = -((step // 2 - lines[:, 0]) // step)
    count = np.maximum((lines[:, 1] - step // 2) // step - first + 1, 0)
    index, column = repeat(first, count)
    samples = column * SPAN + lines[index, 2]

    # Same-layer neighbour on each side
    low, high, _ = intervals(name, along_x, 0)
    high = np.sort(high)
    half = width[name] // 2
    above = np.searchsorted(low, samples + half, side="left")
    below = np.searchsorted(high, samples - half, side="right") - 1
    gaps = []
    for position, edges, edge in ((above, low, samples + half), (below, high, samples - half)):
        valid = (position >= 0) & (position < edges.size)
        gap = np.full(samples.size, -1)
        valid[valid] = edges[position[valid]] // SPAN == column[valid]
        gap[valid] = np.abs(edges[position[valid]] - edge[valid])
        gaps.append(gap)
    neighbour = np.zeros(TRACKS + 2)
    open_sides = np.zeros(samples.size)
    for gap in gaps:
        tracks = np.where(gap >= 0, np.maximum(np.rint((gap + width[name]) / pitch[name]), 1), TRACKS + 1)
        neighbour += np.bincount(np.minimum(tracks, TRACKS + 1).astype(np.int64), minlength=TRACKS + 2)
        open_sides += tracks > TRACKS
    neighbour = neighbour[1:] / (2.0 * samples.size)

    # Nearest metal below and above, weighted by the sides with a neighbour
    # and by the open sides
    position = LAYERS.index(name)
    shares = []
    context = []
    for grow, weight in ((widening, 2 - open_sides), (open_widening, open_sides)):
        below_layer = nearest_metal(samples, reversed(LAYERS[:position]), along_x, grow)
        above_layer = nearest_metal(samples, LAYERS[position + 1:], along_x, grow)
        context.append((below_layer, above_layer))
        shares.append({("substrate" if value < 0 else LAYERS[value]): np.average(below_layer == value, weights=weight)
                       for value in sorted(set(below_layer.tolist()))})
        shares.append({("none" if value < 0 else LAYERS[value]): np.average(above_layer == value, weights=weight)
                       for value in sorted(set(above_layer.tolist()))})

    # Model of each wire along its centre line, sample by sample
    number = position + 1
    model = np.zeros(samples.size)
    for gap in gaps:
        tracks = np.where(gap >= 0, np.maximum(np.rint((gap + width[name]) / pitch[name]), 1), TRACKS + 1)
        spacing = np.where(tracks <= TRACKS, (tracks * pitch[name] - width[name]) / units, np.inf)
        for side, (below_layer, above_layer) in zip((tracks <= TRACKS, tracks > TRACKS), context):
            for below_value, above_value in set(zip(below_layer[side].tolist(), above_layer[side].tolist())):
                chosen = side & (below_layer == below_value) & (above_layer == above_value)
                model[chosen] = model[chosen] + side_value(number, below_value, above_value, spacing[chosen])
    wire_model = np.bincount(index, weights=model, minlength=lines.shape[0]) * STEP * 1000.0  # fF
    wire_length = (lines[:, 1] - lines[:, 0]) / units
    wire_extracted = np.array([extracted.get((name, *box), np.nan) for box in centre_boxes[name]])

    # Extracted over model, with an end extension e on each end:
    # extracted = scale * model * (length + 2 e) / length
    matched = ~np.isnan(wire_extracted) & (wire_length > 0)
    terms = np.stack([wire_model[matched], wire_model[matched] / wire_length[matched]], axis=1)
    (scale, scaled_ends), *_ = np.linalg.lstsq(terms, wire_extracted[matched], rcond=None)
    end = scaled_ends / scale / 2
    extracted_length = (wire_length.sum() + 2 * end * wire_length.size) / wire_length.sum()
    fit = (scale, end, matched.sum(), wire_length.size)
    results_by_layer[name] = (samples.size * STEP, neighbour, *shares, drawn[name] / centre[name], extracted_length, fit)

# REPORT
lines = [f"# {routed_path}, tables for flow/setup/make_layer_rc.py", "NEIGHBOUR_TRACKS = {"]
for name, (length, neighbour, *_) in results_by_layer.items():
    lines.append(f'    "{name}": [{", ".join(f"{share:.3f}" for share in neighbour[:TRACKS])}],'
                 f"  # none {neighbour[TRACKS]:.3f}, {length / 1000:.1f} mm")
lines.append("}")
for title, item in (("METAL_BELOW", 2), ("METAL_ABOVE", 3), ("OPEN_BELOW", 4), ("OPEN_ABOVE", 5)):
    lines.append(f"{title} = {{")
    for name, result in results_by_layer.items():
        shares = ", ".join(f'"{key}": {value:.3f}' for key, value in result[item].items())
        lines.append(f'    "{name}": {{{shares}}},')
    lines.append("}")
lines.append("# drawn over centre-line length: " + ", ".join(f"{name} {result[6]:.3f}" for name, result in results_by_layer.items()))
for name, result in results_by_layer.items():
    scale, end, matched, wires = result[8]
    lines.append(f"# {name}: OpenRCX over the model {scale:.3f}, end extension {end:.3f} um, {matched} of {wires} wires matched")
lines.append("EXTRACTED_LENGTH = {" + ", ".join(f'"{name}": {result[7]:.3f}' for name, result in results_by_layer.items()) + "}")
report_path.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
