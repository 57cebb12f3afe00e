import os
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
STDCELL = PDK_ROOT / "libs.ref" / "sg13g2_stdcell"
SRAM = PDK_ROOT / "libs.ref" / "sg13g2_sram"
LIBRELANE = PDK_ROOT / "libs.tech" / "librelane"

TECH_LEF = STDCELL / "lef" / "sg13g2_tech.lef"
CELL_LEF = STDCELL / "lef" / "sg13g2_stdcell.lef"
TRACKS = LIBRELANE / "sg13g2_stdcell" / "tracks.info"
EXCLUDED = [LIBRELANE / "sg13g2_stdcell" / "synth_exclude.cells",
            LIBRELANE / "sg13g2_stdcell" / "pnr_exclude.cells"]
RCX_RULES = LIBRELANE / "openrcx" / "IHP_rcx_patterns.rules"

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRACK_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]


def liberty(corner):
    return STDCELL / "lib" / f"sg13g2_stdcell_{corner}.lib"


def read_list(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    return names


def lef_macros(path):
    names = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "MACRO":
            names.append(fields[1])
    return names
