#!/bin/bash
set -u
cd "$(dirname "$0")/.."

LIMIT_PERCENT=90

out=${COVERAGE_DIR:-build/coverage}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "COVERAGE FAIL $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in verilator verilator_coverage make python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
verilator --version
[ -f design.json ] || fail "design.json not found"
design() {
  python3 -c "import json; design = json.load(open('design.json')); $1" 2> /dev/null
}
rtl=$(design 'print(" ".join(design["files"]))') || fail "no RTL files in design.json"
bench=$(design 'print(" ".join(design["bench"]["files"]))') || fail "no bench files in design.json"
top=$(design 'print(design["bench"]["top"])') || fail "no bench top in design.json"
seconds=$(design 'print(int(design["bench"]["seconds"]))') || fail "no bench time-out in design.json"
period=$(design 'print(design["clocks"][0]["period_ns"])') || fail "no clock period in design.json"
macros=$(design 'print(" ".join(design["macros"]))') || fail "no macros in design.json"

models="tests/scan/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
  models="$models $sram/$macro.v"
done
for file in $models $rtl $bench; do
  [ -f "$file" ] || fail "$file not found"
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# Each argument names one run by its plusargs, in place of the runs of design.json.
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$out/runs.txt"
else
  design 'print("\n".join(design["bench"]["plusargs"]))' > "$out/runs.txt" || fail "no bench runs in design.json"
fi
[ -s "$out/runs.txt" ] || fail "no bench runs"

# BUILD
# The sign-off build adds --output-split-cfuncs 1000, with which Verilator
# 5.046 splits the bench's initial block and loses the declaration of a
# trigger variable, so the C++ does not compile. It is left out here.
timeout 600 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
  --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 3 --coverage-line \
  -Itb -Irtl -I. --Mdir "$out/obj" $models $rtl $bench > "$out/build.log" 2>&1 \
  || fail "Verilator build failed, see $out/build.log"
timeout 1200 make -s -C "$out/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
  || fail "C++ compile failed, see $out/compile.log"
[ -x "$out/obj/bench" ] || fail "no bench binary in $out/obj"

# RUNS
# A run passes when the bench's last line, before Verilator's own report
# lines, is BENCH PASS.
failed=""
while IFS= read -r plusargs; do
  name=$(echo $plusargs | sed 's/^+//; s/ +/,/g; s|/|_|g')
  run_start=$(date +%s.%N)
  timeout $seconds "$out/obj/bench" +verilator+seed+1 +verilator+coverage+file+"$out/$name.dat" \
    $plusargs +period_ns=$period < /dev/null > "$out/$name.log" 2>&1
  status=$?
  run_seconds=$(echo "$(date +%s.%N) $run_start" | awk '{ printf "%.1f", $1 - $2 }')
  last=$(grep -v '^- ' "$out/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    result="timed out after $seconds s"
  elif [ $status -ne 0 ]; then
    result="stopped with status $status"
  elif [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$out/$name.log"; then
    result="${last:-no output}"
  elif [ ! -s "$out/$name.dat" ]; then
    result="wrote no coverage"
  else
    result="BENCH PASS"
  fi
  echo "run $name: $result in $run_seconds s"
  [ "$result" = "BENCH PASS" ] || failed="$failed $name"
done < "$out/runs.txt"
[ -z "$failed" ] || fail "run${failed} did not pass, see $out"

# MERGE
timeout 300 verilator_coverage --write "$out/merged.dat" "$out"/*.dat > "$out/merge.log" 2>&1 \
  || fail "verilator_coverage merge failed, see $out/merge.log"
[ -s "$out/merged.dat" ] || fail "no merged coverage in $out/merged.dat"
echo "run time $(( $(date +%s) - start )) s"

# FIGURES
# Counted from the merged points rather than from --write-info, whose DA
# record marks a line reached when only an implied else on it was taken,
# and whose BRDA records hold every point of every instance, blocks too.
# Points are merged over instances and parameter sets by file, line, column
# and kind. A line is reached when a reached point spans it. A branch is an
# arm of an if or ?: (an implied else too) or a case item.
python3 - "$out/merged.dat" "$out/uncovered.txt" $LIMIT_PERCENT $rtl <<'EOF' 2>&1 | tee "$out/figures.txt"
import sys
from collections import defaultdict

merged, uncovered_file, limit, *rtl_files = sys.argv[1:]
limit = float(limit)
rtl_files = set(rtl_files)
arms = {"if", "else", "elsif", "case", "cond_then", "cond_else"}


def verdict(reason=None):
    print(f"COVERAGE FAIL {reason}" if reason else "COVERAGE PASS")
    sys.exit(1 if reason else 0)


# POINTS
line_counts = defaultdict(int)
branch_counts = defaultdict(int)
with open(merged) as stream:
    for number, record in enumerate(stream, 1):
        record = record.rstrip("\n")
        if record.startswith("# SystemC::Coverage-"):
            continue
        try:
            if not record.startswith("C '"):
                raise ValueError
            text, count = record[3:].rsplit("' ", 1)
            count = int(count)
            fields = dict(pair.split("\x02", 1) for pair in text.split("\x01")[1:])
            source = fields["f"]
            line = int(fields["l"])
            column = int(fields["n"])
            kind = fields["o"]
            if fields["t"] not in ("line", "branch") or kind not in arms | {"block"}:
                raise ValueError
            spans = []
            for part in filter(None, fields.get("S", "").split(",")):
                first, _, last = part.partition("-")
                spans.append((int(first), int(last or first)))
        except (KeyError, ValueError):
            verdict(f"unparsed record at {merged} line {number}")
        if source not in rtl_files:
            continue

        for first, last in spans:
            for span_line in range(first, last + 1):
                line_counts[(source, span_line)] += count
        if kind in arms:
            branch_counts[(source, line, column, kind)] += count

# TOTALS
uncovered = [f"{source}:{line} line" for (source, line), count in sorted(line_counts.items()) if count == 0]
uncovered += [f"{source}:{line}:{column} {kind}" for (source, line, column, kind), count in sorted(branch_counts.items())
              if count == 0]
with open(uncovered_file, "w") as stream:
    stream.write("".join(item + "\n" for item in uncovered))

reasons = []
for figure, counts, unit in (("line", line_counts, "lines"), ("branch", branch_counts, "arms")):
    total = len(counts)
    if total == 0:
        reasons.append(f"no {figure} points in the RTL")
        continue
    reached = sum(1 for count in counts.values() if count > 0)
    percent = 100.0 * reached / total
    files = len({key[0] for key in counts})
    print(f"{figure} coverage {percent:.1f}% ({reached} of {total} {unit} in {files} RTL files)")
    if percent < limit:
        reasons.append(f"{figure} coverage {percent:.1f}% is below {limit:g}%")
print(f"not reached: {len(uncovered)}, listed in {uncovered_file}")
verdict(", ".join(reasons))
EOF
status=${PIPESTATUS[0]}
tail -1 "$out/figures.txt" | grep -q '^COVERAGE \(PASS\|FAIL\)' || fail "figures not read, see $out/figures.txt"
exit $status
