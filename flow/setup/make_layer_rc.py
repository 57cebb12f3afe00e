import re
import sys
from pathlib import Path

import kit

output = Path(sys.argv[1])
output.mkdir(parents=True, exist_ok=True)

# ROUTED CONTEXT
# Measured on the routed database of release 1.3 (run 20) along the centre
# line of every signal wire in its preferred direction, against the metal
# that OpenRCX sees: signal wires, power straps and via stacks, and the pins
# and obstructions of the cells and SRAMs.

# Share of each side of a wire whose nearest wire on the same layer is one to
# six tracks away. The rest of the sides are open: none within six tracks,
# which takes the rules' widest spacing.
NEIGHBOUR_TRACKS = {
    "Metal2": [0.261, 0.191, 0.134, 0.100, 0.070, 0.054],
    "Metal3": [0.350, 0.224, 0.126, 0.081, 0.057, 0.043],
    "Metal4": [0.224, 0.100, 0.069, 0.053, 0.042, 0.037],
    "Metal5": [0.407, 0.091, 0.045, 0.072, 0.030, 0.038],
}

# Share of the sides with a neighbour by the nearest metal below and above
# the wire. A routed wire that crosses counts over its width plus 0.1 um on
# each side, because the rules give the metal below or above as a full plane
# and the fringe field reaches past a crossing wire's edges.
METAL_BELOW = {
    "Metal2": {"substrate": 0.663, "Metal1": 0.337},
    "Metal3": {"substrate": 0.604, "Metal1": 0.155, "Metal2": 0.241},
    "Metal4": {"substrate": 0.355, "Metal1": 0.152, "Metal2": 0.221, "Metal3": 0.271},
    "Metal5": {"substrate": 0.372, "Metal1": 0.069, "Metal2": 0.095, "Metal3": 0.408, "Metal4": 0.056},
}
METAL_ABOVE = {
    "Metal2": {"none": 0.582, "Metal3": 0.328, "Metal4": 0.059, "Metal5": 0.023, "TopMetal1": 0.007},
    "Metal3": {"none": 0.815, "Metal4": 0.057, "Metal5": 0.071, "TopMetal1": 0.056},
    "Metal4": {"none": 0.955, "Metal5": 0.044, "TopMetal1": 0.000},
    "Metal5": {"none": 0.932, "TopMetal1": 0.068},
}

# The same for the open sides, with 0.3 um on each side of a crossing wire.
# The fringe of an open side reaches further, and OpenRCX gives it the
# metal beside the wire as well as under it. With 0.1 um the open sides of
# run 20 read 2% (Metal5) to 10% (Metal3) below OpenRCX, wire by wire. With
# 0.3 um the model of every layer is within 1% of OpenRCX over its wires.
OPEN_BELOW = {
    "Metal2": {"substrate": 0.688, "Metal1": 0.312},
    "Metal3": {"substrate": 0.492, "Metal1": 0.096, "Metal2": 0.412},
    "Metal4": {"substrate": 0.260, "Metal1": 0.105, "Metal2": 0.131, "Metal3": 0.504},
    "Metal5": {"substrate": 0.275, "Metal1": 0.051, "Metal2": 0.217, "Metal3": 0.347, "Metal4": 0.110},
}
OPEN_ABOVE = {
    "Metal2": {"none": 0.468, "Metal3": 0.460, "Metal4": 0.039, "Metal5": 0.027, "TopMetal1": 0.006},
    "Metal3": {"none": 0.822, "Metal4": 0.106, "Metal5": 0.034, "TopMetal1": 0.037},
    "Metal4": {"none": 0.925, "Metal5": 0.075, "TopMetal1": 0.000},
    "Metal5": {"none": 0.966, "TopMetal1": 0.034},
}

# Extracted length over centre-line length. Every routed segment is drawn
# half a width (0.1 um) past its end points, but what OpenRCX gives an end
# differs by layer. Fitted wire by wire on run 20 (scripts/routed_context.py),
# an end adds 0.04 um on Metal2, 0.08 um on Metal3, 0.17 um on Metal4 and
# 0.07 um on Metal5. Metal2 segments average 4.2 um, so the drawn length
# alone put Metal2 3% over OpenRCX.
EXTRACTED_LENGTH = {"Metal2": 1.014, "Metal3": 1.012, "Metal4": 1.006, "Metal5": 1.001}

# Metal1 carries no routed wire, because every pin is reached by a via. It
# keeps the plain assumption of half the neighbour tracks occupied, between
# Metal2 above and the substrate below.
OCCUPANCY = 0.5

# The global-route estimate adds a Metal2 wire from every pin to the centre
# of its gcell. On the first full route that gave 1,232 mm of global-route
# Metal2 plus 904 mm of pin wires against 1,300 mm routed, so the estimate
# at that stage takes Metal2 at 1,300 / 2,136 of its routed value.
GLOBAL_ROUTE_METAL2 = 0.608

RULE_LAYERS = kit.TRACK_LAYERS + ["TopMetal2"]


def read_tables(path):
    tables = {}
    name = None
    for line in path.read_text().splitlines():
        header = re.match(r"Metal (\d+) ((?:RESOVER|OVER|UNDER|DIAGUNDER)(?: \d+)*(?: UNDER \d+)?)$",
                          line.strip())
        if header:
            name = (int(header.group(1)), header.group(2))
            tables[name] = []
            continue
        fields = line.split()
        if name and len(fields) == 4 and re.match(r"[\d.]", fields[0]):
            tables[name].append(tuple(float(value) for value in fields))
        if line.startswith("END DIST"):
            name = None
    return tables


def interpolate(rows, distance):
    rows = sorted(rows)
    if distance <= rows[0][0]:
        return rows[0][1] + rows[0][2]
    for (d0, cc0, fr0, _), (d1, cc1, fr1, _) in zip(rows, rows[1:]):
        if d0 <= distance <= d1:
            share = (distance - d0) / (d1 - d0)
            return (cc0 + fr0) + share * ((cc1 + fr1) - (cc0 + fr0))
    return rows[-1][1] + rows[-1][2]


def read_lef_layers(path):
    layers = {}
    current = None
    for line in path.read_text().splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2:
            current = layers.setdefault(fields[1], {})
        elif fields[0] == "END" and current is not None:
            current = None
        elif current is not None and fields[0] in ("DIRECTION", "WIDTH", "PITCH", "TYPE") and len(fields) == 2:
            current[fields[0]] = fields[1]
        elif current is not None and fields[0] == "RESISTANCE" and len(fields) == 2:
            current["CUT_RESISTANCE"] = float(fields[1])
    return layers


def context_table(below, above):
    if below and above:
        return f"OVER {below} UNDER {above}"
    if below:
        return f"OVER {below}"
    if above:
        return f"UNDER {above}"
    return "OVER 0"


def rule_number(layer):
    return RULE_LAYERS.index(layer) + 1 if layer in RULE_LAYERS else 0


tables = read_tables(kit.RCX_RULES)
lef = read_lef_layers(kit.TECH_LEF)

lines = []
for number, layer in enumerate(kit.SIGNAL_LAYERS, start=1):
    width = float(lef[layer]["WIDTH"])
    pitch = float(lef[layer]["PITCH"])
    resistance = tables[(number, "RESOVER 0")][0][3]

    # Per side, weighted over the neighbour distances and the metal above and below
    if layer in NEIGHBOUR_TRACKS:
        spacings = [(tracks * pitch - width, share) for tracks, share in enumerate(NEIGHBOUR_TRACKS[layer], start=1)]
        open_share = 1.0 - sum(NEIGHBOUR_TRACKS[layer])
        per_side = 0.0
        for below, below_share in METAL_BELOW[layer].items():
            for above, above_share in METAL_ABOVE[layer].items():
                rows = tables[(number, context_table(rule_number(below), rule_number(above)))]
                per_side += below_share * above_share * sum(share * interpolate(rows, spacing)
                                                            for spacing, share in spacings)
        for below, below_share in OPEN_BELOW[layer].items():
            for above, above_share in OPEN_ABOVE[layer].items():
                rows = tables[(number, context_table(rule_number(below), rule_number(above)))]
                per_side += below_share * above_share * open_share * interpolate(rows, float("inf"))
        capacitance = 2 * per_side * EXTRACTED_LENGTH[layer]
    else:
        rows = tables[(number, context_table(0, number + 1))]
        spacing = pitch - width
        capacitance = 2 * (OCCUPANCY * interpolate(rows, spacing) + (1 - OCCUPANCY) * interpolate(rows, spacing + pitch))
    lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")

# Cut resistance per via from the technology LEF, in kilohms
for via in ("Via1", "Via2", "Via3", "Via4"):
    lines.append(f"set_layer_rc -via {via} -resistance {lef[via]['CUT_RESISTANCE'] / 1000:.5e}")

(output / "layer_rc.tcl").write_text("\n".join(lines) + "\n")

global_route_lines = []
for line in lines:
    fields = line.split()
    if fields[1:3] == ["-layer", "Metal2"]:
        fields[-1] = f"{float(fields[-1]) * GLOBAL_ROUTE_METAL2:.5e}"
    global_route_lines.append(" ".join(fields))
(output / "layer_rc_global_route.tcl").write_text("\n".join(global_route_lines) + "\n")

# CORNER SPREAD
# The kit has one set of nominal extraction rules. Sign-off times the slow
# corner at 1.12 times the extracted capacitance and the fast corner at 0.88
# times it, so the estimates of every stage take the same spread. Resistance
# stays nominal, as in sign-off.
CAPACITANCE_SPREAD = {"slow": 1.12, "fast": 0.88}

for corner, scale in CAPACITANCE_SPREAD.items():
    for name, source in (("layer_rc", lines), ("layer_rc_global_route", global_route_lines)):
        corner_lines = []
        for line in source:
            fields = line.split()
            fields.insert(1, f"-corner {corner}")
            if "-capacitance" in fields:
                fields[-1] = f"{float(fields[-1]) * scale:.5e}"
            corner_lines.append(" ".join(fields))
        corner_lines.append(f"set_wire_rc -corner {corner} -signal -layers {{Metal2 Metal3 Metal4 Metal5}}")
        corner_lines.append(f"set_wire_rc -corner {corner} -clock -layers {{Metal3 Metal4 Metal5}}")
        (output / f"{name}_{corner}.tcl").write_text("\n".join(corner_lines) + "\n")
