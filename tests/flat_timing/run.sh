#!/bin/bash
set -u
here=$(dirname "$0")
check=$here/../../scripts/flat_timing.sh
out=${FLAT_TIMING_TEST_OUT:-build/flat_timing/tests}
block_lib='build/eqa_column/views/kochab_eqa_{corner}.lib'
block_lib=${BLOCK_LIB:-$block_lib}
typical_lib=${block_lib//\{corner\}/TT}
block_lib=${block_lib//\{corner\}/SS}
arrivals=${COLUMN_BLOCK_ARRIVALS:-build/eqa_column/views}
failed=0
mkdir -p "$out"

export FLAT_TIMING_MODES=func FLAT_TIMING_CORNERS=SS

# abstract timing of func at SS and of shift at TT, the references that the other cases are compared against
rm -rf "$out/reference"
if ! FLAT_TIMING_OUT=$out/reference FLAT_TIMING_STEPS=abstract BLOCK_LIB=$block_lib "$check" > "$out/reference.log" 2>&1 ||
    ! FLAT_TIMING_OUT=$out/reference FLAT_TIMING_MODES=shift FLAT_TIMING_CORNERS=TT FLAT_TIMING_STEPS=abstract \
      BLOCK_LIB=$typical_lib "$check" >> "$out/reference.log" 2>&1; then
  tail -3 "$out/reference.log"
  echo "FAIL flat_timing test: the reference sessions did not run"
  exit 1
fi

# the same result on both sides must pass
mkdir -p "$out/same"
cp "$out/reference/func_SS_abstract.csv" "$out/same/func_SS_flat.csv"
cp "$out/reference/func_SS_abstract.csv" "$out/same/func_SS_abstract.csv"
if FLAT_TIMING_OUT=$out/same FLAT_TIMING_STEPS=compare "$check" > "$out/same.log" 2>&1; then
  echo "PASS flat_timing test: equal results pass"
else
  tail -3 "$out/same.log"
  echo "FAIL flat_timing test: equal results failed"
  failed=1
fi

# the clock-to-output arc of chain_out_valid 50 ps slower must fail on that chain bit between every pair of copies,
# and on no other pin
rm -rf "$out/slow_arc"
mkdir -p "$out/slow_arc"
python3 "$here/slow_arc.py" "$block_lib" "$out/slow_arc/kochab_eqa_SS.lib" chain_out_valid clk 50 || exit 1
cp "$out/reference/func_SS_abstract.csv" "$out/slow_arc/func_SS_flat.csv"
FLAT_TIMING_OUT=$out/slow_arc FLAT_TIMING_STEPS="abstract compare" \
  BLOCK_LIB=$out/slow_arc/kochab_eqa_SS.lib "$check" > "$out/slow_arc.log" 2>&1
status=$?
missed=$(sed -n 's/^miss: func SS setup \([^:]*\): .*/\1/p' "$out/slow_arc/report.txt" 2>/dev/null | sort | tr '\n' ' ')
expected="u_eqa0/chain_out_valid u_eqa1/chain_in_valid u_eqa1/chain_out_valid u_eqa2/chain_in_valid u_eqa2/chain_out_valid "
if [ "$status" -ne 0 ] && [ "$missed" = "$expected" ] && grep -q '^FAIL flat_timing' "$out/slow_arc.log"; then
  echo "PASS flat_timing test: a slowed arc fails on $missed"
else
  tail -3 "$out/slow_arc.log"
  echo "FAIL flat_timing test: a slowed arc gave exit status $status and misses on '$missed', expected '$expected'"
  failed=1
fi

# a result without the reference that its port budgets need must fail
rm -rf "$out/no_reference"
mkdir -p "$out/no_reference"
grep -v '^# reference_setup_clk ' "$out/reference/func_SS_abstract.csv" > "$out/no_reference/func_SS_flat.csv"
cp "$out/reference/func_SS_abstract.csv" "$out/no_reference/func_SS_abstract.csv"
FLAT_TIMING_OUT=$out/no_reference FLAT_TIMING_STEPS=compare "$check" > "$out/no_reference.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL .*the flat result of func at SS has no setup reference for clk" "$out/no_reference.log"; then
  echo "PASS flat_timing test: a result without a reference fails"
else
  tail -3 "$out/no_reference.log"
  echo "FAIL flat_timing test: a result without a reference gave exit status $status"
  failed=1
fi

# a pin that faces a port on one side and another copy on the other must fail
rm -rf "$out/budget"
mkdir -p "$out/budget"
sed 's/^\(u_eqa1,chain_in,u_eqa1\/chain_in_valid,input\),-,/\1,clk,/' "$out/reference/func_SS_abstract.csv" > "$out/budget/func_SS_flat.csv"
cp "$out/reference/func_SS_abstract.csv" "$out/budget/func_SS_abstract.csv"
FLAT_TIMING_OUT=$out/budget FLAT_TIMING_STEPS=compare "$check" > "$out/budget.log" 2>&1
status=$?
if ! cmp -s "$out/budget/func_SS_flat.csv" "$out/budget/func_SS_abstract.csv" && [ "$status" -ne 0 ] && \
    grep -q "^FAIL .*u_eqa1/chain_in_valid at SS is input with budget clk flat and input with budget - abstract" "$out/budget.log"; then
  echo "PASS flat_timing test: a pin with different budgets fails"
else
  tail -3 "$out/budget.log"
  echo "FAIL flat_timing test: a pin with different budgets gave exit status $status"
  failed=1
fi

# the block's clk arrival 30 ps later at SS must fail on every pin that faces a clk port, and on no pin between copies
# or at the AXI ports
rm -rf "$out/late_arrival"
mkdir -p "$out/late_arrival/arrivals"
awk '$1 == "clk" {$2 += 30; $3 += 30} {print}' "$arrivals/kochab_eqa_SS.arrival" > "$out/late_arrival/arrivals/kochab_eqa_SS.arrival"
cp "$out/reference/func_SS_abstract.csv" "$out/late_arrival/func_SS_flat.csv"
FLAT_TIMING_OUT=$out/late_arrival FLAT_TIMING_STEPS="abstract compare" BLOCK_LIB=$block_lib \
  COLUMN_BLOCK_ARRIVALS=$out/late_arrival/arrivals "$check" > "$out/late_arrival.log" 2>&1
status=$?
facing=$(grep '^u_eqa[0-9],[a-z_]*,[^,]*,[a-z]*,clk,' "$out/reference/func_SS_abstract.csv" | grep -vc ',untimed$')
missed=$(grep -c '^miss: func SS setup ' "$out/late_arrival/report.txt" 2>/dev/null)
wrong=$(grep '^miss: func SS setup ' "$out/late_arrival/report.txt" 2>/dev/null | grep -c -e '/s_axi_' -e '/irq' \
  -e 'u_eqa[12]/chain_in' -e 'u_eqa[01]/chain_out')
if [ "$status" -ne 0 ] && [ "$facing" -gt 0 ] && [ "$missed" = "$facing" ] && [ "$wrong" = 0 ]; then
  echo "PASS flat_timing test: a late register arrival fails on the $missed pins that face clk ports"
else
  tail -3 "$out/late_arrival.log"
  echo "FAIL flat_timing test: a late register arrival gave exit status $status and $missed misses for $facing pins, $wrong elsewhere"
  failed=1
fi

# an abstract session without the block's register arrival must stop
rm -rf "$out/no_arrival"
mkdir -p "$out/no_arrival/arrivals"
FLAT_TIMING_OUT=$out/no_arrival FLAT_TIMING_STEPS=abstract BLOCK_LIB=$block_lib \
  COLUMN_BLOCK_ARRIVALS=$out/no_arrival/arrivals "$check" > "$out/no_arrival.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL abstract func SS: constraints: .*no_arrival/arrivals/kochab_eqa_SS.arrival" "$out/no_arrival.log"; then
  echo "PASS flat_timing test: missing register arrivals fail"
else
  tail -3 "$out/no_arrival.log"
  echo "FAIL flat_timing test: missing register arrivals gave exit status $status"
  failed=1
fi

# a missing block SPEF must stop the flat session
rm -rf "$out/no_spef"
FLAT_TIMING_OUT=$out/no_spef FLAT_TIMING_STEPS="flat compare" BLOCK_SPEF=$out/no_spef/missing.spef \
  "$check" > "$out/no_spef.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL flat func SS: no file $out/no_spef/missing.spef" "$out/no_spef.log"; then
  echo "PASS flat_timing test: a missing block SPEF fails"
else
  tail -3 "$out/no_spef.log"
  echo "FAIL flat_timing test: a missing block SPEF gave exit status $status"
  failed=1
fi

# in shift at TT, the clock-to-output arc of chain_out_valid 50 ps slower must fail on that pin of every copy and on
# the abutted chain_in_valid that reads it, for setup and for hold, and on no other pin
rm -rf "$out/shift_arc"
mkdir -p "$out/shift_arc"
python3 "$here/slow_arc.py" "$typical_lib" "$out/shift_arc/kochab_eqa_TT.lib" 'chain_out_valid' clk 50 || exit 1
cp "$out/reference/shift_TT_abstract.csv" "$out/shift_arc/shift_TT_flat.csv"
FLAT_TIMING_OUT=$out/shift_arc FLAT_TIMING_MODES=shift FLAT_TIMING_CORNERS=TT FLAT_TIMING_STEPS="abstract compare" \
  BLOCK_LIB=$out/shift_arc/kochab_eqa_TT.lib "$check" > "$out/shift_arc.log" 2>&1
status=$?
missed=$(sed -n 's/^miss: shift TT \([a-z]* [^:]*\): .*/\1/p' "$out/shift_arc/report.txt" 2>/dev/null | sort | tr '\n' ' ')
expected="hold u_eqa0/chain_out_valid hold u_eqa1/chain_in_valid hold u_eqa1/chain_out_valid hold u_eqa2/chain_in_valid hold u_eqa2/chain_out_valid setup u_eqa0/chain_out_valid setup u_eqa1/chain_in_valid setup u_eqa1/chain_out_valid setup u_eqa2/chain_in_valid setup u_eqa2/chain_out_valid "
if [ "$status" -ne 0 ] && [ "$missed" = "$expected" ] && grep -q '^FAIL flat_timing' "$out/shift_arc.log"; then
  echo "PASS flat_timing test: a slowed chain arc fails in shift at TT on $missed"
else
  tail -3 "$out/shift_arc.log"
  echo "FAIL flat_timing test: a slowed chain arc gave exit status $status and misses on '$missed', expected '$expected'"
  failed=1
fi

# a result without the typical corner's hold must fail
rm -rf "$out/no_hold"
mkdir -p "$out/no_hold"
cp "$out/reference/shift_TT_abstract.csv" "$out/no_hold/shift_TT_abstract.csv"
grep -v ',hold,' "$out/reference/shift_TT_abstract.csv" > "$out/no_hold/shift_TT_flat.csv"
FLAT_TIMING_OUT=$out/no_hold FLAT_TIMING_MODES=shift FLAT_TIMING_CORNERS=TT FLAT_TIMING_STEPS=compare "$check" > "$out/no_hold.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^FAIL .*the flat result of shift at TT has checks 'setup', not 'hold setup'" "$out/no_hold.log"; then
  echo "PASS flat_timing test: a result without hold fails"
else
  tail -3 "$out/no_hold.log"
  echo "FAIL flat_timing test: a result without hold gave exit status $status"
  failed=1
fi

# views whose clock-to-output spread the early derate does not cover must stop the abstract session, and so must
# arrival files without the spread; 6% lies above what any early derate from 0.90 up covers
for variant in wide_spread no_spread; do
  rm -rf "$out/$variant"
  mkdir -p "$out/$variant/arrivals"
  for corner in SS TT FF; do
    case $variant in
      wide_spread) sed 's/^# clock_to_output_spread [0-9.]* /# clock_to_output_spread 0.06000 /' ;;
      no_spread) grep -v '^# clock_to_output_spread ' ;;
    esac < "$arrivals/kochab_eqa_$corner.arrival" > "$out/$variant/arrivals/kochab_eqa_$corner.arrival"
  done
  FLAT_TIMING_OUT=$out/$variant FLAT_TIMING_STEPS=abstract BLOCK_LIB=$block_lib COLUMN_BLOCK_ARRIVALS=$out/$variant/arrivals \
    "$check" > "$out/$variant.log" 2>&1
  status=$?
  message=$(grep -o "^FAIL abstract func SS: constraints: .*" "$out/$variant.log")
  case $variant in
    wide_spread) wanted="exceeds 0.95 x (1 - 0.06000) at SS" ;;
    no_spread) wanted="kochab_eqa_SS.arrival has no clock-to-output spread" ;;
  esac
  if [ "$status" -ne 0 ] && [[ $message == *"$wanted"* ]]; then
    echo "PASS flat_timing test: arrival files with $variant fail"
  else
    tail -3 "$out/$variant.log"
    echo "FAIL flat_timing test: arrival files with $variant gave exit status $status"
    failed=1
  fi
done

exit $failed
