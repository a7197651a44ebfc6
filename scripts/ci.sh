#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# one step: name, then the command; its output goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local begin=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-16s %5d s\n' "$name" $((SECONDS - begin))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL %-16s %5d s\n' "$name" $((SECONDS - begin))
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# a sign-off run passes when its verdict is PASS or PARTIAL and nothing failed
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q -E '^SIGNOFF (PASS|PARTIAL)' "$log"
}

step model       make model-test
step function    signoff_step build/ci/signoff_function.txt run signoff/kochab_eqa.toml --only lock,design,bench,coverage,mutants --out build/signoff_function
step bench-lags  make bench-lags
step bench-eye   make bench-eye
step xcheck      make xcheck-rtl
step vt-mix-test tests/vt_mix/run.sh
step gplace      make flow-gplace THREADS=8
step flow-check  make flow-check CHECK_DB=build/kochab_eqa/gplace.odb THREADS=8
step floorplan   make floorplan-check floorplan-test CHECK_DB=build/kochab_eqa/gplace.odb THREADS=8
step early-block signoff_step build/ci/signoff_early_block.txt run signoff/kochab_eqa.toml --early build/kochab_eqa/gplace.odb --out build/signoff_early_block
step early-column make column-early

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
