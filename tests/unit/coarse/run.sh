#!/bin/sh
cd "$(dirname "$0")/../../.." || exit 1
out=build/coarse
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
counts=${*:-24 32 35 40}
mkdir -p $out

# CASES MATCH THEIR GENERATOR
rm -rf $out/cases
python3 tests/unit/coarse/make_cases.py $out/cases > /dev/null || { echo "COARSE FAIL generator"; exit 1; }
diff -rq $out/cases tests/cases/coarse > /dev/null || { echo "COARSE FAIL tests/cases/coarse differs from make_cases.py"; exit 1; }

# ONE BUILD AND RUN PER ARRAY SIZE
status=0
for count in $counts; do
  if ! iverilog -g2012 -o $out/coarse_$count.vvp -s coarse_array_tb -Pcoarse_array_tb.PE_COUNT=$count \
      $kit/sg13g2_udp.v $kit/sg13g2_stdcell.v \
      rtl/clock_gate.sv rtl/coarse_pe.sv rtl/coarse_array.sv \
      tests/unit/coarse/coarse_array_tb.sv > $out/compile_$count.log 2>&1; then
    grep -v 'sorry: ifnone' $out/compile_$count.log
    echo "COARSE FAIL compile at PE_COUNT $count"
    status=1
    continue
  fi
  timeout 900 vvp -n $out/coarse_$count.vvp +cases=tests/cases/coarse > $out/run_$count.log 2>&1
  grep -v '^case ' $out/run_$count.log | grep -v '\$finish'
  if [ "$(grep -v '\$finish' $out/run_$count.log | tail -n 1)" != "COARSE PASS" ]; then
    echo "COARSE FAIL at PE_COUNT $count, see $out/run_$count.log"
    status=1
  fi
done
exit $status
