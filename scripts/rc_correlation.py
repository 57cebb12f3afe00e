import os
import re
import subprocess
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

CAP_LIMIT = 0.05
SHARE = 0.02  # layers with less of the extracted total are shown, not judged
SLACK_LIMIT = 0.150
WORST = 1000
BIN = 0.025

results = Path(os.environ["RESULTS"])
grt_path = Path(os.environ.get("GRT_ODB", results / "7_grt.odb"))
routed_path = Path(os.environ.get("ROUTED_ODB", results / "6_final.odb"))
layer_rc_path = Path(os.environ.get("LAYER_RC", Path(os.environ["SETUP_DIR"]) / "layer_rc.tcl"))
grt_layer_rc_path = Path(os.environ.get("GRT_LAYER_RC", Path(os.environ["SETUP_DIR"]) / "layer_rc_global_route.tcl"))
# Endpoints are compared at sign-off's slow corner: the global route through
# the flow's slow layer RC, the routed database extracted and scaled by 1.12.
grt_slow_rc_path = Path(os.environ.get("GRT_SLOW_RC", Path(os.environ["SETUP_DIR"]) / "layer_rc_global_route_slow.tcl"))
routed_slow_rc_path = Path(os.environ.get("SLOW_RC", Path(os.environ["SETUP_DIR"]) / "layer_rc_slow.tcl"))
SLOW_SCALE = 1.12
report_path = Path(os.environ.get("REPORT", results / "rc_correlation.rpt"))
rules = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
work = report_path.parent / report_path.stem
work.mkdir(parents=True, exist_ok=True)

lines = []
faults = []


def say(text=""):
    print(text)
    lines.append(text)


def fail(message):
    faults.append(message)
    say(f"FAIL {message}")


def finish():
    say("RC CORRELATION " + (f"FAIL: {len(faults)} faults" if faults else "PASS"))
    report_path.write_text("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


for path in (grt_path, routed_path, layer_rc_path, grt_layer_rc_path, grt_slow_rc_path, routed_slow_rc_path, rules):
    if not path.is_file():
        fail(f"{path} is missing")
if faults:
    finish()

say(f"global route {grt_path}")
say(f"routed {routed_path}")
say(f"layer RC {layer_rc_path}, at the global route {grt_layer_rc_path}")
say(f"OpenRCX rules {rules}")

# ENDPOINT SLACKS, IN THE BACKGROUND
# Each database needs its own session, so the two slack lists come from
# child runs while this one extracts the layers.
sessions = {}
for name, database, parasitics, rc_path, scale in (("grt", grt_path, "global_routing", grt_slow_rc_path, 1.0),
                                                   ("routed", routed_path, "extracted", routed_slow_rc_path, SLOW_SCALE)):
    settings = dict(os.environ, ODB=str(database), PARASITICS=parasitics, CLOCKS="propagated", CAP_SCALE=str(scale),
                    LAYER_RC=str(rc_path), SLACK_FILE=str(work / f"{name}.slack"),
                    SPEF_FILE=str(work / f"{name}.spef"))
    (work / f"{name}.slack").unlink(missing_ok=True)
    log = open(work / f"{name}.log", "w")
    sessions[name] = subprocess.Popen(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/endpoint_slack.tcl"],
                                    env=settings, stdout=log, stderr=subprocess.STDOUT)

# ROUTED DATABASE
tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {routed_path}")
block = design.getBlock()
microns = 1.0 / block.getDbUnitsPerMicron()
nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire()]

# ESTIMATE FROM ROUTED LENGTH
per_micron = {}
for match in re.finditer(r"set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)", layer_rc_path.read_text()):
    per_micron[match[1]] = float(match[2]) * 1000.0  # pF/um to fF/um

# The length of a wire is that of its centre line between points, as the
# router reports it. Patches (RECT) are left out.
length = {}
decoder = odb.dbWireDecoder()
for net in nets:
    decoder.begin(net.getWire())
    layer = None
    last = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if step == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            if last is not None:
                length[layer] = length.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) * microns
            last = (point[0], point[1])
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            top = via.getTopLayer().getName()
            layer = via.getBottomLayer().getName() if layer == top else top

# OPENRCX BY LAYER
# Segments are not merged, so every resistor stands on one shape and its
# capacitance, ground and coupling, belongs to that shape's layer.
design.evalTclString("define_process_corner -ext_model_index 0 X")
design.evalTclString(f"extract_parasitics -ext_model_file {rules} -max_res 0 -no_merge_via_res")
extracted = {}
net_total = 0.0
shape = odb.dbShape()
for net in nets:
    wire = net.getWire()
    net_total += net.getTotalCapacitance(0, True)
    for segment in net.getRSegs():
        capacitance = segment.getCapacitance(0, 1.0)
        if capacitance == 0.0:
            continue
        wire.getShape(segment.getShapeId(), shape)
        layer = "vias" if shape.isVia() else shape.getTechLayer().getName()
        extracted[layer] = extracted.get(layer, 0.0) + capacitance
total = sum(extracted.values())
if total == 0.0 or not length:
    fail(f"{routed_path} has no extracted wire")
    finish()

say()
say(f"{len(nets)} routed nets, OpenRCX total {total / 1000:.2f} pF "
    f"(nets' own totals {net_total / 1000:.2f} pF)")
say()
say(f"{'layer':8} {'length':>10} {'layer RC':>10} {'estimate':>10} {'OpenRCX':>10} {'OpenRCX':>10} "
    f"{'share':>7} {'estimate':>9}")
say(f"{'':8} {'(mm)':>10} {'(fF/um)':>10} {'(pF)':>10} {'(pF)':>10} {'(fF/um)':>10} {'':>7} {'- RCX':>9}")
for layer in sorted(set(length) | set(extracted), key=lambda name: (name == "vias", name)):
    microns_routed = length.get(layer, 0.0)
    found = extracted.get(layer, 0.0)
    share = found / total
    if layer == "vias":
        say(f"{layer:8} {'':>10} {'':>10} {'':>10} {found / 1000:10.2f} {'':>10} {share:7.1%}")
        continue
    if layer not in per_micron:
        fail(f"{layer} carries wire but {layer_rc_path.name} gives it no capacitance")
        continue
    estimate = microns_routed * per_micron[layer]
    effective = found / microns_routed if microns_routed else 0.0
    error = (estimate - found) / found if found else 0.0
    say(f"{layer:8} {microns_routed / 1000:10.1f} {per_micron[layer]:10.4f} {estimate / 1000:10.2f} "
        f"{found / 1000:10.2f} {effective:10.4f} {share:7.1%} {error:+9.1%}")
    if share >= SHARE and abs(error) > CAP_LIMIT:
        fail(f"{layer} capacitance is estimated {error:+.1%} from OpenRCX, more than {CAP_LIMIT:.0%}")
estimate_total = sum(length[layer] * per_micron.get(layer, 0.0) for layer in length)
say(f"{'total':8} {sum(length.values()) / 1000:10.1f} {'':>10} {estimate_total / 1000:10.2f} {total / 1000:10.2f} "
    f"{'':>10} {'':>7} {(estimate_total - total) / total:+9.1%}")

# ENDPOINTS
stopped = [name for name, session in sessions.items() if session.wait() != 0 or not (work / f"{name}.slack").is_file()]
for name in stopped:
    fail(f"the {name} slack run stopped, see {work / name}.log")
if stopped:
    finish()
spef = (work / "routed.spef").read_text()
unit = {"PF": 1000.0, "FF": 1.0}[re.search(r"^\*C_UNIT 1 (\S+)", spef, re.M)[1]]
default_total = sum(float(value) for value in re.findall(r"^\*D_NET \S+ (\S+)", spef, re.M)) * unit / SLOW_SCALE
say(f"default extraction (merged segments) total {default_total / 1000:.2f} pF")
slacks = {}
for name in sessions:
    slacks[name] = dict((pin, float(slack)) for pin, slack in
                        (row.split() for row in (work / f"{name}.slack").read_text().splitlines()))
worst = sorted(slacks["grt"], key=slacks["grt"].get)[:WORST]
if len(worst) < WORST:
    fail(f"only {len(worst)} constrained endpoints after global route")
missing = [pin for pin in worst if pin not in slacks["routed"]]
for pin in missing[:5]:
    fail(f"{pin} is not timed on the routed database")
differences = sorted((slacks["routed"][pin] - slacks["grt"][pin], pin) for pin in worst if pin in slacks["routed"])

say()
say(f"setup slack of the {len(worst)} worst endpoints after global route, slow corner, "
    f"OpenRCX minus global-route estimate")
say(f"worst slack: global route {slacks['grt'][worst[0]]:.3f} ns, "
    f"extracted {min(slacks['routed'].values()):.3f} ns")
say(f"difference: least {differences[0][0] * 1000:+.0f} ps, median {differences[len(differences) // 2][0] * 1000:+.0f} ps, "
    f"most {differences[-1][0] * 1000:+.0f} ps")
say()
say(f"{'difference (ps)':>20} {'endpoints':>10}")
edges = [round(-SLACK_LIMIT + BIN * step, 3) for step in range(int(round(2 * SLACK_LIMIT / BIN)) + 1)]
say(f"{'below ' + format(-SLACK_LIMIT * 1000, '.0f'):>20} {sum(1 for value, _ in differences if value < edges[0]):10}")
for low, high in zip(edges, edges[1:]):
    count = sum(1 for value, _ in differences if low <= value < high)
    say(f"{f'{low * 1000:+.0f} to {high * 1000:+.0f}':>20} {count:10}")
say(f"{'from ' + format(SLACK_LIMIT * 1000, '+.0f'):>20} {sum(1 for value, _ in differences if value >= edges[-1]):10}")
say()
beyond = [(value, pin) for value, pin in differences if abs(value) > SLACK_LIMIT]
for value, pin in beyond[:10]:
    say(f"  {pin}: global route {slacks['grt'][pin]:.3f} ns, extracted {slacks['routed'][pin]:.3f} ns")
if beyond:
    fail(f"{len(beyond)} of the {len(worst)} endpoints differ from extraction by more than {SLACK_LIMIT * 1000:.0f} ps")
finish()
