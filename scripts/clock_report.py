import os
import re
import sys

from openroad import Design, Tech

SKEW_LIMIT = 0.6
INSERTION_LIMIT = 2.7
LIMITED = "core_clk"
CLOCKS = ["core_clk", "fs_clk"]
CORNERS = ["slow", "fast"]
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")

# The latency of a sink is taken midway between its early and late arrival
# at one corner, so the 5% derates do not count as skew.
ARRIVALS = r"""
proc clock_arrivals {} {
  sta::worst_slack_cmd max ;# arrivals exist only after a timing update
  set rows {}
  foreach pin [sta::all_registers -clock_pins] {
    set edge [expr {[string match *_N [get_name $pin]] ? "fall" : "rise"}]
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) (\S) \(clock prop\)} [$path tag] -> corner clock source] && $source eq $mark} {
          lappend rows [join [list [get_full_name $pin] [[[$pin instance] cell] name] $clock $corner $side $edge [$path arrival]]]
        }
      }
      $paths finish
    }
  }
  return [join $rows "\n"]
}
"""

database_path = sys.argv[1]
estimate = sys.argv[2:] == ["--estimate"]
spef_paths = {} if estimate else dict(zip(CORNERS, sys.argv[2:]))

# EXTRACTED PARASITICS
# Stop without a SPEF for each corner, since skew on estimated parasitics is
# not the extracted figure that the limits apply to. A database before
# extraction is judged on estimates only when --estimate asks for them.
if not estimate and len(sys.argv[2:]) != len(CORNERS):
    print(f"FAIL needs an extracted SPEF for each of the {' and '.join(CORNERS)} corners, "
          f"or --estimate, and was given {len(sys.argv[2:])}")
    sys.exit(1)
for corner, path in spef_paths.items():
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL {corner} SPEF {path} not found or empty")
        sys.exit(1)

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/read_views.tcl")
design.evalTclString(f"read_db {database_path}")
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString("read_sdc $::env(SDC)")
design.evalTclString("source $::env(SETUP_DIR)/layer_rc.tcl")
design.evalTclString("set_wire_rc -signal -layers {Metal2 Metal3 Metal4 Metal5}")
design.evalTclString("set_wire_rc -clock -layers {Metal3 Metal4 Metal5}")

# PARASITICS
if spef_paths:
    for corner, path in spef_paths.items():
        divider = next(line.split()[1] for line in open(path) if line.startswith("*DIVIDER"))
        design.evalTclString(f"sta::set_path_divider {divider}")
        design.evalTclString(f"read_spef -corner {corner} {path}")
    source = "extracted, " + ", ".join(spef_paths.values())
elif design.evalTclString("grt::have_routes") == "1":
    design.evalTclString("source $::env(SETUP_DIR)/layer_rc_global_route.tcl")
    design.evalTclString("estimate_parasitics -global_routing")
    source = "estimated from the global route"
else:
    design.evalTclString("estimate_parasitics -placement")
    source = "estimated from placement"

# ARRIVALS
design.evalTclString(ARRIVALS)
periods = {clock: float(design.evalTclString(f"get_property [get_clocks {clock}] period")) for clock in CLOCKS}
early, late, masters = {}, {}, {}
for row in design.evalTclString("clock_arrivals").splitlines():
    pin, master, clock, corner, side, edge, arrival = row.split()
    if clock not in CLOCKS or GATE.match(master):
        continue
    key = (clock, corner, pin)
    time = float(arrival) * 1e9 - (periods[clock] / 2 if edge == "fall" else 0.0)
    masters[pin] = master
    if side == "min":
        early[key] = min(time, early.get(key, time))
    else:
        late[key] = max(time, late.get(key, time))

# SKEW AND INSERTION
print(f"clock tree of {database_path}, parasitics {source}")
print(f"{LIMITED} limits: skew {SKEW_LIMIT} ns, insertion delay {INSERTION_LIMIT} ns")
print(f"{'clock':10} {'corner':6} {'sinks':>6} {'SRAM':>5} {'least':>7} {'mean':>7} {'insertion':>9} {'skew':>7}  latest sink")
faults = []
for clock in CLOCKS:
    for corner in CORNERS:
        latency = {}
        for (key_clock, key_corner, pin), time in late.items():
            if (key_clock, key_corner) == (clock, corner) and (clock, corner, pin) in early:
                latency[pin] = (early[clock, corner, pin] + time) / 2
        if not latency:
            faults.append(f"{clock} reaches no sink at the {corner} corner")
            continue
        srams = {pin: value for pin, value in latency.items() if masters[pin].startswith("RM_IHPSG13")}
        insertion = max(latency.values())
        least = min(latency.values())
        skew = insertion - least
        mean = sum(latency.values()) / len(latency)
        latest = max(latency, key=latency.get)
        print(f"{clock:10} {corner:6} {len(latency):6} {len(srams):5} {least:7.3f} {mean:7.3f} {insertion:9.3f} {skew:7.3f}  {latest}")
        for pin in sorted(srams):
            print(f"{'':10} {'':6} {'':6} {'':5} {srams[pin]:7.3f}  {pin}")
        if clock != LIMITED:
            continue
        if not srams:
            faults.append(f"{clock} reaches no SRAM clock pin at the {corner} corner")
        if skew > SKEW_LIMIT:
            faults.append(f"{clock} skew {skew:.3f} ns at the {corner} corner, "
                          f"from {min(latency, key=latency.get)} to {latest}")
        if insertion > INSERTION_LIMIT:
            faults.append(f"{clock} insertion delay {insertion:.3f} ns at the {corner} corner, at {latest}")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"PASS {LIMITED} skew and insertion delay at every corner")
