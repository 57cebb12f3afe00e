#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/unit_control
mkdir -p $out
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $cells/sg13g2_stdcell.v > $out/sg13g2_slgcp_1.v
test -s $out/sg13g2_slgcp_1.v || { echo "CONTROL FAIL no clock gate model"; exit 1; }
iverilog -g2012 -o $out/control.vvp -s control_tb \
  $cells/sg13g2_udp.v $out/sg13g2_slgcp_1.v rtl/clock_gate.sv rtl/reset_sync.sv \
  rtl/command_decoder.sv rtl/mb_sequencer.sv rtl/coefficient_output.sv \
  tests/unit/control/control_tb.sv > $out/compile.log 2>&1 || { cat $out/compile.log; echo "CONTROL FAIL compile"; exit 1; }
timeout 120 vvp -n $out/control.vvp "$@" | tee $out/run.log
tail -n 2 $out/run.log | grep -q '^CONTROL PASS'
