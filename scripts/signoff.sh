#!/usr/bin/env bash
# make signoff: both levels from the checkout to GDS, the sign-off command on each, and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
mkdir -p build/release

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local begin=$SECONDS
  if "$@" > "build/release/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-16s %6d s\n' "$name" $((SECONDS - begin))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL %-16s %6d s\n' "$name" $((SECONDS - begin))
    tail -25 "build/release/$name.log" | sed 's/^/    /'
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

# block
step block-flow     make flow-backend THREADS="$threads"
step block-eco      make flow-eco THREADS="$threads"
step block-views    make flow-gds flow-views THREADS="$threads"
step block-signoff  signoff_step build/release/signoff_block.txt run signoff/kochab_eqa.toml -j "$threads" --out build/signoff_block
step floorplan      make floorplan-check CHECK_DB=build/kochab_eqa/final.odb THREADS="$threads"
step clock-targets  make clock-targets clock-targets-test
step scan-shift     make scan-shift
step vt-mix         make vt-mix
step xcheck         make xcheck

# column
step column-flow    make column-gds build/eqa_column/bumps.toml THREADS="$threads"
step column-signoff signoff_step build/release/signoff_column.txt run signoff/eqa_column.toml -j "$threads" --out build/signoff_column
step flat-timing    make flat-timing

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
