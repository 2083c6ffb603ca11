#!/bin/sh
# Smoke test of the engine top with a behavioural slice

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/top

slice=$root/tests/unit/top/fcm_slice_standin.sv
plusargs=
if [ "$1" = "--real-slice" ]; then
  slice="$root/rtl/slice/*.sv"
  plusargs=+real_slice
  build=$build/real
fi

mkdir -p "$build"
echo "building in $build"
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$build/obj" \
  "$root"/rtl/common/*.sv "$root"/tb/models/*.sv "$root"/rtl/top/*.sv $slice \
  "$root"/tests/unit/top/top_smoke_tb.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "FAIL: build"
  exit 1
}

echo "running"
"$build/obj/Vtop_smoke_tb" $plusargs | tee "$build/run.log"
if grep -q "^PASS" "$build/run.log"; then
  echo "top smoke test: PASS"
  exit 0
fi
echo "top smoke test: FAIL"
exit 1
