#!/bin/sh
# Engine top tests with a behavioural slice

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
# RTL_DIR and OUT_DIR let a modified copy of the RTL run against these benches
rtl="${RTL_DIR:-$root/rtl}"
build="${OUT_DIR:-$root/build/unit/top}"

# Each bench is named with the slice it runs on
standin=$root/tests/unit/top/fcm_slice_standin.sv
benches="top_smoke_tb:standin top_reset_tb:standin top_retry_reset_tb:real"
if [ "$1" = "--real-slice" ]; then
  build=$build/real
  benches=top_smoke_tb:real
fi

failed=
for entry in $benches; do
  bench=${entry%:*}
  if [ "${entry#*:}" = real ]; then
    slice="$rtl/slice/*.sv"
    plusargs=+real_slice
  else
    slice=$standin
    plusargs=
  fi
  work=$build/$bench
  mkdir -p "$work"
  echo "$bench: building in $work"
  if ! verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module $bench -Mdir "$work/obj" \
      "$rtl"/common/*.sv "$root"/tb/models/*.sv "$rtl"/top/*.sv $slice \
      "$root/tests/unit/top/$bench.sv" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "$bench: FAIL (build)"
    failed="$failed $bench"
    continue
  fi

  echo "$bench: running"
  "$work/obj/V$bench" $plusargs | tee "$work/run.log"
  if grep -q "^PASS" "$work/run.log"; then
    echo "$bench: PASS"
  else
    echo "$bench: FAIL"
    failed="$failed $bench"
  fi
done

if [ -n "$failed" ]; then
  echo "engine top tests failed:$failed"
  exit 1
fi
echo "engine top tests: PASS"
