import re
import sys
from pathlib import Path

lef_path, library_path, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
target.mkdir(parents=True, exist_ok=True)

# CMD_VALID MOVED FROM THE EAST EDGE TO THE WEST
lef = lef_path.read_text()
width = float(re.search(r"^\s*SIZE (\S+) BY", lef, re.M)[1])
pin = re.search(r"^  PIN cmd_valid\n.*?^  END cmd_valid\n", lef, re.M | re.S)
rectangle = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin[0]) if pin else None
if rectangle is None or float(rectangle[3]) != width:
    sys.exit(f"{lef_path} has no cmd_valid pin on the east edge")
moved = f"RECT  0 {rectangle[2]} {float(rectangle[3]) - float(rectangle[1]):.2f} {rectangle[4]} ;"
(target / lef_path.name).write_text(lef.replace(pin[0], pin[0].replace(rectangle[0], moved)))

# COEF_VALID CLOCK-TO-OUTPUT TIMES 1.2
library = library_path.read_text()
pin = re.search(r'^\s*pin\("coef_valid"\) \{\n.*?^    \}\n', library, re.M | re.S)
if pin is None or "rising_edge" not in pin[0]:
    sys.exit(f"{library_path} has no clock-to-output arc on coef_valid")


def scale(match):
    values = ",".join(f"{float(value) * 1.2:.5f}" for value in match[2].split(","))
    return f'{match[1]}values("{values}")'


arc, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\n[^}]*?)values\("([^"]+)"\)', scale, pin[0])
if count != 2:
    sys.exit(f"{library_path} coef_valid arc has {count} delay tables, not 2")
library = library.replace(pin[0], arc)

# CMD_VALID SETUP LOWERED BY 0.1 NS
# A model without the block's OCV on its input checks is optimistic by about this much.
pin = re.search(r'^\s*pin\("cmd_valid"\) \{\n.*?^    \}\n', library, re.M | re.S)
setup = re.search(r"timing_type : setup_rising;\n.*?\n      \}\n", pin[0], re.S) if pin else None
if setup is None:
    sys.exit(f"{library_path} has no setup check on cmd_valid")


def lower(match):
    values = ",".join(f"{float(value) - 0.1:.5f}" for value in match[2].split(","))
    return f'{match[1]}values("{values}")'


check, count = re.subn(r'((?:rise|fall)_constraint\(\w+\) \{\n[^}]*?)values\("([^"]+)"\)', lower, setup[0])
if count != 2:
    sys.exit(f"{library_path} cmd_valid setup check has {count} tables, not 2")
library = library.replace(pin[0], pin[0].replace(setup[0], check))
(target / library_path.name).write_text(library)
