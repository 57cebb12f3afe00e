import sys
from pathlib import Path

import kit

output = Path(sys.argv[1])
output.mkdir(parents=True, exist_ok=True)

cells = kit.lef_macros(kit.CELL_LEF)

banned = set()
for path in kit.EXCLUDED:
    banned.update(kit.read_list(path))

# TRI-STATE AND LATCHES
banned.update(name for name in cells if name.startswith(("sg13g2_ebufn", "sg13g2_einvn")))
banned.update(name for name in cells if name.startswith(("sg13g2_dlh", "sg13g2_dll")))

# PHYSICAL ONLY
physical = [name for name in cells
            if name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))]
banned.update(physical)

# The gate and the lockup latch are banned for synthesis and repair, and
# enter the block only by instance (clock_gate) or through scan stitching.
clock_cells = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16",
               "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16",
               "sg13g2_slgcp_1", "sg13g2_dllrq_1"]

logic_cells = [name for name in cells if name not in banned]

(output / "dont_use.txt").write_text("\n".join(sorted(banned)) + "\n")
(output / "clock_cells.txt").write_text("\n".join(clock_cells) + "\n")
(output / "logic_cells.txt").write_text("\n".join(logic_cells) + "\n")
(output / "physical_cells.txt").write_text("\n".join(physical) + "\n")
