import shutil
import sys
from pathlib import Path

import kit

output = Path(sys.argv[1])
output.mkdir(parents=True, exist_ok=True)

shutil.copyfile(kit.TECH_LEF, output / "sg13g2_tech.lef")

# TopMetal1 gets tracks only because the grid generator snaps its straps to
# them. Signals stop at Metal5 by the routing layers, and TopMetal2 has none.
pitches = {}
for line in kit.TRACKS.read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[0] in kit.TRACK_LAYERS:
        layer, axis, offset, pitch = fields
        pitches.setdefault(layer, {})[axis] = (offset, pitch)

lines = []
for layer in kit.TRACK_LAYERS:
    (x_offset, x_pitch), (y_offset, y_pitch) = pitches[layer]["X"], pitches[layer]["Y"]
    lines.append(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} "
                 f"-y_offset {y_offset} -y_pitch {y_pitch}")
(output / "tracks.tcl").write_text("\n".join(lines) + "\n")
