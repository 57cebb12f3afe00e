import fnmatch
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

import odb

# The model is cut from the same extracted delays as the flat timing, so what
# remains is the interpolation of its load tables at the port load and its
# scalar checks, a few picoseconds each. 20 ps is 0.25% of the core_clk period
# and well under the 50 ps hold uncertainty.
TOLERANCE = 0.020
ARRIVAL_TOLERANCE = 0.001
INPUT_GROUPS = ["fill_*", "req_ready", "recon_ready", "cmd_*", "coef_ready", "*_rst_n", "scan_*", "test_mode"]
OUTPUT_GROUPS = ["fill_ready", "req_*", "recon_*", "cmd_ready", "coef_*", "scan_out*"]
# Resets and scan ports are bounded by set_max_delay in functional mode,
# which leaves out clock latency, so their model arcs have no flat figure.
BOUNDED_GROUPS = {"*_rst_n", "scan_*", "test_mode", "scan_out*"}

design = os.environ["DESIGN"]
views = Path(os.environ["VIEWS"])
database_path = Path(os.environ["VIEW_ODB"])
lef_path = Path(os.environ.get("LEF", views / f"{design}.lef"))
corners = os.environ.get("CORNERS", "slow fast").split()
libraries = {corner: Path(os.environ.get(f"{corner.upper()}_LIB", views / f"{design}_{corner}.lib")) for corner in corners}
parasitics = {corner: views / f"{design}_{corner}.spef" for corner in corners}
sdc_path = views / f"{design}_func.sdc"
report_path = Path(os.environ.get("REPORT", views / "check_views.rpt"))
work = report_path.parent / report_path.stem
threads = max(1, int(os.environ.get("NUM_THREADS", "4")) // len(corners))

lines = []
faults = []


def say(text=""):
    print(text)
    lines.append(text)


def fail(message):
    faults.append(message)
    say(f"FAIL {message}")


def finish():
    say("VIEWS CHECK " + (f"FAIL: {len(faults)} faults" if faults else "PASS"))
    report_path.parent.mkdir(parents=True, exist_ok=True)
    report_path.write_text("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


def group_of(name, groups):
    return next((group for group in groups if fnmatch.fnmatchcase(name, group)), None)


# LEF ABSTRACT
def read_lef(path):
    macros = {}
    pins = {}
    units = None
    macro = pin = layer = None
    section = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        key = words[0]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "FOREIGN", "CLASS", "SHAPE") or \
                (key == "END" and words[1:2] in (["UNITS"], ["LIBRARY"])):
            continue
        if key == "DATABASE" and words[1] == "MICRONS":
            units = int(words[2])
        elif key == "MACRO":
            macro = words[1]
            macros[macro] = None
        elif key == "SIZE" and macro and words[2] == "BY":
            macros[macro] = (float(words[1]), float(words[3]))
        elif key == "PIN" and macro:
            pin = words[1]
            if pin in pins:
                fail(f"LEF line {number} repeats pin {pin}")
            pins[pin] = {"direction": None, "use": None, "rects": []}
        elif key == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key in ("PORT", "OBS"):
            section = key
        elif key == "LAYER" and section:
            layer = words[1]
        elif key == "RECT" and section and layer and len(words) == 6:
            if section == "PORT":
                pins[pin]["rects"].append((layer, *(float(value) for value in words[1:5])))
        elif key == "END" and len(words) == 1 and section:
            section = layer = None
        elif key == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif key == "END" and len(words) == 2 and words[1] == macro:
            macro = None
        else:
            fail(f"LEF line {number} is not understood: {raw.strip()}")
    return units, macros, pins


def edges_of(box, die):
    found = set()
    if box[0] == die[0]:
        found.add("west")
    if box[2] == die[2]:
        found.add("east")
    if box[1] == die[1]:
        found.add("south")
    if box[3] == die[3]:
        found.add("north")
    return found or {"core"}


def check_lef(block):
    units, macros, pins = read_lef(lef_path)
    microns = block.getDbUnitsPerMicron()
    die_rect = block.getDieArea()
    die = (0, 0, die_rect.dx(), die_rect.dy())
    origin = (die_rect.xMin(), die_rect.yMin())
    if units is None:
        fail(f"{lef_path} gives no database units")
        return
    if list(macros) != [design]:
        fail(f"{lef_path} holds the macros {list(macros)}, not {design} alone")
        return
    size = macros[design]
    die_size = (die_rect.dx() / microns, die_rect.dy() / microns)
    if size is None or any(abs(size[i] - die_size[i]) * microns >= 1 for i in range(2)):
        fail(f"LEF SIZE is {size}, the die {die_size[0]:.2f} x {die_size[1]:.2f} um")

    def to_database(value):
        return round(value * microns)

    counts = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name not in pins:
            fail(f"pin {name} is not in the LEF")
            continue
        pin = pins.pop(name)
        use = "SIGNAL" if bterm.getSigType() == "CLOCK" else bterm.getSigType()
        if pin["direction"] != bterm.getIoType():
            fail(f"pin {name} is {pin['direction']} in the LEF, {bterm.getIoType()} in the database")
        if pin["use"] != use:
            fail(f"pin {name} has USE {pin['use']} in the LEF, {use} in the database")
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), box.xMin() - origin[0], box.yMin() - origin[1],
                            box.xMax() - origin[0], box.yMax() - origin[1]))
        drawn = {(layer, *(to_database(value) for value in values)) for layer, *values in pin["rects"]}
        if not shapes:
            fail(f"pin {name} has no shape in the database")
            continue
        database_edges = set().union(*(edges_of(shape[1:], die) for shape in shapes))
        lef_edges = set().union(*(edges_of(shape[1:], die) for shape in drawn)) if drawn else set()
        database_layers = {shape[0] for shape in shapes}
        lef_layers = {shape[0] for shape in drawn}
        if lef_edges != database_edges:
            fail(f"pin {name} is on the {' '.join(sorted(lef_edges)) or 'no'} edge in the LEF, "
                 f"{' '.join(sorted(database_edges))} in the database")
        if lef_layers != database_layers:
            fail(f"pin {name} is on {' '.join(sorted(lef_layers)) or 'no layer'} in the LEF, "
                 f"{' '.join(sorted(database_layers))} in the database")
        if drawn != shapes and lef_edges == database_edges and lef_layers == database_layers:
            fail(f"pin {name} has {len(drawn)} shapes in the LEF that differ from its {len(shapes)} in the database")
        for edge in database_edges:
            for layer in database_layers:
                counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    for name in pins:
        fail(f"pin {name} is in the LEF but not in the database")
    say(f"LEF {lef_path}: SIZE {size[0]} x {size[1]} um, die {die_size[0]:.2f} x {die_size[1]:.2f} um")
    say("pins by edge and layer: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items())))


# TIMING SESSIONS
def run_timing(corner, side, settings, tool):
    figures = work / f"{side}_{corner}.figures"
    figures.unlink(missing_ok=True)
    log = work / f"{side}_{corner}.log"
    environment = dict(os.environ, CORNER=corner, SIDE=side, FIGURES=str(figures), **settings)
    command = [tool, "-no_init", "-exit"] + (["-threads", str(threads)] if tool == "openroad" else []) + \
        ["scripts/view_timing.tcl"]
    with open(log, "w") as output:
        process = subprocess.Popen(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    return process, figures, log


def read_figures(corner, side, figures, log, process):
    if process.wait() != 0 or "VIEW TIMING DONE" not in log.read_text() or not figures.is_file():
        fail(f"the {side} timing at the {corner} corner stopped, see {log}")
        return None
    found = {"reference": {}, "input": {}, "output": {}, "pin": set()}
    for number, row in enumerate(figures.read_text().splitlines(), 1):
        words = row.split()
        if words[0] == "reference" and len(words) == 4:
            found["reference"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "pin" and len(words) == 3:
            found["pin"].add((words[1], words[2]))
        elif words[0] in ("input", "output") and len(words) == 4 and words[3] in ("none", "bound"):
            found[words[0]][(words[1], words[2])] = words[3]
        elif words[0] in ("input", "output") and len(words) == 5:
            found[words[0]][(words[1], words[2])] = (float(words[3]), float(words[4]))
        else:
            fail(f"{figures} line {number} is not understood: {row}")
    return found


# WRAPPER AROUND THE MODEL
def write_wrapper(block, path):
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
        base, index = (match[1], int(match[2])) if match else (bterm.getName(), None)
        direction = {"INPUT": "input", "OUTPUT": "output"}[bterm.getIoType()]
        ports.setdefault(base, [direction, []])[1].append(index)
    text = [f"module {design}_wrapper ({', '.join(ports)});"]
    for base, (direction, indices) in ports.items():
        width = f" [{max(indices)}:{min(indices)}]" if indices[0] is not None else ""
        text.append(f"  {direction}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in ports)
    text.append(f"  {design} u_block ({connections});")
    text.append("endmodule")
    path.write_text("\n".join(text) + "\n")


# Clocks, uncertainty, derates and loads are taken from the block's func
# view as written. Each port delay's reference pin is replaced by the clock
# arrival that the block measured at the same corner. Exceptions name inner
# objects and are left out, and so are the port drivers.
KEPT = ("create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_timing_derate", "set_load",
        "set_case_analysis")
LEFT_OUT = ("set_driving_cell", "set_max_delay", "set_false_path", "set_max_fanout",
            "set_multicycle_path", "set_disable_timing", "current_design", "set", "set_units")


def write_wrapper_sdc(references, path):
    statements = []
    for raw in sdc_path.read_text().splitlines():
        if statements and statements[-1].endswith("\\"):
            statements[-1] = statements[-1][:-1] + " " + raw.strip()
        else:
            statements.append(raw.strip())
    text = []
    for statement in statements:
        if not statement or statement.startswith("#"):
            continue
        command = statement.split()[0]
        if command in KEPT:
            text.append(statement)
        elif command in ("set_input_delay", "set_output_delay"):
            reference = re.search(r" -reference_pin \[get_pins \{[^}]*\}\]", statement)
            clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", statement)
            side = "max" if " -max" in statement else "min" if " -min" in statement else None
            value = re.match(r"\S+ (-?[\d.]+) ", statement)
            if reference is None:
                text.append(statement)
                continue
            if clock is None or value is None or clock[1] not in references:
                fail(f"{sdc_path.name} port delay is not understood: {statement[:120]}")
                continue
            late, early = references[clock[1]]
            rest = statement.replace(reference[0], "")[value.end(1):]
            for side in [side] if side else ["max", "min"]:
                if command == "set_input_delay":
                    shift = late if side == "max" else early
                else:
                    shift = -early if side == "max" else -late
                flag = "" if f" -{side}" in rest else f" -{side}"
                text.append(f"{command} {float(value[1]) + shift:.4f}{flag}{rest}")
        elif command in LEFT_OUT:
            continue
        else:
            fail(f"{sdc_path.name} statement is not understood: {statement[:120]}")
    path.write_text("\n".join(text) + "\n")


# COMPARISON
FIGURE_NAMES = {"setup": "setup slack", "hold": "hold slack", "clock_to_output": "clock-to-output"}


def compare(corner, block_figures, model_figures, ports):
    rows = []
    for direction, groups in (("input", INPUT_GROUPS), ("output", OUTPUT_GROUPS)):
        checks = ("setup", "hold") if direction == "input" else ("clock_to_output",)
        for group in groups:
            members = [name for name in ports[direction] if group_of(name, groups) == group]
            if not members:
                continue
            for check in checks:
                compared = []
                kinds = set()
                for name in members:
                    block_value = block_figures[direction].get((name, check))
                    model_value = model_figures[direction].get((name, check))
                    if block_value is None or model_value is None:
                        fail(f"{name} has no {FIGURE_NAMES[check]} in the "
                             f"{'block' if block_value is None else 'model'} timing at {corner}")
                        continue
                    if group in BOUNDED_GROUPS:
                        kinds.add(block_value if isinstance(block_value, str) else "timed")
                        continue
                    if isinstance(block_value, str) or isinstance(model_value, str):
                        if block_value != model_value:
                            fail(f"{name} {FIGURE_NAMES[check]} at {corner} is {block_value} in the block, "
                                 f"{model_value} in the model")
                        kinds.add(block_value if isinstance(block_value, str) else model_value)
                        continue
                    if direction == "input" and abs(block_value[1] - model_value[1]) > ARRIVAL_TOLERANCE:
                        fail(f"{name} arrives at {model_value[1]:.3f} ns in the wrapper, "
                             f"{block_value[1]:.3f} ns in the block, at {corner}")
                    compared.append((name, block_value[0], model_value[0]))
                if group in BOUNDED_GROUPS:
                    rows.append((corner, group, FIGURE_NAMES[check], None, None, 0, None,
                                 "not compared, block " + "/".join(sorted(kinds))))
                    continue
                if not compared:
                    fail(f"{group} has no {FIGURE_NAMES[check]} to compare at {corner}")
                    rows.append((corner, group, FIGURE_NAMES[check], None, None, 0, None, "FAIL"))
                    continue
                pick = max if check == "clock_to_output" else min
                block_worst = pick(value for _, value, _ in compared)
                model_worst = pick(value for _, _, value in compared)
                name, block_value, model_value = max(compared, key=lambda item: abs(item[2] - item[1]))
                difference = model_value - block_value
                note = "" if not kinds else f"{len(members) - len(compared)} untimed"
                verdict = "ok" if abs(difference) <= TOLERANCE else "FAIL"
                if verdict == "FAIL":
                    fail(f"{name} {FIGURE_NAMES[check]} at {corner} is {model_value:.3f} ns in the model, "
                         f"{block_value:.3f} ns in the block ({difference * 1000:+.0f} ps)")
                rows.append((corner, group, FIGURE_NAMES[check], block_worst, model_worst, len(compared),
                             difference, f"{verdict} {note}".strip()))
    return rows


try:
    for path in [database_path, lef_path, sdc_path] + list(libraries.values()) + list(parasitics.values()):
        if not path.is_file():
            fail(f"{path} is missing")
    if faults:
        finish()
    work.mkdir(parents=True, exist_ok=True)

    database = odb.dbDatabase.create()
    odb.read_db(database, str(database_path))
    block = database.getChip().getBlock()
    say(f"database {database_path}")
    check_lef(block)

    ports = {"input": [], "output": []}
    clocks = {"core_clk", "fs_clk"}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or name in clocks:
            continue
        direction = bterm.getIoType().lower()
        groups = INPUT_GROUPS if direction == "input" else OUTPUT_GROUPS
        if group_of(name, groups) is None:
            fail(f"port {name} belongs to no {direction} group")
        ports[direction].append(name)
    wrapper = work / f"{design}_wrapper.v"
    write_wrapper(block, wrapper)

    # Both corners' flat sessions run together, then each model in turn.
    sessions = {corner: run_timing(corner, "block", {"VIEW_ODB": str(database_path),
                                                     "SPEF": str(parasitics[corner])}, "openroad")
                for corner in corners}
    rows = []
    for corner in corners:
        block_figures = read_figures(corner, "block", sessions[corner][1], sessions[corner][2], sessions[corner][0])
        if block_figures is None:
            continue
        missing = [clock for clock in clocks if clock not in block_figures["reference"]]
        if missing:
            fail(f"the block timing at {corner} measured no reference arrival for {' '.join(missing)}")
            continue
        wrapper_sdc = work / f"wrapper_{corner}.sdc"
        write_wrapper_sdc(block_figures["reference"], wrapper_sdc)
        process, figures, log = run_timing(corner, "model", {"MODEL_LIB": str(libraries[corner]),
                                                             "WRAPPER": str(wrapper),
                                                             "WRAPPER_SDC": str(wrapper_sdc)}, "sta")
        model_figures = read_figures(corner, "model", figures, log, process)
        if model_figures is None:
            continue
        expected = {(name, "input") for name in ports["input"] + sorted(clocks)} | \
            {(name, "output") for name in ports["output"]}
        pins = {pin for pin in model_figures["pin"] if pin[0] not in ("VDD", "VSS")}
        for name, direction in sorted(expected - pins):
            fail(f"the {corner} model has no {direction} pin {name}")
        for name, direction in sorted(pins - expected):
            fail(f"the {corner} model has a pin {name} ({direction}) that the block has not")
        rows += compare(corner, block_figures, model_figures, ports)

    say()
    say(f"port figures, flat block against its model, tolerance {TOLERANCE * 1000:.0f} ps")
    say(f"{'corner':7} {'group':12} {'figure':16} {'block':>8} {'model':>8} {'ports':>6} {'largest':>8}  verdict")
    say(f"{'':7} {'':12} {'':16} {'(ns)':>8} {'(ns)':>8} {'':>6} {'(ps)':>8}")
    for corner, group, figure, block_worst, model_worst, count, difference, verdict in rows:
        block_text = f"{block_worst:8.3f}" if block_worst is not None else f"{'':8}"
        model_text = f"{model_worst:8.3f}" if model_worst is not None else f"{'':8}"
        difference_text = f"{difference * 1000:+8.0f}" if difference is not None else f"{'':8}"
        say(f"{corner:7} {group:12} {figure:16} {block_text} {model_text} {count:6} {difference_text}  {verdict}")
except Exception:
    fail(f"the check stopped: {traceback.format_exc().strip().splitlines()[-1]}")
finish()
