#!/bin/bash
# Usage: scripts/idle_power.sh database.odb parasitics.spef|--estimate
set -u
cd "$(dirname "$0")/.."

LIMIT_PERCENT=15
MINIMUM_ANNOTATED_PERCENT=95
MINIMUM_EXTRACTED_PERCENT=99

database=${1:-}
spef=${2:-}
stage=$(basename "$(dirname "$database")")-$(basename "$database" .odb)
out=${IDLE_POWER_DIR:-build/idle_power/$stage}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export SETUP_DIR=${SETUP_DIR:-build/setup}
export TMPDIR=/tmp
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

fail() {
  echo "IDLE POWER FAIL $*"
  kill $(jobs -p) 2> /dev/null
  exit 1
}

# PARASITICS
# Stop without sign-off's extracted SPEF, since a ratio on estimated
# parasitics is not the figure that the limit applies to. A database before
# extraction is judged on estimates only when --estimate asks for them.
case $spef in
  --estimate)
    parasitics=estimate ;;
  "")
    fail "no SPEF given, pass the extracted typical SPEF of a sign-off run, or --estimate" ;;
  *)
    [ -f "$spef" ] || fail "$spef not found"
    [ -s "$spef" ] || fail "$spef is empty"
    parasitics=$spef ;;
esac

# TOOLS AND INPUTS
for tool in openroad yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$database" ] || fail "no database given"
for file in "$database" "$liberty" "$SETUP_DIR/layer_rc.tcl" tests/power/idle_power_tb.sv tests/scan/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $bench; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
echo "database $database"

# NETLIST
DATABASE=$database NETLIST=$out/netlist.v timeout 600 openroad -no_init -exit -threads 2 \
  scripts/idle_power_netlist.tcl > "$out/netlist.log" 2>&1
[ -s "$out/netlist.v" ] || fail "no netlist written from $database, see $out/netlist.log"

# CELL MODELS
timeout 120 yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || fail "cell models from $liberty, see $out/cells.log"
macro_files=""
for macro in $(grep -oE '^ *RM_IHPSG13_[0-9A-Za-z_]+' "$out/netlist.v" | sort -u); do
  [ -f "$sram/$macro.v" ] || fail "no model for $macro"
  macro_files="$macro_files $sram/$macro.v"
done

# BUILD
# Synthesis names most cells with a leading underscore, and the simulator
# leaves such scopes out of the SAIF unless told otherwise. Tracing every
# cell pin makes the C++ large, so it is compiled without optimization.
timeout 3600 verilator --binary --timing -j 4 --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-COMBDLY -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -DFUNCTIONAL --top-module idle_power_tb --Mdir "$out/obj" -o idle_power \
  "$out/cells.v" tests/scan/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $macro_files "$out/netlist.v" $bench tests/power/idle_power_tb.sv > "$out/build.log" 2>&1
build_status=$?
[ $build_status -eq 124 ] && fail "Verilator build timed out"
[ $build_status -eq 0 ] || fail "Verilator build, see $out/build.log"
mv "$out/obj/idle_power" "$out/idle_power"
rm -rf "$out/obj"

# SIMULATION
# Full load is two macroblock periods in the middle of the first row of the
# B picture, where fill, coarse search, refine and transform all work. Idle
# starts well after both resets are released.
declare -A plusargs=(
  [full_start]="+test=workload +stop=header1"
  [full_end]="+test=workload +stop=header3"
  [idle_start]="+test=idle +stop=cycle500"
  [idle_end]="+test=idle +stop=cycle3000"
)
declare -A runs
for run in "${!plusargs[@]}"; do
  timeout 900 "$out/idle_power" ${plusargs[$run]} +activity=$out/$run.saif > "$out/$run.log" 2>&1 &
  runs[$run]=$!
done
for run in "${!runs[@]}"; do
  wait ${runs[$run]}
  status=$?
  [ $status -eq 124 ] && fail "$run run timed out"
  [ $status -eq 0 ] || fail "$run run stopped with status $status, see $out/$run.log"
  first=$(grep -m1 -E '^(BENCH|WINDOW) FAIL' "$out/$run.log")
  [ -n "$first" ] && fail "$run run: $first"
  grep -q '^WINDOW STOP' "$out/$run.log" || fail "$run run ended before its stop point, see $out/$run.log"
done

# WINDOWS
declare -A cycles
for window in full idle; do
  python3 scripts/saif_window.py "$out/${window}_start.saif" "$out/${window}_end.saif" "$out/$window.saif" \
    > "$out/$window.window.log" 2>&1 || fail "$window window: $(tail -1 "$out/$window.window.log")"
  first_cycle=$(grep -oE 'core_clk cycle [0-9]+' "$out/${window}_start.log" | grep -oE '[0-9]+')
  last_cycle=$(grep -oE 'core_clk cycle [0-9]+' "$out/${window}_end.log" | grep -oE '[0-9]+')
  cycles[$window]=$((last_cycle - first_cycle))
  rm -f "$out/${window}_start.saif" "$out/${window}_end.saif"
done

# POWER
DATABASE=$database PARASITICS=$parasitics FULL_ACTIVITY=$out/full.saif IDLE_ACTIVITY=$out/idle.saif \
  timeout 1200 openroad -no_init -exit -threads 4 scripts/idle_power.tcl > "$out/power.log" 2>&1
power_status=$?
[ $power_status -eq 124 ] && fail "power analysis timed out"
[ $power_status -eq 0 ] || fail "power analysis stopped, $(grep -m1 '^Error' "$out/power.log"), see $out/power.log"
grep -E '^(core_clk port|clock power|parasitics)' "$out/power.log"
ratio=$(awk '/^RATIO/ { print $2 }' "$out/power.log")
[ -n "$ratio" ] || fail "no ratio in $out/power.log"

# REPORT
annotated=($(awk '/^saif / { print $2 }' "$out/power.log"))
unannotated=($(awk '/^unannotated / { print $2 }' "$out/power.log"))
[ ${#annotated[@]} -eq 2 ] && [ ${#unannotated[@]} -eq 2 ] || fail "no annotation counts in $out/power.log"
printf "%-6s %8s %10s %15s %18s %19s %11s\n" window cycles "clock mW" "sequential mW" "combinational mW" \
  "standard cells mW" "macros mW"
faults=()
index=0
for window in full idle; do
  awk -v window=$window -v cycles=${cycles[$window]} '$1 == "POWER" && $2 == window {
    printf "%-6s %8d %10.3f %15.3f %18.3f %19.3f %11.3f\n", window, cycles, $4, $6, $8, $10, $12 }' "$out/power.log"
  pins=$((annotated[index] + unannotated[index]))
  share=$(awk -v a=${annotated[$index]} -v p=$pins 'BEGIN { printf "%.1f", 100.0 * a / p }')
  echo "$window: ${annotated[$index]} of $pins pins annotated, $share%"
  if awk -v a=${annotated[$index]} -v p=$pins -v m=$MINIMUM_ANNOTATED_PERCENT 'BEGIN { exit !(100.0 * a < m * p) }'; then
    faults+=("$window window has only $share% of pins annotated")
  fi
  index=$((index + 1))
done
if grep -q '^parasitics from' "$out/power.log"; then
  read extracted nets < <(awk '/^parasitics annotate/ { print $3, $5 }' "$out/power.log")
  [ -n "$nets" ] || fail "no parasitic annotation count in $out/power.log"
  if awk -v a=$extracted -v n=$nets -v m=$MINIMUM_EXTRACTED_PERCENT 'BEGIN { exit !(n == 0 || 100.0 * a < m * n) }'; then
    faults+=("parasitics annotate only $extracted of $nets nets with loads")
  fi
fi
percent=$(awk -v r=$ratio 'BEGIN { printf "%.1f", 100.0 * r }')
echo "idle standard-cell power is $percent% of full load (limit $LIMIT_PERCENT%)"
echo "run time $(( $(date +%s) - start )) s"

# VERDICT
if awk -v r=$ratio -v l=$LIMIT_PERCENT 'BEGIN { exit !(100.0 * r > l) }'; then
  faults+=("idle power is $percent% of full load, over $LIMIT_PERCENT%")
fi
for fault in "${faults[@]}"; do
  echo "IDLE POWER FAIL $fault"
done
[ ${#faults[@]} -eq 0 ] || exit 1
echo "IDLE POWER PASS"
