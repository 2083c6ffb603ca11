#!/bin/sh
# Meter age unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
# RTL_DIR and OUT_DIR let a modified copy of the RTL run against this bench
rtl="${RTL_DIR:-$root/rtl}"
out="${OUT_DIR:-$root/build/unit/age}"
mkdir -p "$out"

echo "build age_tb"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --x-assign unique --x-initial unique --top-module age_tb \
     --Mdir "$out/obj" -o sim "$rtl/common/clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$rtl/slice/fcm_meter_age.sv" "$root/tests/unit/age/age_tb.sv" \
     > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "FAIL"
  exit 1
fi

echo "run"
"$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+1 +seed=1 | tee "$out/run.log"
if grep -q '^PASS$' "$out/run.log" && ! grep -q '^FAIL' "$out/run.log"; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
