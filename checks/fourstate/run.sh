#!/usr/bin/env bash
# Four-state simulation after reset
set -u
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: checks/fourstate/run.sh engine|slice [rtl [REPLACEMENT.sv ...]]" >&2
  echo "       checks/fourstate/run.sh slice netlist NETLIST.v" >&2
  echo "       checks/fourstate/run.sh engine netlist NETLIST.v [SLICE_NETLIST.v]" >&2
  exit 2
}

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

level=${1:-}
source=${2:-rtl}
case "$level" in engine | slice) ;; *) usage ;; esac
case "$source" in rtl | netlist) ;; *) usage ;; esac
shift $(($# < 2 ? $# : 2))

# Check the tools
# The simulator must be Icarus 13 or later, which reads the RTL's SystemVerilog.
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
icarus_version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1)
if [ -z "$icarus_version" ] || [ "$icarus_version" -lt 13 ]; then
  fail "$(command -v iverilog) is Icarus ${icarus_version:-of unknown version}, version 13 or later is needed"
fi

work=build/checks/fourstate/${level}_${source}
rm -rf "$work"
mkdir -p "$work"

# Map every threshold flavour onto the kit's RVT models
# The kit ships Verilog models for RVT cells only, and the LVT and SLVT cells
# have the same functions under other suffixes.
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
prepare_netlist() {
  local netlist=$1
  local copy=$2
  [ -f "$netlist" ] || fail "netlist $netlist does not exist"
  grep -q "^ *module " "$netlist" || fail "$netlist holds no module"
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
}

# Collect the sources
slice_rtl=(rtl/common/*.sv rtl/slice/*.sv)
engine_rtl=(rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
sources=()
if [ "$source" = rtl ]; then
  if [ "$level" = engine ]; then sources=("${engine_rtl[@]}"); else sources=("${slice_rtl[@]}"); fi

  # Replace RTL files by name
  for replacement in "$@"; do
    [ -f "$replacement" ] || fail "replacement $replacement does not exist"
    name=$(basename "$replacement")
    found=0
    for i in "${!sources[@]}"; do
      if [ "$(basename "${sources[$i]}")" = "$name" ]; then
        sources[$i]=$replacement
        found=1
      fi
    done
    [ "$found" = 1 ] || fail "replacement $replacement matches no RTL file"
    echo "fourstate: $replacement replaces the RTL file of that name"
  done
  sources+=(tb/models/ICGx1_ASAP7_75t_R.sv)
else
  [ $# -ge 1 ] || usage
  [ "$level" = engine ] || [ $# -eq 1 ] || usage
  [ $# -le 2 ] || usage
  [ -d "$cell_dir" ] || fail "no cell models in $cell_dir (is FLOW_HOME set?)"
  prepare_netlist "$1" "$work/netlist.v"
  sources=("$work/netlist.v")
  echo "fourstate: netlist $1"

  # Take the slice inside the engine from its netlist or its RTL
  if [ "$level" = engine ]; then
    if [ $# -eq 2 ]; then
      prepare_netlist "$2" "$work/slice_netlist.v"
      sources+=("$work/slice_netlist.v")
      echo "fourstate: slice netlist $2"
    else
      sources+=(rtl/common/clock_gate.sv rtl/common/sram_128x64_1r1w.sv rtl/common/sync_2ff.sv rtl/slice/*.sv)
      echo "fourstate: slice from RTL"
    fi
  fi

  # Read the kit's cell models in place
  # dff.v repeats the DFFHQN cells for Verilator, so it is left out.
  sources+=("$cell_dir"/asap7sc7p5t_*.v "$cell_dir/empty.v")
fi
sources+=(tb/models/fakeregfile_128x64.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "source $file does not exist"
done

# Compile
top=fourstate_${level}_tb
echo "fourstate: compiling $top on $source with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$work/$top.vvp" -s "$top" "checks/fourstate/$top.sv" "${sources[@]}" \
    > "$work/compile.log" 2>&1; then
  grep -E "error|syntax|Unknown module|unknown module" "$work/compile.log" | sort | uniq -c | sort -rn | head -n 20
  fail "iverilog could not compile $level ($source), see $work/compile.log"
fi
notes=$(grep -c "sorry\|warning" "$work/compile.log")
echo "fourstate: compiled, $notes warnings and notes in $work/compile.log"

# Simulate
echo "fourstate: simulating"
if ! timeout 1200 vvp -n "$work/$top.vvp" > "$work/sim.log" 2>&1; then
  tail -n 20 "$work/sim.log"
  fail "the simulation of $level ($source) stopped abnormally, see $work/sim.log"
fi
grep "^fourstate:" "$work/sim.log"
if [ "$(grep -c '^FOURSTATE PASS$' "$work/sim.log")" != 1 ] || grep -q "^FOURSTATE FAIL" "$work/sim.log"; then
  fail "$level ($source): a control output was unknown or the traffic did not complete"
fi
echo "fourstate: PASS $level ($source)"
