#!/usr/bin/env bash
# make signoff: both levels from the checkout to GDS, the sign-off command on each, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
log_dir=build/release
mkdir -p $log_dir
rm -f $log_dir/*.status

step() {
  local name=$1
  shift
  local begin=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo PASS > "$log_dir/$name.status"
    printf 'PASS %-16s %6d s\n' "$name" $((SECONDS - begin))
  else
    echo FAIL > "$log_dir/$name.status"
    printf 'FAIL %-16s %6d s\n' "$name" $((SECONDS - begin))
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# only SIGNOFF PASS signs a level off
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q -E '^SIGNOFF PASS' "$log"
}

# block to its routed database, then timed in each sign-off mode and corner before and after the ECO
step block-flow     make flow-backend THREADS="$threads"
step block-timing   make flow-timing THREADS="$threads"
# the ECO swaps threshold flavors first and calls the router only for what the swaps leave
# ECO_ROUTER=0 keeps it to the swaps, for a database whose repair the router cannot finish, and ECO=0 leaves it out
if [ "${ECO:-1}" != 0 ]; then
  step block-eco    make flow-eco THREADS="$threads" ECO_ROUTER="${ECO_ROUTER:-1}"
fi
step block-views    make flow-gds flow-views flow-timing handoff flow-layout-image THREADS="$threads"

# the block's sign-off runs beside the column's layout and the own checks; the column's sign-off reads the block's
# each level's run records its figures in runs/signoff.csv, which a release then commits
{
  step block-signoff  signoff_step $log_dir/signoff_block.txt run signoff/kochab_eqa.toml -j "$threads" --record --out build/signoff_block
} &
{
  step column-flow    make column-gds build/eqa_column/bumps.toml THREADS=4
  step floorplan      make floorplan-check floorplan-test CHECK_DB=build/kochab_eqa/final.odb THREADS=4
  step handoff-test   make handoff-test
  step clock-targets  make clock-targets clock-targets-test THREADS=4
  step scan-shift     make scan-shift
  step vt-mix         make vt-mix
  step xcheck         make xcheck
} &
wait

# flat timing, twelve sessions of about 10 to 40 minutes, runs beside the column's sign-off
step flat-timing make flat-timing FLAT_TIMING_SESSIONS=3 FLAT_TIMING_THREADS=2 &
step column-signoff signoff_step $log_dir/signoff_column.txt run signoff/eqa_column.toml -j "$threads" --record --out build/signoff_column
wait

passed=$(grep -l PASS $log_dir/*.status | wc -l)
failures=$(grep -l FAIL $log_dir/*.status | xargs -r -n1 basename | sed 's/\.status$//' | tr '\n' ' ')
[ -n "$failures" ] && echo "failed: $failures"
echo "$passed passed, $(grep -l FAIL $log_dir/*.status | wc -l) failed"
[ -z "$failures" ]
