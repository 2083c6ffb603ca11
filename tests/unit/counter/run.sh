#!/bin/sh
# Counter pipeline unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
# RTL_DIR and OUT_DIR let a modified copy of the RTL run against this bench,
# and SIM_ARGS adds options to the simulation runs
rtl="${RTL_DIR:-$root/rtl}"
out="${OUT_DIR:-$root/build/unit/counter}"
mkdir -p "$out"

sources="$rtl/common/sram_128x64_1r1w.sv $rtl/common/clock_gate.sv \
  $root/tb/models/fakeregfile_128x64.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv \
  $rtl/slice/fcm_window.sv $rtl/slice/fcm_scanner.sv $rtl/slice/fcm_counter_pipe.sv \
  $root/tests/unit/counter/fcm_counter_pipe_tb.sv"

status=0
for depth in ${DEPTHS:-6 8 12}; do
  echo "build window depth $depth"
  obj="$out/depth$depth"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --x-assign unique --x-initial unique \
       -GWINDOW_DEPTH=$depth --top-module fcm_counter_pipe_tb \
       --Mdir "$obj" -o sim $sources > "$out/build_$depth.log" 2>&1; then
    echo "build failed, see $out/build_$depth.log"
    status=1
    continue
  fi
  "$obj/sim" +verilator+rand+reset+2 +verilator+seed+$depth ${SIM_ARGS:-} | tee "$out/run_$depth.log"
  if ! grep -q '^PASS' "$out/run_$depth.log"; then
    status=1
  fi
done

# Repeat one depth in four-state logic, where any unknown count fails a compare
echo "build four-state run, window depth 8"
mkdir -p "$out/icarus"
if iverilog -g2012 -o "$out/icarus/sim" -s fcm_counter_pipe_tb $sources > "$out/icarus/build.log" 2>&1; then
  vvp -n "$out/icarus/sim" ${SIM_ARGS:-} | tee "$out/icarus/run.log"
  if ! grep -q '^PASS' "$out/icarus/run.log"; then
    status=1
  fi
else
  echo "build failed, see $out/icarus/build.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
