import csv
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

GUARD = 0.050
STEP = 0.010
RUNS = 4
CRITICAL = 1000

results = Path(os.environ["RESULTS"])
table_path = Path(os.environ.get("MARGINS", "doc/stage_margins.csv"))
report_path = Path(os.environ.get("REPORT", results / "stage_margins.rpt"))
layer_rc_path = Path(os.environ.get("LAYER_RC", Path(os.environ["SETUP_DIR"]) / "layer_rc_slow.tcl"))
grt_layer_rc_path = Path(os.environ.get("GRT_LAYER_RC",
                                        Path(os.environ["SETUP_DIR"]) / "layer_rc_global_route_slow.tcl"))
work = report_path.parent / report_path.stem
work.mkdir(parents=True, exist_ok=True)

# STAGES
# Every stage is timed at sign-off's slow corner, which raises every
# capacitance by 12% (max RC): the estimates through the flow's slow layer
# RC, the extracted databases by scaling OpenRCX's result.
stages = [
    ("placement", Path(os.environ.get("PLACE_ODB", results / "5_place.odb")), "placement", "ideal", 1.0),
    ("clock tree", Path(os.environ.get("CTS_ODB", results / "6_cts.odb")), "placement", "propagated", 1.0),
    ("global route", Path(os.environ.get("GRT_ODB", results / "7_grt.odb")), "global_routing", "propagated", 1.0),
    ("detailed route", Path(os.environ.get("ROUTE_ODB", results / "8_route.odb")), "extracted", "propagated", 1.12),
]
final = ("final", Path(os.environ.get("FINAL_ODB", results / "6_final.odb")), "extracted", "propagated", 1.12)

lines = []
faults = []


def say(text=""):
    print(text)
    lines.append(text)


def fail(message):
    faults.append(message)
    say(f"FAIL {message}")


def finish():
    say("STAGE MARGINS " + (f"FAIL: {len(faults)} faults" if faults else "PASS"))
    report_path.write_text("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


def slack_file(stage):
    return work / (stage[0].replace(" ", "_") + ".slack")


def time_stage(stage):
    name, database, parasitics, clocks, scale = stage
    slack_file(stage).unlink(missing_ok=True)
    settings = dict(os.environ, ODB=str(database), PARASITICS=parasitics, CLOCKS=clocks, CAP_SCALE=str(scale),
                    LAYER_RC=str(grt_layer_rc_path if parasitics == "global_routing" else layer_rc_path),
                    SLACK_FILE=str(slack_file(stage)),
                    SPEF_FILE=str(slack_file(stage).with_suffix(".spef")))
    with open(slack_file(stage).with_suffix(".log"), "w") as log:
        return subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/endpoint_slack.tcl"],
                              env=settings, stdout=log, stderr=subprocess.STDOUT).returncode


for path in [stage[1] for stage in stages] + [final[1], table_path, layer_rc_path, grt_layer_rc_path]:
    if not path.is_file():
        fail(f"{path} is missing")
if faults:
    finish()

claimed = {row["stage"]: row for row in csv.DictReader(table_path.open())}
for stage in stages:
    if stage[0] not in claimed:
        fail(f"{table_path} has no margin for {stage[0]}")
if faults:
    finish()

# SLACK AT EVERY STAGE
with ThreadPoolExecutor(RUNS) as pool:
    codes = dict(zip([stage[0] for stage in stages + [final]], pool.map(time_stage, stages + [final])))
slacks = {}
for stage in stages + [final]:
    if codes[stage[0]] != 0 or not slack_file(stage).is_file():
        fail(f"the {stage[0]} run stopped, see {slack_file(stage).with_suffix('.log')}")
        continue
    rows = (row.split() for row in slack_file(stage).read_text().splitlines())
    slacks[stage[0]] = {pin: float(slack) for pin, slack in rows}
if faults:
    finish()

ending = slacks["final"]
failing = sorted(pin for pin, slack in ending.items() if slack < 0.0)
say(f"final {final[1]}: {len(ending)} endpoints, worst {min(ending.values()):.3f} ns, {len(failing)} failing, "
    f"slow corner, OpenRCX times {final[4]}")
say(f"margin table {table_path}, guard {GUARD * 1000:.0f} ps")
say(f"optimism is stage slack minus final slack, the largest over every endpoint and over the final's "
    f"{CRITICAL} worst")
say()
critical = set(sorted(ending, key=ending.get)[:CRITICAL]) | set(failing)

# MARGINS
say(f"{'stage':15} {'database':38} {'endpoints':>9} {'worst':>7} {'optimism':>9} {'worst':>7} {'margin':>7} "
    f"{'table':>7} {'met':>6} {'fail':>5}")
say(f"{'':15} {'':38} {'':>9} {'':>7} {'':>9} {CRITICAL:>7} {'':>7} {'':>7} {'':>6} {'':>5}")
say(f"{'':15} {'':38} {'':>9} {'(ns)':>7} {'(ns)':>9} {'(ns)':>7} {'(ns)':>7} {'(ns)':>7} {'':>6} {'':>5}")
derived = []
for name, database, parasitics, clocks, scale in stages:
    own = slacks[name]
    common = [pin for pin in own if pin in ending]
    optimism, at = max((own[pin] - ending[pin], pin) for pin in common)
    near = max((own[pin] - ending[pin] for pin in common if pin in critical), default=optimism)
    margin = round(math.ceil(round((optimism + GUARD) / STEP, 6)) * STEP, 3)
    table = float(claimed[name]["margin_ns"])
    met = [pin for pin in common if own[pin] >= table]
    broken = [pin for pin in met if ending[pin] < 0.0]
    say(f"{name:15} {str(database):38} {len(common):9} {min(own.values()):7.3f} {optimism:9.3f} {near:7.3f} "
        f"{margin:7.2f} {table:7.2f} {len(met):6} {len(broken):5}")
    say(f"{'':15} largest at {at}")
    derived.append({"stage": name, "database": database.name, "parasitics": parasitics.replace("_", " "),
                    "clocks": clocks, "endpoints": len(common), "optimism_ns": f"{optimism:.3f}",
                    "worst_optimism_ns": f"{near:.3f}", "guard_ns": f"{GUARD:.3f}", "margin_ns": f"{margin:.2f}"})
    if len(common) < len(ending) * 0.95:
        fail(f"{name} shares only {len(common)} of {len(ending)} final endpoints")
    for pin in broken[:5]:
        say(f"  {pin}: {name} {own[pin]:.3f} ns, final {ending[pin]:.3f} ns")
    if broken:
        fail(f"{len(broken)} endpoints met the {name} margin of {table:.2f} ns and fail after extraction")
    if table < margin:
        fail(f"the table's {name} margin of {table:.2f} ns is below this run's {margin:.2f} ns "
             f"(optimism {optimism:.3f} ns at {at}, guard {GUARD:.3f} ns)")

# DERIVED TABLE
with open(work / "stage_margins.csv", "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=list(derived[0]))
    writer.writeheader()
    writer.writerows(derived)
say()
say(f"derived table written to {work / 'stage_margins.csv'}")
finish()
