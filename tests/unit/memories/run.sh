#!/usr/bin/env bash
# Memory read data unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/memories"
# RTL_DIR and OUT_DIR let a modified copy of the RTL run against this test
rtl="${RTL_DIR:-$root/rtl}"
out="${OUT_DIR:-$root/build/unit/memories}"
threads="${THREADS:-4}"
cd "$root" || exit 1
start=$(date +%s)
status=0

# Copy the RTL with the checking wrapper in place of the real one
echo "copy $rtl into $out/rtl with the checking wrapper"
rm -rf "$out"
mkdir -p "$out"
cp -r "$rtl" "$out/rtl"
ports() {
  grep -E '^\s*(input|output|inout)\b' "$1" | tr -s ' '
}
if [ -z "$(ports "$out/rtl/common/sram_128x64_1r1w.sv")" ]; then
  echo "no ports found in $rtl/common/sram_128x64_1r1w.sv"
  echo "FAIL"
  exit 1
fi
if ! diff <(ports "$out/rtl/common/sram_128x64_1r1w.sv") <(ports "$here/sram_128x64_1r1w.sv") > "$out/ports.diff"; then
  cat "$out/ports.diff"
  echo "the checking wrapper's ports differ from sram_128x64_1r1w's"
  echo "FAIL"
  exit 1
fi
cp "$here/sram_128x64_1r1w.sv" "$out/rtl/common/sram_128x64_1r1w.sv"

# Let Verilator go on after the wrapper's first $error, so that every read
# outside the read clock is counted
sim_args="+verilator+error+limit+1000000"

# Run the pipeline unit tests on the copy
for unit in meter counter; do
  echo "run the $unit unit test"
  RTL_DIR="$out/rtl" OUT_DIR="$out/$unit" SIM_ARGS="$sim_args" bash "$root/tests/unit/$unit/run.sh" \
    > "$out/$unit.log" 2>&1
  verdict=$(tail -n 1 "$out/$unit.log")
  printf '  %-8s %s (%ss)\n' "$unit" "$verdict" "$(($(date +%s) - start))"
  if [ "$verdict" != PASS ]; then
    grep -m 5 'FAIL\|mismatch\|%Error\|ERROR' "$out/$unit.log"
    status=1
  fi
done

# Read a bench's top, sources and runs from its design file
bench_setting() {
  python3 - "$1" "$2" "$out/rtl" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "top":
    print(bench["top"])
elif sys.argv[2] == "period":
    print(design["clocks"][0]["period_ns"])
elif sys.argv[2] == "runs":
    print("\n".join(bench["plusargs"]))
else:
    files = []
    for pattern in design["files"]:
        if pattern.startswith("rtl/"):
            pattern = sys.argv[3] + pattern[3:]
        files += sorted(glob.glob(pattern))
    files += [name for name in sorted(glob.glob("tb/models/*.sv")) if name not in bench["files"]]
    print("\n".join(files + bench["files"]))
EOF
}

# Build both locked benches on the copy
for design in designs/fcm_slice.json design.json; do
  top=$(bench_setting "$design" top)
  mkdir -p "$out/$top"
  mapfile -t sources < <(bench_setting "$design" sources)
  echo "build $top from $design"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module "$top" --Mdir "$out/$top/obj" -o "$top" "${sources[@]}" > "$out/$top/build.log" 2>&1; then
    tail -n 20 "$out/$top/build.log"
    echo "$top: build failed, see $out/$top/build.log"
    status=1
  fi
done

# Run every bench run, a few at a time
# A run passes as sign-off judges it: BENCH PASS last, and no BENCH FAIL or
# error anywhere in its log.
judge() {
  if [ "$(grep -v '^- ' "$1" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$1"; then
    echo PASS
  else
    echo FAIL
  fi
}

run_bench() {
  local top=$1 plusargs=$2 period=$3 log=$4 line
  # shellcheck disable=SC2086
  timeout 300 "$out/$top/obj/$top" $plusargs $sim_args "+period_ns=$period" > "$log" 2>&1
  if [ "$(judge "$log")" = PASS ]; then
    line=$(grep -v '^- ' "$log" | tail -n 1)
  else
    line=$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$log" || tail -n 1 "$log")
  fi
  printf '  %-4s %-36s %s\n' "$(judge "$log")" "${top%_tb} $plusargs" "$line"
}

expected=0
for design in designs/fcm_slice.json design.json; do
  top=$(bench_setting "$design" top)
  count=$(bench_setting "$design" runs | wc -l)
  expected=$((expected + count))
  if [ -z "$top" ] || [ "$count" -eq 0 ]; then
    echo "no bench or no runs in $design"
    status=1
    continue
  fi
  [ -x "$out/$top/obj/$top" ] || continue
  period=$(bench_setting "$design" period)
  echo "run $top, $count runs"
  mkdir -p "$out/$top/runs"
  while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[=,]/_/g')
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do wait -n; done
    run_bench "$top" "$plusargs" "$period" "$out/$top/runs/$name.log" &
  done < <(bench_setting "$design" runs)
  wait
done

# Judge the bench runs and count reads outside the read clock
passed=0
for log in "$out"/*_tb/runs/*.log; do
  [ -f "$log" ] && [ "$(judge "$log")" = PASS ] && passed=$((passed + 1))
done
echo "bench runs passed: $passed of $expected"
[ "$passed" -eq "$expected" ] || status=1

violations=$(cat "$out/meter.log" "$out/counter.log" "$out"/*_tb/runs/*.log 2>/dev/null | grep -c 'read clock check:')
echo "reads with read_clock_en low: $violations"
[ "$violations" -eq 0 ] || status=1

echo "took $(($(date +%s) - start)) s"
if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
