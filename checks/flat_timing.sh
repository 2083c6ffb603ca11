#!/usr/bin/env bash
# Flat timing of the engine
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: checks/flat_timing.sh [--placed]" >&2
  exit 2
}

fail() {
  echo "flat timing: FAIL $*"
  exit 1
}

stage=final
case "${1:-}" in
  "") ;;
  --placed) stage=placed ;;
  *) usage ;;
esac
[ $# -le 1 ] || usage

work=build/checks/flat_timing/$stage
mkdir -p "$work"

# Check the tools
command -v sta > /dev/null || fail "sta is not on PATH"
[ "$stage" = final ] || command -v openroad > /dev/null || fail "openroad is not on PATH"
library_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
[ -d "$library_dir" ] || fail "no ASAP7 Liberty at $library_dir (is FLOW_HOME set?)"

# Copy the sequential Liberty without the clock-gate conditions
gate_dir=build/checks/flat_timing/liberty
mkdir -p "$gate_dir"
for library in "$library_dir"/asap7sc7p5t_SEQ_{R,L,SL}VT_{SS,FF}_nldm_220123.lib; do
  [ -f "$library" ] || fail "missing $library"
  copy=$gate_dir/$(basename "$library")
  if [ ! -s "$copy" ] || [ "$library" -nt "$copy" ]; then
    sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' "$library" > "$copy" || fail "could not copy $library"
  fi
  [ "$(grep -c 'when : "(ENA) + (!ENA \* SE)";' "$copy")" -eq 0 ] || fail "clock-gate conditions left in $copy"
done

# Write the netlist and estimated parasitics of a placed level
# The flow keeps only the slice's database, so both levels are written here
# the same way.
placed_views() {
  local design=$1
  local database=build/$design/4_place.odb
  [ -f "$database" ] || fail "no placed database $database"
  if [ ! -s "$work/$design.v" ] || [ ! -s "$work/$design.spef" ] || [ "$database" -nt "$work/$design.spef" ]; then
    echo "flat timing: writing the netlist and parasitics of $database"
    DATABASE=$database NETLIST=$work/$design.v SPEF=$work/$design.spef \
      openroad -no_init -no_splash -exit -threads 2 checks/placed_views.tcl > "$work/$design.views.log" 2>&1 ||
      fail "openroad could not write the views of $database, see $work/$design.views.log"
    grep -q "wrote $work/$design.spef" "$work/$design.views.log" ||
      fail "openroad ended early on $database, see $work/$design.views.log"
  fi
}

# Find the inputs of each level
if [ "$stage" = placed ]; then
  echo "flat timing: note: pre-route figures, from the placed databases with estimated parasitics and ideal clocks"
  placed_views fcm_slice
  placed_views fcm_engine
  slice_netlist=$work/fcm_slice.v
  top_netlist=$work/fcm_engine.v
else
  slice_views=${SLICE_VIEWS:-build/fcm_slice/views}
  engine_views=${ENGINE_VIEWS:-build/fcm_engine/views}
  slice_netlist=${SLICE_NETLIST:-$slice_views/fcm_slice.v}
  top_netlist=${TOP_NETLIST:-$engine_views/fcm_engine.v}
fi
[ -f "$slice_netlist" ] || fail "missing slice netlist $slice_netlist (SLICE_NETLIST names another)"
[ -f "$top_netlist" ] || fail "missing engine netlist $top_netlist (TOP_NETLIST names another)"

# Drop taps, fill and decap from the final netlists
# The engine's finish stage writes them into its netlist, and with no Liberty
# they would stop the link.
if [ "$stage" = final ]; then
  physical='^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) +[^ ]+ +\(\);$'
  for level in slice top; do
    source_netlist=${level}_netlist
    copy=$work/${level}_logic.v
    grep -E -v "$physical" "${!source_netlist}" > "$copy" || fail "could not copy ${!source_netlist}"
    left=$(grep -c -E "^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_" "$copy")
    [ "$left" -eq 0 ] || fail "$left tap, fill or decap cells left in $copy"
    echo "flat timing: dropped $(($(wc -l < "${!source_netlist}") - $(wc -l < "$copy"))) tap, fill and decap cells from ${!source_netlist}"
    printf -v "$source_netlist" '%s' "$copy"
  done
fi

# Find the engine constraints of each mode and corner
# Their inputs and outputs count from the register that at_mean_arrival chose
# among the top's own registers, as in the sign-off session and for an
# integrator, so the final views read the standalone SDC of the mode and
# corner. The source SDC read here would take the slices' registers into the
# mean as well, which on release 1.2.1 moved the reference 13.6 ps later at SS.
# Placed netlists have ideal clocks and no standalone SDC, so they read the
# source SDC.
modes="func shift"
declare -A top_sdc
for mode in $modes; do
  if [ "$mode" = func ]; then
    sdc_variable=TOP_SDC
  else
    sdc_variable=TOP_SHIFT_SDC
  fi
  for corner in SS FF; do
    if [ "$stage" = placed ]; then
      default_sdc=constraints/fcm_engine/$mode.sdc
    else
      default_sdc=$engine_views/standalone/fcm_engine_${mode}_${corner,,}.sdc
    fi
    sdc=${!sdc_variable:-$default_sdc}
    [ -f "$sdc" ] || fail "missing engine $mode constraints $sdc ($sdc_variable names another)"
    top_sdc[${mode}_$corner]=$sdc
  done
done

# Time each mode and corner in its own session
for mode in $modes; do
  for corner in SS FF; do
    if [ "$stage" = placed ]; then
      slice_spef=$work/fcm_slice.spef
      top_spef=$work/fcm_engine.spef
    else
      slice_spef=${SLICE_SPEF:-$slice_views/fcm_slice_${corner,,}.spef}
      top_spef=${TOP_SPEF:-$engine_views/fcm_engine_${corner,,}.spef}
    fi
    [ -f "$slice_spef" ] || fail "missing slice parasitics $slice_spef (SLICE_SPEF names another)"
    [ -f "$top_spef" ] || fail "missing engine parasitics $top_spef (TOP_SPEF names another)"

    session=${mode}_$corner
    sdc=${top_sdc[$session]}
    echo "flat timing: timing $mode mode at $corner with $slice_netlist, $top_netlist, $slice_spef, $top_spef and $sdc"
    mkdir -p "$work/$session"
    rm -f "$work/$session.tsv" "$work/${session}_scan_en.tsv"
    start=$SECONDS
    MODE=$mode CORNER=$corner STAGE=$stage RESULT_FILE=$work/$session.tsv SCAN_RESULT_FILE=$work/${session}_scan_en.tsv \
      REPORT_DIR=$work/$session GATE_LIBERTY_DIR=$gate_dir SLICE_NETLIST=$slice_netlist TOP_NETLIST=$top_netlist \
      SLICE_SPEF=$slice_spef TOP_SPEF=$top_spef TOP_SDC=$sdc \
      sta -threads 2 -no_init -no_splash -exit checks/flat_timing.tcl 2>&1 |
      grep --line-buffered -v 'Warning 1212' | tee "$work/$session.log" | grep --line-buffered '^flat timing:'
    status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || fail "sta stopped with status $status on $mode mode at $corner, see $work/$session.log"
    grep -q '^flat timing: done' "$work/$session.log" ||
      fail "sta did not finish $mode mode at $corner, see $work/$session.log"
    echo "flat timing: $mode mode at $corner took $((SECONDS - start)) s"
  done
done

# Read the results
contexts="u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7 top"
checks="setup_SS hold_SS hold_FF"
declare -A wns tns
number='-?[0-9]+\.[0-9]+'
for mode in $modes; do
  for corner in SS FF; do
    results=$work/${mode}_$corner.tsv
    [ -s "$results" ] || fail "no results in $results"
    while IFS= read -r line; do
      [[ "$line" =~ ^(func|shift)$'\t'(SS|FF)$'\t'(setup|hold)$'\t'([a-z_0-9]+)$'\t'($number)$'\t'($number)$'\t'[0-9]+$ ]] ||
        fail "unparsed line in $results: $line"
      [ "${BASH_REMATCH[1]}" = "$mode" ] && [ "${BASH_REMATCH[2]}" = "$corner" ] ||
        fail "line of another mode or corner in $results: $line"
      key=${BASH_REMATCH[1]}_${BASH_REMATCH[3]}_${BASH_REMATCH[2]}_${BASH_REMATCH[4]}
      wns[$key]=${BASH_REMATCH[5]}
      tns[$key]=${BASH_REMATCH[6]}
    done < "$results"
  done
done
for mode in $modes; do
  for context in $contexts; do
    for key in $checks; do
      [ -n "${wns[${mode}_${key}_$context]:-}" ] || fail "no $mode ${key/_/ at } figure for $context"
    done
  done
done

# Read the scan_en counts of shift mode
declare -A scan_count scan_worst
for corner in SS FF; do
  results=$work/shift_${corner}_scan_en.tsv
  [ -s "$results" ] || fail "no scan_en results in $results"
  while IFS= read -r line; do
    [[ "$line" =~ ^(SS|FF)$'\t'(setup|hold)$'\t'([a-z_0-9]+)$'\t'([0-9]+)$'\t'($number|none)$ ]] ||
      fail "unparsed line in $results: $line"
    [ "${BASH_REMATCH[1]}" = "$corner" ] || fail "line of another corner in $results: $line"
    if { [ "${BASH_REMATCH[4]}" -eq 0 ] && [ "${BASH_REMATCH[5]}" != none ]; } ||
      { [ "${BASH_REMATCH[4]}" -gt 0 ] && [ "${BASH_REMATCH[5]}" = none ]; }; then
      fail "endpoint count and slack disagree in $results: $line"
    fi
    key=${BASH_REMATCH[2]}_${BASH_REMATCH[1]}_${BASH_REMATCH[3]}
    scan_count[$key]=${BASH_REMATCH[4]}
    scan_worst[$key]=${BASH_REMATCH[5]}
  done < "$results"
done
for context in $contexts; do
  for key in $checks; do
    [ -n "${scan_count[${key}_$context]:-}" ] || fail "no shift ${key/_/ at } scan_en count for $context"
  done
done

# Add up the scan_en endpoints of each check
declare -A scan_total scan_least
for key in $checks; do
  scan_total[$key]=0
  scan_least[$key]=none
  for context in $contexts; do
    scan_total[$key]=$((scan_total[$key] + scan_count[${key}_$context]))
    slack=${scan_worst[${key}_$context]}
    if [ "$slack" != none ] &&
      { [ "${scan_least[$key]}" = none ] || awk -v a="$slack" -v b="${scan_least[$key]}" 'BEGIN { exit !(a < b) }'; }; then
      scan_least[$key]=$slack
    fi
  done
done

# Write the summary tables
summary=$work/summary.txt
{
  [ "$stage" = final ] || echo "Pre-route: placed netlists, estimated parasitics, ideal clocks."
  printf '%-6s %-10s %14s %14s %14s %14s\n' mode context "setup WNS SS" "setup TNS SS" "hold WNS SS" "hold WNS FF"
  for mode in $modes; do
    for context in $contexts; do
      printf '%-6s %-10s %14.1f %14.1f %14.1f %14.1f\n' "$mode" "$context" "${wns[${mode}_setup_SS_$context]}" \
        "${tns[${mode}_setup_SS_$context]}" "${wns[${mode}_hold_SS_$context]}" "${wns[${mode}_hold_FF_$context]}"
    done
  done
  echo "Slack in ps."
  echo
  echo "Endpoints timed from scan_en in shift mode, with the worst slack"
  printf '%-10s %10s %10s %10s %10s %10s %10s\n' context "setup SS" slack "hold SS" slack "hold FF" slack
  for context in $contexts all; do
    row=$(printf '%-10s' "$context")
    for key in $checks; do
      if [ "$context" = all ]; then
        count=${scan_total[$key]}
        slack=${scan_least[$key]}
      else
        count=${scan_count[${key}_$context]}
        slack=${scan_worst[${key}_$context]}
      fi
      if [ "$slack" = none ]; then
        row+=$(printf ' %10d %10s' "$count" -)
      else
        row+=$(printf ' %10d %10.1f' "$count" "$slack")
      fi
    done
    echo "$row"
  done
  echo "Slack in ps."
} > "$summary"
cat "$summary"

# Print the worst scan_en slack of each corner
for key in $checks; do
  slack=${scan_least[$key]}
  [ "$slack" = none ] || slack=$(printf '%.1f ps' "$slack")
  echo "flat timing: scan_en in shift mode, ${key/_/ at }: ${scan_total[$key]} timed endpoints, worst slack $slack"
done

# Count the misses
misses=0
for mode in $modes; do
  for context in $contexts; do
    for key in $checks; do
      if awk -v slack="${wns[${mode}_${key}_$context]}" 'BEGIN { exit !(slack < 0) }'; then
        echo "flat timing: miss in $context, $mode ${key/_/ at } WNS ${wns[${mode}_${key}_$context]} ps"
        misses=$((misses + 1))
      fi
    done
  done
done

# Count the contexts that scan_en does not reach
unreached=0
for context in $contexts; do
  for key in $checks; do
    if [ "${scan_count[${key}_$context]}" -eq 0 ]; then
      echo "flat timing: no endpoint timed from scan_en in $context, shift ${key/_/ at }"
      unreached=$((unreached + 1))
    fi
  done
done
echo "flat timing: summary in $summary"

# Fail on any miss or context without scan_en paths
verdict=""
[ "$misses" -eq 0 ] || verdict="$misses mode, context and check triples with negative slack"
[ "$unreached" -eq 0 ] ||
  verdict="${verdict:+$verdict, }$unreached context and check pairs with no endpoint timed from scan_en in shift mode"
[ -z "$verdict" ] || fail "$verdict ($stage)"
echo "flat timing: PASS, every context meets setup at SS and hold at SS and FF in func and shift mode," \
  "with endpoints timed from scan_en in each ($stage)"
