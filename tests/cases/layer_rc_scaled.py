import re
import sys
from pathlib import Path

source, layer, factor, target = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3]), Path(sys.argv[4])


def scale(match):
    return f"{match[1]}{float(match[2]) * factor:.5e}"


# One layer off, the others as generated
text, count = re.subn(rf"(set_layer_rc -layer {layer} .*-capacitance )(\S+)", scale, source.read_text())
if count != 1:
    sys.exit(f"{source} has no capacitance for {layer}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
