#!/bin/bash
set -u
cd "$(dirname "$0")/.."

database=${1:-build/me_transform/5_place.odb}
stage=$(basename "$(dirname "$database")")-$(basename "$database" .odb)
out=${SCAN_FLUSH_DIR:-build/scan_flush/$stage}
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export TMPDIR=/tmp

fail() {
  echo "SCAN FLUSH FAIL $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$database" "$liberty" tests/scan/scan_flush_tb.sv tests/scan/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# NETLIST AND CHAINS
timeout 600 openroad -no_init -exit -threads 2 -python scripts/scan_trace.py \
  "$database" "$out/netlist.v" "$out/chains.txt" > "$out/trace.log" 2>&1
trace_status=$?
grep -E '^(chain|scan flops|FAIL)' "$out/trace.log"
[ $trace_status -eq 124 ] && fail "chain trace timed out"
[ -s "$out/netlist.v" ] || fail "no netlist written from $database, see $out/trace.log"
if [ ! -s "$out/chains.txt" ]; then
  first=$(grep -m1 '^FAIL' "$out/trace.log")
  first=${first#FAIL }
  fail "${first:-chain trace stopped}, see $out/trace.log"
fi

# CELL MODELS
timeout 120 yosys -q -l "$out/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || fail "no cell models from $liberty, see $out/cells.log"
macros=$(grep -oE '^ *RM_IHPSG13_[0-9A-Za-z_]+' "$out/netlist.v" | sort -u)
macro_files=""
for macro in $macros; do
  [ -f "$sram/$macro.v" ] || fail "no model for $macro"
  macro_files="$macro_files $sram/$macro.v"
done

# BUILD
# The model shifts for about a second, so its C++ is compiled without
# optimization, which takes a minute in place of four.
timeout 1800 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-LATCH -Wno-COMBDLY -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -DFUNCTIONAL --top-module scan_flush_tb --Mdir "$out/obj" -o scan_flush \
  "$out/cells.v" tests/scan/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $macro_files "$out/netlist.v" tests/scan/scan_flush_tb.sv > "$out/build.log" 2>&1
build_status=$?
[ $build_status -eq 124 ] && fail "Verilator build timed out"
[ $build_status -eq 0 ] || fail "Verilator build failed, see $out/build.log"
mv "$out/obj/scan_flush" "$out/scan_flush"
rm -rf "$out/obj"

# SHIFT
lengths=$(awk '{ printf "+length%d=%d ", $2, $3 }' "$out/chains.txt")
timeout 600 "$out/scan_flush" $lengths > "$out/flush.log" 2>&1
flush_status=$?
grep -E '^(scan_out|FAIL|  |FLUSH)' "$out/flush.log"
[ $flush_status -eq 124 ] && fail "simulation timed out"
[ $flush_status -eq 0 ] || fail "simulation stopped with status $flush_status, see $out/flush.log"
echo "run time $(( $(date +%s) - start )) s"

# VERDICT
first=$(grep -h -m1 '^FAIL' "$out/trace.log" "$out/flush.log" | head -1)
[ -n "$first" ] && fail "${first#FAIL }"
grep -q '^FLUSH MATCH' "$out/flush.log" || fail "no result in $out/flush.log"
echo "SCAN FLUSH PASS"
