import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 8
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]r?q?_\d+$")
GATE = "sg13g2_slgcp_1"
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

database_path, netlist_path, chains_path = sys.argv[1:4]

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


# NETLIST
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if inst.getMaster().getType() in PHYSICAL_ONLY})
remove = f"-remove_cells {{{' '.join(physical)}}} " if physical else ""
design.evalTclString(f"write_verilog {remove}{netlist_path}")


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


def clock_root(net):
    """Walk back from a clock net through buffers, inverters and clock gates to its port."""
    for _ in range(64):
        if net is None:
            return "unconnected"
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return "undriven"
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master == GATE:
            net = driver.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master):
            net = driver.findITerm("A").getNet()
        else:
            return master
    return "too deep"


def scan_loads(net, inverted=False, depth=0):
    """Scan inputs reached from a net through buffers and inverters, with their polarity."""
    loads = []
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out["):
            loads.append((port, inverted))
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        pin = term.getMTerm().getName()
        if pin == "SCD" and is_scan_flop(inst):
            loads.append((term, inverted))
        elif pin == "D" and LATCH.match(master):
            loads.append((term, inverted))
        elif PASS_THROUGH.match(master) and depth < 32:
            output = [out for out in inst.getITerms() if out.isOutputSignal()][0]
            if output.getNet() is not None:
                loads += scan_loads(output.getNet(), inverted != bool(INVERTER.match(master)), depth + 1)
    return loads


# CHAINS FROM SCAN_IN TO SCAN_OUT
seen = set()
chains = []
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        fail(f"scan_in[{chain}] is missing or unconnected")
        continue
    net = port.getNet()
    inverted = False
    flops = 0
    latches = 0
    previous = f"scan_in[{chain}]"
    previous_clock = None
    after_latch = False
    end = None
    while end is None:
        loads = scan_loads(net, inverted)
        if not loads:
            fail(f"chain {chain}: ends at {previous}, which feeds no scan input")
            break
        if len(loads) > 1:
            names = ", ".join(load.getName() if isinstance(load, odb.dbBTerm) else
                              f"{load.getInst().getName()}/{load.getMTerm().getName()}" for load, _ in loads[:3])
            fail(f"chain {chain}: {previous} feeds {len(loads)} scan inputs ({names})")
            break
        load, inverted = loads[0]
        if isinstance(load, odb.dbBTerm):
            end = load.getName()
            break
        inst = load.getInst()
        if inst.getName() in seen:
            fail(f"chain {chain}: {inst.getName()} is reached a second time")
            break
        seen.add(inst.getName())
        master = inst.getMaster().getName()
        if LATCH.match(master):
            # A latch open on the low phase of the launching clock adds half a
            # period of hold margin and no shift cycle.
            gate = inst.findITerm("GATE_N")
            if gate is None:
                fail(f"chain {chain}: lockup latch {inst.getName()} ({master}) is open while its clock is high")
            elif clock_root(gate.getNet()) != previous_clock:
                fail(f"chain {chain}: lockup latch {inst.getName()} is clocked from {clock_root(gate.getNet())}, "
                     f"not from {previous_clock} of {previous}")
            latches += 1
            after_latch = True
        else:
            clock = clock_root(inst.findITerm("CLK").getNet())
            if clock not in ("core_clk", "fs_clk"):
                fail(f"chain {chain}: {inst.getName()} is clocked from {clock}")
            if previous_clock is not None and clock != previous_clock and not after_latch:
                fail(f"chain {chain}: {inst.getName()} changes clock from {previous_clock} without a lockup latch")
            previous_clock = clock
            after_latch = False
            flops += 1
        previous = inst.getName()
        net = inst.findITerm("Q").getNet()
        if net is None:
            fail(f"chain {chain}: {inst.getName()}/Q is unconnected")
            break
    if end is None:
        continue
    if end != f"scan_out[{chain}]":
        fail(f"chain {chain}: scan_in[{chain}] reaches {end}")
    if inverted:
        fail(f"chain {chain}: inverts between scan_in[{chain}] and {end}")
    latch_note = f", lockup latches {latches}" if latches else ""
    print(f"chain {chain}: scan_in[{chain}] to {end}, flops {flops}{latch_note}")
    chains.append((chain, int(end[len("scan_out["):-1]), flops, latches))

# COVERAGE AND BALANCE
scan_flops = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst)]
missing = [name for name in scan_flops if name not in seen]
if missing:
    fail(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, first {missing[0]}")
lengths = [flops for _, _, flops, _ in chains]
if lengths and max(lengths) - min(lengths) > 1:
    fail(f"chains hold {min(lengths)} to {max(lengths)} flops, more than one apart")
print(f"scan flops {len(scan_flops)}, chained {sum(lengths)}")

# The simulation runs whenever every scan output is reached, even after a
# structural fault, so that a fault shows in both checks.
ends = sorted(end for _, end, _, _ in chains)
if ends == list(range(CHAINS)):
    with open(chains_path, "w") as chains_file:
        for chain, end, flops, latches in chains:
            chains_file.write(f"{chain} {end} {flops} {latches}\n")

sys.exit(1 if faults else 0)
