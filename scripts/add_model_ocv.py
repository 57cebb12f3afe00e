import re
import sys
from pathlib import Path

nominal_path, shifts_path, library_path = (Path(argument) for argument in sys.argv[1:4])

COMMENT = ("Input setup and hold values include the OCV derates of the block's own timing at this corner, "
           "added for each input, transition and clock. Inputs bounded only by set_max_delay keep nominal "
           "checks. Clock-to-output and clock tree arcs are nominal, so that the chip's own derates apply "
           "to them.")
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = {"rising_edge", "min_clock_tree_path", "max_clock_tree_path"}

# SHIFTS BY INPUT, TRANSITION, CHECK AND CLOCK
shifts = {}
bounded = set()
for number, row in enumerate(shifts_path.read_text().splitlines(), 1):
    words = row.split()
    if len(words) == 4 and words[3] == "bound":
        bounded.add(tuple(words[:3]))
    elif len(words) == 5:
        shifts[tuple(words[:4])] = float(words[4])
    else:
        sys.exit(f"{shifts_path} line {number} is not understood: {row}")

# CHECK TABLES
# A table that is neither shifted nor on a bounded input stops the script,
# and so does a shift that finds no table or more than one.
text = nominal_path.read_text()
output = []
applied = {}
nominal_tables = set()
pin = related = check = transition = None
in_values = False


def shift_values(line, shift):
    def shift_list(match):
        return '"' + ",".join(f"{float(value) + shift:.5f}" for value in match[1].split(",")) + '"'
    return re.sub(r'"([^"]+)"', shift_list, line)


for number, line in enumerate(text.splitlines(keepends=True), 1):
    if in_values:
        line = shift_values(line, shifts[key])
        in_values = ");" not in line
        output.append(line)
        continue
    if match := re.match(r'\s*pin\("([^"]+)"\) \{', line):
        pin = match[1]
    elif re.match(r"\s*timing\(\) \{", line):
        related = check = transition = None
    elif match := re.match(r'\s*related_pin : "([^"]+)";', line):
        related = match[1]
    elif match := re.match(r"\s*timing_type : (\w+);", line):
        if match[1] not in CHECKS and match[1] not in DELAYS:
            sys.exit(f"{nominal_path} line {number}: {pin} has a {match[1]} arc, which is not handled")
        check = CHECKS.get(match[1])
    elif match := re.match(r"\s*(rise|fall)_constraint\(", line):
        transition = match[1]
    elif re.match(r"\s*values\(", line) and check and transition:
        key = (pin, transition, check, related)
        if key in shifts:
            applied[key] = applied.get(key, 0) + 1
            line = shift_values(line, shifts[key])
            in_values = ");" not in line
        elif key[:3] in bounded:
            nominal_tables.add(key)
        else:
            sys.exit(f"{nominal_path} line {number}: {pin} {transition} {check} on {related} has no OCV shift")
        transition = None
    output.append(line)

repeated = [key for key, count in applied.items() if count > 1]
unused = [key for key in shifts if key not in applied]
if repeated or unused:
    sys.exit(f"{nominal_path}: shifts applied twice {repeated}, shifts without a table {unused}")

# LIBRARY COMMENT
library, count = re.subn(r'^(  comment\s*: )"";$', rf'\1"{COMMENT}";', "".join(output), count=1, flags=re.M)
if count != 1:
    sys.exit(f"{nominal_path} has no empty library comment to fill")
library_path.write_text(library)

# SUMMARY
for check in ("setup", "hold"):
    values = [shifts[key] for key in applied if key[2] == check]
    if values:
        print(f"{check}: {len(values)} tables shifted by {min(values) * 1000:+.0f} to {max(values) * 1000:+.0f} ps")
    else:
        print(f"{check}: no table shifted")
names = sorted({key[0] for key in nominal_tables})
print(f"{len(nominal_tables)} tables kept nominal on bounded inputs: {' '.join(names)}")
