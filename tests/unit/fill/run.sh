#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
out=build/unit/fill
mkdir -p $out
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
status=0

build() {
  name=$1
  shift
  iverilog -g2012 -DFUNCTIONAL -o $out/$name.vvp -s $name "$@" > $out/$name.compile.log 2>&1 || {
    grep -v 'sorry:' $out/$name.compile.log
    echo "FAIL $name does not compile"
    status=1
    return 1
  }
}

run() {
  name=$1
  pass=$2
  shift 2
  timeout 120 vvp -n $out/$name.vvp "$@" > $out/$name.run.log 2>&1
  tail -n 3 $out/$name.run.log
  grep -q "^$pass" $out/$name.run.log || {
    echo "FAIL $name $*"
    status=1
  }
}

# ASYNC FIFO
if build async_fifo_tb tests/unit/fill/async_fifo_tb.sv rtl/async_fifo.sv rtl/sync_2ff.sv rtl/clock_gate.sv $cells; then
  run async_fifo_tb "FIFO PASS" +write_half=4.6295 +read_half=4.237 +seed=1
  run async_fifo_tb "FIFO PASS" +write_half=4.237 +read_half=4.6295 +seed=2
  run async_fifo_tb "FIFO PASS" +write_half=4.6295 +read_half=1.9 +seed=3
fi

# FS INTERFACE
if build fs_interface_tb tests/unit/fill/fs_interface_tb.sv rtl/fs_interface.sv rtl/async_fifo.sv \
    rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv $cells; then
  run fs_interface_tb "FS_INTERFACE PASS"
fi

# WINDOW FILL
if build window_fill_tb tests/unit/fill/window_fill_tb.sv rtl/window_fill.sv; then
  run window_fill_tb "WINDOW_FILL PASS" +case=tests/cases/fill/slots.txt +log=$out/window_fill.log
  python3 tests/unit/fill/check.py tests/cases/fill/slots.txt $out/window_fill.log || status=1
fi

if [ $status -eq 0 ]; then
  echo "FILL UNIT PASS"
else
  echo "FILL UNIT FAIL"
fi
exit $status
