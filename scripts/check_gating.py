import re
import sys

import odb

MINIMUM_SHARE = 0.90
GATE = "sg13g2_slgcp_1"
FLOP = re.compile(r"sg13g2_(s?dfrbp|dfrbp|sdfbbp|dllrq|dlhq|dfrbpq)")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


def clock_source(iterm):
    """Walk back from a clock pin through buffers and inverters."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return "unconnected"
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return "port" if net.getBTerms() else "undriven"
        master = drivers[0].getInst().getMaster().getName()
        if master == GATE:
            return "gate"
        if not PASS_THROUGH.match(master):
            return master
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet()
    return "too deep"


# FLOPS BY CLOCK SOURCE
counts = {}
for inst in block.getInsts():
    if not FLOP.match(inst.getMaster().getName()):
        continue
    clock_pins = [term for term in inst.getITerms() if term.getMTerm().getSigType() == "CLOCK"
                  or term.getMTerm().getName() in ("CLK", "GATE_N", "GATE")]
    if not clock_pins:
        print(f"FAIL {inst.getName()} has no clock pin")
        sys.exit(1)
    source = clock_source(clock_pins[0])
    counts[source] = counts.get(source, 0) + 1

flops = sum(counts.values())
gated = counts.get("gate", 0)
if flops == 0:
    print("FAIL no flops found")
    sys.exit(1)
for source, count in sorted(counts.items()):
    print(f"flops clocked from {source}: {count}")
share = gated / flops
print(f"gated flops {gated} of {flops}, {100.0 * share:.1f}%")
if share < MINIMUM_SHARE:
    print(f"FAIL gated share under {100.0 * MINIMUM_SHARE:.0f}%")
    sys.exit(1)
print("GATING PASS")
