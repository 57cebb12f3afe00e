#!/bin/sh
# Four-state reset check of me_transform in Icarus; exits non-zero on any unknown control output.
set -e
cd "$(dirname "$0")/../.."
out=build/xcheck
mkdir -p $out
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"]))')
iverilog -g2012 -DFUNCTIONAL -o $out/xcheck.vvp -s me_transform_xcheck_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $files tests/xcheck/me_transform_xcheck_tb.sv > $out/compile.log 2>&1 || { cat $out/compile.log; echo "XCHECK FAIL compile"; exit 1; }
timeout 300 vvp -n $out/xcheck.vvp "$@" | tee $out/run.log
grep -q '^XCHECK PASS' $out/run.log
