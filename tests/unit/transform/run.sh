#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
out=build/unit/transform
mkdir -p $out
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
count=$(ls tests/cases/transform/case_*.hex | wc -l)

python3 model/ieee1180.py > $out/ieee1180.log 2>&1
tail -n 1 $out/ieee1180.log
grep -q '^PASS' $out/ieee1180.log || { echo "TRANSFORM UNIT FAIL ieee1180"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -o $out/transform_tb.vvp -s transform_tb \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  rtl/sram_sp_256x32.sv rtl/sram_dp_512x32.sv rtl/sram_dp_256x32.sv rtl/sram_dp_256x16.sv \
  rtl/transform_fifo.sv rtl/transform_dot.sv rtl/transform_scale.sv rtl/dct_engine.sv rtl/idct_engine.sv \
  rtl/dct.sv rtl/quantizer.sv rtl/inverse_quantizer.sv rtl/idct.sv rtl/reconstruct.sv \
  tests/unit/transform/transform_tb.sv > $out/compile.log 2>&1 || {
  grep -v 'sorry:' $out/compile.log
  echo "TRANSFORM UNIT FAIL compile"
  exit 1
}

timeout 300 vvp -n $out/transform_tb.vvp +count=$count "$@" > $out/run.log 2>&1
cat $out/run.log
grep -q '^TRANSFORM PASS' $out/run.log || { echo "TRANSFORM UNIT FAIL"; exit 1; }
echo "TRANSFORM UNIT PASS"
