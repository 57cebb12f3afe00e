import re
import sys
from pathlib import Path

import kit

setup = Path(sys.argv[1])
faults = []


def lef_rules(path):
    rules = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2 and current is None:
            current = fields[1]
            rules[current] = {}
        elif fields[0] == "END" and len(fields) == 2 and fields[1] == current:
            current = None
        elif current and fields[0] in ("WIDTH", "PITCH", "AREA", "SPACING", "MINENCLOSEDAREA") \
                and len(fields) >= 2 and re.match(r"[\d.]+$", fields[1]):
            rules[current].setdefault(fields[0], float(fields[1]))
    return rules


# CELL LISTS
cells = set(kit.lef_macros(kit.CELL_LEF))
banned = set()
for path in kit.EXCLUDED:
    banned.update(kit.read_list(path))
dont_use = set(kit.read_list(setup / "dont_use.txt"))
logic_cells = set(kit.read_list(setup / "logic_cells.txt"))
clock_cells = set(kit.read_list(setup / "clock_cells.txt"))

for name in sorted(banned - dont_use):
    faults.append(f"dont_use.txt frees {name}, which the kit excludes")
for name in sorted(logic_cells & dont_use):
    faults.append(f"logic_cells.txt has {name}, which dont_use.txt bans")
for name in sorted((logic_cells | clock_cells | dont_use) - cells):
    faults.append(f"{name} is not a cell of the kit")
for name in sorted(clock_cells & banned - {"sg13g2_slgcp_1"}):
    faults.append(f"clock_cells.txt has {name}, which the kit excludes")

# TECHNOLOGY RULES
kit_rules = lef_rules(kit.TECH_LEF)
our_rules = lef_rules(setup / "sg13g2_tech.lef")
for layer, rules in kit_rules.items():
    if layer not in our_rules:
        faults.append(f"layer {layer} is missing from the technology LEF")
        continue
    for key, value in rules.items():
        ours = our_rules[layer].get(key)
        if ours is None or ours < value:
            faults.append(f"{layer} {key} is {ours}, below the kit's {value}")

# TRACKS
kit_pitch = {}
for line in kit.TRACKS.read_text().splitlines():
    fields = line.split()
    if len(fields) == 4:
        kit_pitch[(fields[0], fields[1])] = float(fields[3])
for line in (setup / "tracks.tcl").read_text().splitlines():
    fields = line.split()
    if not fields:
        continue
    layer = fields[1]
    if layer not in kit.TRACK_LAYERS:
        faults.append(f"tracks.tcl makes tracks on {layer}, above TopMetal1")
        continue
    options = dict(zip(fields[2::2], fields[3::2]))
    for axis in ("X", "Y"):
        pitch = float(options[f"-{axis.lower()}_pitch"])
        if pitch < kit_pitch[(layer, axis)]:
            faults.append(f"{layer} {axis} track pitch {pitch} is below the kit's {kit_pitch[(layer, axis)]}")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"PASS set-up in {setup} only removes cells and tightens rules")
