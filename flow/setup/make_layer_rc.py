import re
import sys
from pathlib import Path

import kit

output = Path(sys.argv[1])
output.mkdir(parents=True, exist_ok=True)

# Share of neighbour tracks that carry a wire. The correlation runs against
# OpenRCX on the routed block set this value.
OCCUPANCY = 0.5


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


tables = read_tables(kit.RCX_RULES)
lef = read_lef_layers(kit.TECH_LEF)

lines = []
for number, layer in enumerate(kit.SIGNAL_LAYERS, start=1):
    width = float(lef[layer]["WIDTH"])
    pitch = float(lef[layer]["PITCH"])
    spacing = pitch - width
    resistance = tables[(number, "RESOVER 0")][0][3]
    for key in (f"OVER {number - 1} UNDER {number + 1}", f"UNDER {number + 1}", f"OVER {number - 1}"):
        if tables.get((number, key)):
            rows = tables[(number, key)]
            break
    per_side = OCCUPANCY * interpolate(rows, spacing) + (1 - OCCUPANCY) * interpolate(rows, spacing + pitch)
    capacitance = 2 * per_side
    lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")

# Cut resistance per via from the technology LEF, in kilohms
for via in ("Via1", "Via2", "Via3", "Via4"):
    lines.append(f"set_layer_rc -via {via} -resistance {lef[via]['CUT_RESISTANCE'] / 1000:.5e}")

(output / "layer_rc.tcl").write_text("\n".join(lines) + "\n")
