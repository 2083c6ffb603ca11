#!/bin/sh
# Meter pipeline unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
# RTL_DIR and OUT_DIR let a modified copy of the RTL run against this bench,
# and SIM_ARGS adds options to the simulation runs
rtl="${RTL_DIR:-$root/rtl}"
out="${OUT_DIR:-$root/build/unit/meter}"
mkdir -p "$out"

sources="$rtl/common/sram_128x64_1r1w.sv $rtl/common/clock_gate.sv \
  $root/tb/models/fakeregfile_128x64.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv \
  $rtl/slice/fcm_meter_product.sv $rtl/slice/fcm_meter_bound.sv \
  $rtl/slice/fcm_meter_bucket.sv $rtl/slice/fcm_meter_decide.sv \
  $rtl/slice/fcm_meter_age.sv $rtl/slice/fcm_meter_cmd.sv \
  $rtl/slice/fcm_meter_pipe.sv"

echo "build fcm_meter_pipe at TIME_SHIFT=2 LAST_BITS=8"
if ! verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
     --x-assign unique --x-initial unique \
     -GTIME_SHIFT=2 -GLAST_BITS=8 --top-module fcm_meter_pipe \
     --Mdir "$out/obj" -o sim $sources "$root/tests/unit/meter/meter_tb.cpp" \
     > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  echo "FAIL"
  exit 1
fi

echo "run"
"$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 ${SIM_ARGS:-} | tee "$out/run.log"
if tail -n 1 "$out/run.log" | grep -q '^PASS$'; then
  exit 0
fi
echo "FAIL"
exit 1
