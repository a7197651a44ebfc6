#!/bin/bash
set -u

# inputs, where {corner} stands for SS, TT or FF and {mode} for func or shift
export BLOCK=${BLOCK:-kochab_eqa}
export COLUMN=${COLUMN:-eqa_column}
export COPIES=${COPIES:-u_eqa0 u_eqa1 u_eqa2}
export BLOCK_NETLIST=${BLOCK_NETLIST:-build/kochab_eqa/views/kochab_eqa.v}
block_spef='build/kochab_eqa/views/kochab_eqa_{corner}.spef'
BLOCK_SPEF=${BLOCK_SPEF-$block_spef}
block_lib='build/eqa_column/views/kochab_eqa_{corner}.lib'
BLOCK_LIB=${BLOCK_LIB:-$block_lib}
export COLUMN_NETLIST=${COLUMN_NETLIST:-build/eqa_column/final.v}
export COLUMN_SPEF=${COLUMN_SPEF-build/eqa_column/final.spef}
column_sdc='constraints/column/{mode}.sdc'
COLUMN_SDC=${COLUMN_SDC:-$column_sdc}
# the block's register arrival at each corner, which the column's constraints read when the views stand in for the copies
export COLUMN_BLOCK_ARRIVALS=${COLUMN_BLOCK_ARRIVALS:-build/eqa_column/views}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export VT_FLAVORS=${VT_FLAVORS:-L SL R}
export MACROS=${MACROS:-fakeram_256x64 fakeregfile_128x64}
export CLOCK_TREE_BUILT=${CLOCK_TREE_BUILT:-1}
# constraints read after the column's in the abstract sessions only, for trials of the views' derating
export ABSTRACT_EXTRA_SDC=${ABSTRACT_EXTRA_SDC:-}

# run
export FLAT_TIMING_OUT=${FLAT_TIMING_OUT:-build/flat_timing}
export FLAT_TIMING_MODES=${FLAT_TIMING_MODES:-func shift}
export FLAT_TIMING_CORNERS=${FLAT_TIMING_CORNERS:-SS TT FF}
export FLAT_TIMING_TOLERANCE_PS=${FLAT_TIMING_TOLERANCE_PS:-10}
FLAT_TIMING_STEPS=${FLAT_TIMING_STEPS:-flat abstract compare}
FLAT_TIMING_THREADS=${FLAT_TIMING_THREADS:-4}
FLAT_TIMING_TIMEOUT=${FLAT_TIMING_TIMEOUT:-3600}
STA=${STA:-sta}
script=$(dirname "$0")/flat_timing.tcl

for step in $FLAT_TIMING_STEPS; do
  case $step in
    flat|abstract|compare) ;;
    *) echo "FAIL flat_timing: unknown step $step"; exit 1 ;;
  esac
done
for mode in $FLAT_TIMING_MODES; do
  case $mode in
    func|shift) ;;
    *) echo "FAIL flat_timing: unknown mode $mode"; exit 1 ;;
  esac
done

mkdir -p "$FLAT_TIMING_OUT"
rm -f "$FLAT_TIMING_OUT/report.txt"

# one session for each view, mode and corner, since a session with both corners gives the fast view the slow
# clock-to-output; FLAT_TIMING_SESSIONS of them at a time
FLAT_TIMING_SESSIONS=${FLAT_TIMING_SESSIONS:-1}
session() {
  local mode=$1 corner=$2 view=$3
  local name=${mode}_${corner}_$view
  local log=$FLAT_TIMING_OUT/$name.log
  rm -f "$FLAT_TIMING_OUT/$name.csv"
  local start=$(date +%s)
  FLAT_TIMING_VIEW=$view FLAT_TIMING_MODE=$mode FLAT_TIMING_CORNER=$corner SIGNOFF_CORNER=$corner \
    BLOCK_SPEF=${BLOCK_SPEF//\{corner\}/$corner} BLOCK_LIB=${BLOCK_LIB//\{corner\}/$corner} COLUMN_SDC=${COLUMN_SDC//\{mode\}/$mode} \
    timeout "$FLAT_TIMING_TIMEOUT" $STA -no_init -no_splash -threads "$FLAT_TIMING_THREADS" -exit "$script" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -f "$FLAT_TIMING_OUT/$name.csv" ]; then
    grep '^FAIL' "$log" || tail -5 "$log"
    echo "FAIL flat_timing: the $view session of $mode at $corner stopped with exit status $status, see $log"
    return 1
  fi
  echo "$view $mode $corner: $(( $(date +%s) - start )) s"
}
sessions=()
for mode in $FLAT_TIMING_MODES; do
  for corner in $FLAT_TIMING_CORNERS; do
    for view in $FLAT_TIMING_STEPS; do
      [ "$view" = compare ] || sessions+=("$mode $corner $view")
    done
  done
done
running=0
failed=0
for entry in "${sessions[@]}"; do
  session $entry &
  if (( ++running >= FLAT_TIMING_SESSIONS )); then
    wait -n || failed=1
    (( running-- ))
  fi
done
while (( running > 0 )); do
  wait -n || failed=1
  (( running-- ))
done
[ $failed -eq 0 ] || exit 1

case " $FLAT_TIMING_STEPS " in
  *" compare "*) FLAT_TIMING_VIEW=compare $STA -no_init -no_splash -exit "$script" ;;
esac
