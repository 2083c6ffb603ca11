#!/bin/sh
# Macro clock gating unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
# RTL_DIR and OUT_DIR let a modified copy of the RTL run against this bench
rtl="${RTL_DIR:-$root/rtl}"
out="${OUT_DIR:-$root/build/unit/gating}"
mkdir -p "$out/open"

# Copy the slice with the memory clock gates open
# The copy renames every module between the slice and the wrapper, so that
# both slices build into one simulation, and swaps the wrapper's clock_gate
# and the pipelines' held-register gates for a plain wire.
echo "copy the slice with open memory clocks into $out/open"
for file in slice/fcm_slice.sv slice/fcm_counter_pipe.sv slice/fcm_meter_pipe.sv common/sram_128x64_1r1w.sv; do
  sed -E 's/\b(fcm_slice|fcm_counter_pipe|fcm_meter_pipe|sram_128x64_1r1w)\b/open_\1/g' "$rtl/$file" \
    > "$out/open/$(basename "$file")"
done
sed -i -E 's/\bclock_gate\b/open_clock_gate/g' "$out/open/sram_128x64_1r1w.sv"
sed -i -E 's/^( *)clock_gate( +u_held_)/\1open_clock_gate\2/' "$out/open/fcm_counter_pipe.sv" "$out/open/fcm_meter_pipe.sv"

# Stop if a gate was missed
# The wrapper has a read and a write gate, the counter pipeline one held
# gate for bytes and packets, the meter pipeline one each for configuration
# and state.
opened=$(cat "$out"/open/*.sv | grep -c 'open_clock_gate u_')
if [ "$opened" -ne 5 ] || grep -q 'ICGx1' "$out/open/sram_128x64_1r1w.sv"; then
  echo "found $opened memory clock gates to open, expected 5; the open copy would not be open"
  echo "FAIL"
  exit 1
fi

sources="$rtl/common/*.sv $rtl/slice/*.sv $out/open/*.sv \
  $root/tb/models/fakeregfile_128x64.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv \
  $root/tests/unit/gating/gating_tb.sv"

echo "build gating_tb"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
     --x-assign unique --x-initial unique --top-module gating_tb \
     --Mdir "$out/obj" -o sim $sources > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "FAIL"
  exit 1
fi

status=0
for seed in ${SEEDS:-1 2 3}; do
  echo "run seed $seed"
  "$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed ${CYCLES:+"+cycles=$CYCLES"} \
    | tee "$out/run_$seed.log"
  if ! grep -q '^PASS$' "$out/run_$seed.log" || grep -q '^FAIL' "$out/run_$seed.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
