#!/usr/bin/env bash
# expects the flow's environment (FLOW_BUILD, SLOW_LIBS, MACRO_LIBS, PLATFORM_DIR, THREADS), as make passes it
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${CLOCK_TARGETS_TEST_DIR:-build/clock_targets/test}
base=${CLOCK_TARGETS_DB:-$FLOW_BUILD/final.odb}
openroad=${OPENROAD:-openroad}
mkdir -p "$out"

passed=0
failed=0

# the check, from placement estimates
check() {
  CLOCK_TARGETS_DB=$1 CLOCK_TARGETS_SPEF= "$openroad" -no_init -no_splash -threads "$THREADS" -exit scripts/clock_targets.tcl
}

# copies of the database: unchanged, a weak clk leaf, weak buffers ahead of the axi_clk root
for weaken in none leaf root; do
  rm -f "$out/$weaken.odb"
  if ! BASE_DB=$base BAD_DB=$out/$weaken.odb WEAKEN=$weaken "$openroad" -no_init -no_splash -threads "$THREADS" -exit \
      tests/clock_targets/weaken.tcl > "$out/${weaken}_copy.log" 2>&1 || [ ! -f "$out/$weaken.odb" ]; then
    echo "FAIL clock-targets-test $weaken: no copy of $base"
    tail -5 "$out/${weaken}_copy.log"
    failed=$((failed + 1))
  fi
  grep "^$weaken:" "$out/${weaken}_copy.log"
done

# the unchanged copy, whose own failures cannot show what a case breaks
check "$out/none.odb" > "$out/none.log" 2>&1
grep '^FAIL clock_targets: ' "$out/none.log" | sed 's/^/unchanged: /'
if ! grep -q '^utilization ' "$out/none.log"; then
  echo "FAIL clock-targets-test: the unchanged copy was not measured"
  failed=$((failed + 1))
fi

# one case, which must fail with the given line
expect_fail() {
  local name=$1 database=$2 expected=$3
  if grep -q "^FAIL clock_targets: $expected" "$out/none.log"; then
    echo "FAIL clock-targets-test $name: the unchanged copy already fails '$expected'"
    failed=$((failed + 1))
  elif check "$database" > "$out/$name.log" 2>&1; then
    echo "FAIL clock-targets-test $name: the check accepted it"
    failed=$((failed + 1))
  elif grep -q "^FAIL clock_targets: $expected" "$out/$name.log"; then
    echo "PASS clock-targets-test $name: $(grep -m1 "^FAIL clock_targets: $expected" "$out/$name.log" | cut -d' ' -f3-)"
    passed=$((passed + 1))
  else
    echo "FAIL clock-targets-test $name: rejected for another reason"
    grep '^FAIL\|^Error' "$out/$name.log" | head -5
    failed=$((failed + 1))
  fi
}

expect_fail weak_leaf "$out/leaf.odb" "clk skew"
expect_fail weak_root "$out/root.odb" "axi_clk insertion"
expect_fail missing_database "$out/missing.odb" "missing database"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
