#!/usr/bin/env bash
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"

sweep=0
icarus=0
while [ $# -gt 0 ]; do
  case "$1" in
    --sweep) sweep=$2; shift 2 ;;
    --icarus) icarus=1; shift ;;
    *) echo "usage: $0 [--sweep N] [--icarus]" >&2; exit 2 ;;
  esac
done

build=build/refine_unit
mkdir -p "$build"
sources="rtl/refine.sv rtl/refine_row_fetch.sv rtl/refine_lanes.sv rtl/refine_sad_tree.sv rtl/refine_chroma.sv"

# CASES MATCH THEIR GENERATOR
python3 tests/unit/refine/make_cases.py --output "$build/cases" > /dev/null
diff -rq tests/cases/refine "$build/cases"

# BUILD
verilator --lint-only -Wall $sources > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module refine_tb \
  -Mdir "$build/obj" -o refine_tb $sources tests/unit/refine/refine_tb.sv > "$build/build.log" 2>&1

check() {
  local log=$1
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  [ -n "$summary" ] || { echo "no summary in $log"; return 1; }
  echo "$summary"
  [[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
}

# CASES
timeout 300 "$build/obj/refine_tb" > "$build/run.log" 2>&1 || true
grep -E '^FIGURE' "$build/run.log"
check "$build/run.log"

# A corrupted expectation must fail
timeout 300 "$build/obj/refine_tb" +corrupt > "$build/corrupt.log" 2>&1 || true
if check "$build/corrupt.log" > /dev/null; then
  echo "corrupted expectation was not detected"
  exit 1
fi

# RANDOM SWEEP
if [ "$sweep" -gt 0 ]; then
  python3 tests/unit/refine/make_cases.py --output "$build/sweep" --random "$sweep" --seed 11
  timeout 900 "$build/obj/refine_tb" +cases="$build/sweep" > "$build/sweep.log" 2>&1 || true
  check "$build/sweep.log"
fi

# FOUR-STATE RUN
if [ "$icarus" -eq 1 ]; then
  iverilog -g2012 -o "$build/refine_tb.vvp" $sources tests/unit/refine/refine_tb.sv
  timeout 600 vvp -n "$build/refine_tb.vvp" > "$build/icarus.log" 2>&1 || true
  check "$build/icarus.log"
fi
