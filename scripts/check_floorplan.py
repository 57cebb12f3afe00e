import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.53
DIE = (2370.24, 1580.04)
CORE_INSET = (15.36, 15.12)
CHANNEL = 40.0
PIN_SIDES = {
    "west": [r"fill_.*", r"req_.*", r"recon_.*", r"fs_clk", r"fs_rst_n"],
    "east": [r"cmd_.*", r"coef_.*", r"core_clk", r"core_rst_n"],
    "south": [r"scan_in.*", r"scan_out.*", r"scan_en", r"test_mode"],
}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 8

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


placed_path = Path(sys.argv[1])
floorplan_path = Path(sys.argv[2]) if len(sys.argv) > 2 else placed_path.parent / "2_floorplan.odb"
database, block = load(placed_path)
microns = 1.0 / block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# UTILIZATION AT FLOORPLAN
_, floorplan = load(floorplan_path)
# Tie cells come after the core is sized, one for every few tied pins.
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts()
           if not inst.getMaster().getName().startswith("sg13g2_tie"))
core_area = floorplan.getCoreArea().dx() * floorplan.getCoreArea().dy()
utilization = area / core_area
if abs(utilization - UTILIZATION) > 0.01:
    fail(f"utilization at floorplan is {utilization:.3f}, not {UTILIZATION}")

# DIE AND CORE, FIXED AT RTL FREEZE
aspect = die.dx() / die.dy()
if abs(aspect - 1.5) > 0.01:
    fail(f"die is {die.dx() * microns:.1f} x {die.dy() * microns:.1f} um, not 3:2 wide")
if (die.xMin(), die.yMin()) != (0, 0) or (round(die.dx() * microns, 3), round(die.dy() * microns, 3)) != DIE:
    fail(f"die is {die.dx() * microns:.2f} x {die.dy() * microns:.2f} um, not the frozen {DIE[0]} x {DIE[1]} um")
inset = (round((core.xMin() - die.xMin()) * microns, 3), round((core.yMin() - die.yMin()) * microns, 3),
         round((die.xMax() - core.xMax()) * microns, 3), round((die.yMax() - core.yMax()) * microns, 3))
if inset != CORE_INSET * 2:
    fail(f"core is inset {inset} um from the die, not the frozen {CORE_INSET} um on every side")

# MACROS
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if inst.getOrient() not in ("R0", "MX"):
        fail(f"{name} is turned to {inst.getOrient()}")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{name} leaves the core")
    for gap, edge in ((box.xMin() - core.xMin(), "west"), (core.xMax() - box.xMax(), "east"),
                      (box.yMin() - core.yMin(), "south"), (core.yMax() - box.yMax(), "north")):
        if 1.0 / microns <= gap < CHANNEL / microns:
            fail(f"{name} leaves a {gap * microns:.1f} um channel to the {edge} core edge")
for first in macros:
    for second in macros:
        if first.getName() >= second.getName():
            continue
        a, b = first.getBBox(), second.getBBox()
        dx = max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), 0)
        dy = max(b.yMin() - a.yMax(), a.yMin() - b.yMax(), 0)
        if max(dx, dy) < CHANNEL / microns:
            fail(f"{first.getName()} and {second.getName()} are {max(dx, dy) * microns:.1f} um apart")


def macro(master, index=0):
    found = sorted((inst for inst in macros if inst.getMaster().getName() == master), key=lambda inst: inst.getName())
    return found[index]


for inst in (macro("RM_IHPSG13_1P_512x64_c2_bm_bist", 0), macro("RM_IHPSG13_1P_512x64_c2_bm_bist", 1)):
    if inst.getBBox().yMax() != core.yMax() or inst.getOrient() != "R0":
        fail(f"{inst.getName()} is not in the north row, R0")
for inst in (macro("RM_IHPSG13_2P_512x32_c2_bm_bist", 0), macro("RM_IHPSG13_2P_256x32_c2_bm_bist"),
             macro("RM_IHPSG13_2P_256x16_c2_bm_bist", 1)):
    if inst.getBBox().yMin() != core.yMin() or inst.getOrient() != "MX":
        fail(f"{inst.getName()} is not in the south row, MX")
dec = macro("RM_IHPSG13_2P_512x32_c2_bm_bist", 1)
if dec.getBBox().xMax() > (core.xMin() + core.xMax()) / 2 or dec.getBBox().xMin() - core.xMin() < CHANNEL / microns:
    fail(f"{dec.getName()} is not set back in the west half")
for inst in (macro("RM_IHPSG13_2P_256x16_c2_bm_bist", 0), macro("RM_IHPSG13_1P_256x32_c2_bm_bist")):
    if core.xMax() - inst.getBBox().xMax() > 1.0 / microns:
        fail(f"{inst.getName()} is not against the east edge")

# PINS
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = next((side for side, patterns in PIN_SIDES.items()
                 if any(re.fullmatch(pattern, name) for pattern in patterns)), None)
    if side is None:
        fail(f"port {name} has no side")
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            found = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                     "south": box.yMin() <= die.yMin()}[side]
            if not found:
                fail(f"port {name} is not on the {side} edge")
            if layer not in PIN_LAYERS:
                fail(f"port {name} is on {layer}")

# ROUTING LAYERS
tech = database.getTech()
highest = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else 0
if highest and tech.findRoutingLayer(highest).getName() not in SIGNAL_LAYERS:
    fail(f"signals may route up to {tech.findRoutingLayer(highest).getName()}")
for grid in block.getTrackGrids():
    layer = grid.getTechLayer().getName()
    if layer not in SIGNAL_LAYERS + ["TopMetal1"]:
        fail(f"tracks on {layer}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
        if not shape.isVia() and shape.getTechLayer().getName() not in SIGNAL_LAYERS:
            fail(f"net {net.getName()} routes on {shape.getTechLayer().getName()}")
            break


# SCAN CHAINS
def clock_port(inst, pin):
    net = inst.findITerm(pin).getNet()
    while net is not None and not net.getBTerms():
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        net = driver.findITerm("CLK" if driver.getMaster().getName() == "sg13g2_slgcp_1" else "A").getNet()
    return None if net is None else net.getBTerms()[0].getName()


lengths = []
for chain in range(CHAINS):
    start = block.findBTerm(f"scan_in[{chain}]")
    end = block.findBTerm(f"scan_out[{chain}]")
    if start is None or end is None:
        fail(f"chain {chain} has no scan ports")
        continue
    net = start.getNet()
    length = 0
    previous_clock = None
    visited = set()
    while net is not None and end not in net.getBTerms():
        following = [iterm for iterm in net.getITerms()
                     if iterm.getMTerm().getName() == "SCD"
                     or (iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName() == "sg13g2_dllrq_1")]
        if not following:
            buffers = [iterm for iterm in net.getITerms()
                       if iterm.getMTerm().getName() == "A" and iterm.getInst().getMaster().getName().startswith("sg13g2_buf")]
            # The last flop's Q may also feed logic through buffers; the
            # chain goes on through the one that drives the scan output.
            to_port = [iterm for iterm in buffers if end in iterm.getInst().findITerm("X").getNet().getBTerms()]
            following = to_port or buffers
        if len(following) != 1 or following[0].getInst().getName() in visited:
            fail(f"chain {chain} breaks after {length} flops at net {net.getName()}")
            break
        inst = following[0].getInst()
        visited.add(inst.getName())
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_sdf"):
            length += 1
            clock = clock_port(inst, "CLK")
            if previous_clock is not None and clock != previous_clock and not lockup:
                fail(f"chain {chain} changes from {previous_clock} to {clock} at {inst.getName()} without a lockup latch")
            previous_clock = clock
            lockup = False
            net = inst.findITerm("Q").getNet()
        elif master == "sg13g2_dllrq_1":
            lockup = True
            net = inst.findITerm("Q").getNet()
        else:
            net = inst.findITerm("X").getNet()
    else:
        if net is not None and length and re.search(r"_sync\.stage1", last_name := inst.getName()):
            fail(f"chain {chain} ends on the synchronizer stage {last_name}")
        lengths.append(length)
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
if len(lengths) != CHAINS:
    fail(f"{len(lengths)} complete scan chains, not {CHAINS}")
elif max(lengths) - min(lengths) > 1:
    fail(f"scan chains of {min(lengths)} to {max(lengths)} flops are not balanced to one")
if sum(lengths) != scan_flops:
    fail(f"chains hold {sum(lengths)} of {scan_flops} scan flops")
plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]
if plain_flops:
    fail(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")

print(f"utilization at floorplan {utilization:.3f}, die {die.dx() * microns:.1f} x {die.dy() * microns:.1f} um, "
      f"scan chains {lengths}")
if faults:
    print(f"FLOORPLAN CHECK FAIL: {len(faults)} faults")
    sys.exit(1)
print("FLOORPLAN CHECK PASS")
