#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/scan_shift.sh [--selftest] [NETLIST [CHAIN_DESCRIPTION]]" >&2
  exit 2
}

mode=check
inputs=()
for argument in "$@"; do
  case "$argument" in
    --selftest) mode=selftest ;;
    -*) usage ;;
    *) inputs+=("$(realpath -m -s -- "$argument")") ;;
  esac
done
if [ ${#inputs[@]} -gt 2 ]; then
  usage
fi

cd "$(dirname "$0")/.."
netlist=${inputs[0]:-${SCAN_SHIFT_NETLIST:-build/kochab_eqa/final.v}}
description=${inputs[1]:-${SCAN_SHIFT_CHAINS:-build/kochab_eqa/reports/scan_chains.txt}}
build=build/scan_shift
mkdir -p "$build"

# a second run waits, because every run rebuilds the cell copies and its folders under build/scan_shift
exec 9> "$build/lock"
flock 9

# cell models
# the kit ships RVT models only, so each file is copied once per flavour with the suffix renamed
# the copies leave out the timing checks and the gates that only feed them, which would slow the bench by a third, and each delayed_ net of a check is tied to its pin
# every flop gets 20 ps from clock to output, so that with the clock tree simulated without delay no flop on a later leaf can capture its neighbour's new value
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
read -r -d '' lean <<'EOF'
/^module / { delayed = "" }
delayed == "" && /^[[:space:]]*wire delayed_/ {
  delayed = $0
  gsub(/[[:space:]]*wire[[:space:]]+|;/, "", delayed)
}
/^[[:space:]]*buf \(QN?, int_fwire_IQN?\);/ { sub(/buf /, "buf #(0.02) ") }
/^[[:space:]]*\/\/ Timing/ { skipping = 1; next }
skipping && /^endmodule/ {
  count = split(delayed, names, /,[[:space:]]*/)
  for (name = 1; name <= count; name++) {
    pin = names[name]
    sub(/^delayed_/, "", pin)
    printf "\tassign %s = %s;\n", names[name], pin
  }
  skipping = 0
}
!skipping { print }
EOF
cells=()
mkdir -p "$build/cells"
for model in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  for flavour in R L SL; do
    copy=$build/cells/$(basename "$model" .v)_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" | awk "$lean" > "$copy"
    cells+=("$copy")
  done
done
if ! grep -q 'buf #(0.02) (QN, int_fwire_IQN);' "$build"/cells/asap7sc7p5t_SEQ_*_L.v ||
    ! grep -q 'assign delayed_SI = SI;' "$build"/cells/asap7sc7p5t_SEQ_*_L.v; then
  echo "scan_shift: the flop models of the kit did not take the run-time changes" >&2
  exit 1
fi

shopt -s nullglob
memories=(tb/models/*.v tb/models/*.sv)
shopt -u nullglob
if [ ${#memories[@]} -eq 0 ]; then
  echo "scan_shift: no memory models in tb/models" >&2
  exit 1
fi

# description reader
# a chain line comes before its flops as scan_stitch.tcl writes it, or after them as final.tcl writes it
# the result is the description in the first form, with every rule checked
read -r -d '' normalize <<'EOF'
function fail(message) {
  printf "line %d: %s\n", NR, message > "/dev/stderr"
  failed = 1
  exit 1
}
function close_chain(number, count, parity, clock) {
  if (number in count_of) fail("chain " number " is described twice")
  if (count != listed) fail("chain " number " is described with " count " flops but lists " listed)
  count_of[number] = count
  out_parity_of[number] = parity
  clock_of[number] = clock
  body_of[number] = body
  chains++
  listed = 0
  body = ""
}
/^[[:space:]]*(#.*)?$/ { next }
$1 == "chain" {
  if (!match($0, /^chain [0-9]+( clock [^ ]+ in [^ ]+ out [^ ]+)? flops [0-9]+ out_parity [01]$/)) fail("unreadable chain line")
  number = $2 + 0
  count = $(NF - 2) + 0
  parity = $NF + 0
  clock = "unknown"
  if (NF == 12) {
    clock = $4
    if ($6 != "scan_in[" number "]" || $8 != "scan_out[" number "]") fail("chain " number " is not on scan_in[" number "] and scan_out[" number "]")
  }
  if (form == "") form = listed ? "trailer" : "header"
  if (form == "header") {
    if (open) close_chain(open_number, open_count, open_parity, open_clock)
    open = 1
    open_number = number
    open_count = count
    open_parity = parity
    open_clock = clock
  } else {
    close_chain(number, count, parity, clock)
  }
  next
}
/^[0-9]+ [01] [^ ]+$/ {
  if (form == "header" && !open) fail("flop outside a chain")
  if ($1 + 0 != listed) fail("position " $1 " where " listed " was expected")
  if ($3 in seen) fail("flop " $3 " is listed twice")
  seen[$3] = 1
  body = body $0 "\n"
  listed++
  next
}
{ fail("unreadable line") }
END {
  if (failed) exit 1
  if (form == "header" && open) close_chain(open_number, open_count, open_parity, open_clock)
  if (form == "trailer" && listed) fail("flops after the last chain line")
  if (chains == 0) fail("no chain")
  for (number = 0; number < chains; number++) {
    if (!(number in count_of)) fail("chain " number " is missing")
    printf "chain %d clock %s in scan_in[%d] out scan_out[%d] flops %d out_parity %d\n", number, clock_of[number], number, number, count_of[number], out_parity_of[number]
    printf "%s", body_of[number]
  }
}
EOF

# bench sources from a description in the first form
read -r -d '' generate <<'EOF'
function escaped(name) {
  return "\\" name " "
}
$1 == "chain" {
  chain = $2
  chains++
  if ($10 > longest) longest = $10
  load = load sprintf("    flops[%d] = %d;\n    out_parity[%d] = 1'b%d;\n    clock_name[%d] = \"%s\";\n", chain, $10, chain, $12, chain, $4)
  next
}
{
  load = load sprintf("    parity[%d][%d] = 1'b%d;\n    flop_name[%d][%d] = \"%s\";\n", chain, $1, $2, chain, $1, $3)
  sample = sample sprintf("    flop_output[%d][%d] = dut.%s.QN;\n", chain, $1, escaped($3))
}
END {
  printf "// generated by scripts/scan_shift.sh from %s\nlocalparam int CHAINS = %d;\nlocalparam int LONGEST = %d;\n", source, chains, longest > parameters
  printf "// generated by scripts/scan_shift.sh from %s\n\n  task automatic load_description;\n%s  endtask\n\n  task automatic sample_flops;\n%s  endtask\n", source, load, sample > tasks
}
EOF

# one check of a netlist against a description in its own folder
# the verdict lines go to stdout, and the status is zero only when every chain passed
check() {
  local netlist=$1
  local description=$2
  local work=$3
  rm -rf "$work"
  mkdir -p "$work"

  if [ ! -s "$netlist" ]; then
    printf 'FAIL setup: no netlist at %s\n0 passed, 1 failed\n' "$netlist"
    return 1
  fi
  if [ ! -s "$description" ]; then
    printf 'FAIL setup: no chain description at %s\n0 passed, 1 failed\n' "$description"
    return 1
  fi
  if ! awk "$normalize" "$description" > "$work/chains.txt" 2> "$work/description.log"; then
    printf 'FAIL setup: the chain description %s is unreadable, %s\n0 passed, 1 failed\n' "$description" "$(head -1 "$work/description.log")"
    return 1
  fi
  local chains
  chains=$(grep -c '^chain ' "$work/chains.txt")

  # scan ports, as buses or one bit a port
  local inputs outputs
  inputs=$(grep -cE '^[[:space:]]*input \\scan_in\[[0-9]+\] ;' "$netlist")
  outputs=$(grep -cE '^[[:space:]]*output \\scan_out\[[0-9]+\] ;' "$netlist")
  if [ "$inputs" -eq 0 ] && [ "$outputs" -eq 0 ]; then
    inputs=$(sed -nE "s/^[[:space:]]*input \[([0-9]+):0\] scan_in;/\1/p" "$netlist")
    outputs=$(sed -nE "s/^[[:space:]]*output \[([0-9]+):0\] scan_out;/\1/p" "$netlist")
    inputs=$(( ${inputs:--1} + 1 ))
    outputs=$(( ${outputs:--1} + 1 ))
    printf '    .scan_in(scan_in),\n    .scan_out(scan_out),\n' > "$work/scan_ports.svh"
  else
    for ((chain = 0; chain < chains; chain++)); do
      printf '    .\\scan_in[%d] (scan_in[%d]),\n    .\\scan_out[%d] (scan_out[%d]),\n' $chain $chain $chain $chain
    done > "$work/scan_ports.svh"
  fi
  if [ "$inputs" -ne "$chains" ] || [ "$outputs" -ne "$chains" ]; then
    printf 'FAIL setup: the netlist has %d scan inputs and %d scan outputs for %d described chains\n0 passed, %d failed\n' \
      "$inputs" "$outputs" "$chains" "$chains"
    return 1
  fi

  awk -v source="$description" -v parameters="$work/scan_chains.svh" -v tasks="$work/scan_flops.svh" "$generate" "$work/chains.txt"

  if ! iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/sim.vvp" \
      tb/scan_shift_tb.sv "$netlist" "${memories[@]}" "${cells[@]}" > "$work/iverilog.log" 2>&1; then
    head -10 "$work/iverilog.log" | sed 's/^/    /'
    printf 'FAIL setup: the bench does not build, see %s/iverilog.log\n0 passed, %d failed\n' "$work" "$chains"
    return 1
  fi
  vvp -n "$work/sim.vvp" > "$work/vvp.log" 2>&1

  # one verdict for every chain, or the run fails
  local passed=0
  local failed=0
  for ((chain = 0; chain < chains; chain++)); do
    local lines
    lines=$(grep -E "^(PASS|FAIL) chain $chain " "$work/vvp.log")
    if [ "$(printf '%s' "$lines" | grep -c '^')" -ne 1 ]; then
      lines="FAIL chain $chain: no verdict from the simulation, see $work/vvp.log"
    fi
    echo "$lines"
    case "$lines" in
      PASS*) passed=$((passed + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

if [ "$mode" = check ]; then
  echo "scan shift of $netlist against $description"
  check "$netlist" "$description" "$build/run"
  exit
fi

# self-test
# every bad input must fail, on each chain that was changed, and the two simulations run side by side
start=$SECONDS
good=$build/selftest_chains.txt
if [ ! -s "$netlist" ] || ! awk "$normalize" "$description" > "$good" 2> /dev/null; then
  echo "selftest FAIL: the inputs $netlist and $description are missing or unreadable"
  exit 1
fi

# a chain described one flop shorter than stitched, with its parity to match
shorter=$(awk '$1 == "chain" && $10 > 1 { print $2; exit }' "$good")
awk -v chain="$shorter" '
  $1 == "chain" { current = $2; last = $10 - 1 }
  $1 == "chain" && current == chain { $10 = last; $12 = 1 - $12 }
  current == chain && $1 == last && $1 != "chain" { next }
  { print }
' "$good" > "$build/selftest_shorter.txt"

# a chain line whose count disagrees with its list of flops
awk -v chain="$shorter" '$1 == "chain" && $2 == chain { $10 = $10 + 1 } { print }' "$good" > "$build/selftest_count.txt"

# two flops at the same position of two chains of one clock and length trade their scan inputs
read -r first second position < <(awk '
  $1 == "chain" {
    key = $4 " " $10
    if (key in owner) {
      print owner[key], $2, int($10 / 2)
      exit
    }
    owner[key] = $2
  }
' "$good")
flop_at() {
  awk -v chain="$1" -v position="$2" '$1 == "chain" { current = $2; next } current == chain && $1 == position { print $3 }' "$good"
}
first_flop=$(flop_at "${first:-0}" "${position:-0}")
second_flop=$(flop_at "${second:-0}" "${position:-0}")
swapped=$build/selftest_swapped.v
awk -v first="$first_flop" -v second="$second_flop" '
  function instance(line,    words) {
    if (!match(line, /^[[:space:]]*[A-Za-z0-9_]+ +[^ ]+ +\(/)) return ""
    split(line, words, " ")
    sub(/^\\/, "", words[2])
    return words[2]
  }
  {
    name = instance($0)
    if (name != "") current = name
  }
  NR == FNR {
    if ((current == first || current == second) && match($0, /\.SI\([^)]*\)/)) net[current] = substr($0, RSTART, RLENGTH)
    next
  }
  (current == first || current == second) && match($0, /\.SI\([^)]*\)/) {
    $0 = substr($0, 1, RSTART - 1) net[current == first ? second : first] substr($0, RSTART + RLENGTH)
    changed++
  }
  { print }
  END { exit (changed != 2) }
' "$netlist" "$netlist" > "$swapped"
swap_status=$?

check "$netlist" "$build/selftest_shorter.txt" "$build/selftest_shorter" > "$build/selftest_shorter.out" &
shorter_job=$!
check "$swapped" "$good" "$build/selftest_swapped" > "$build/selftest_swapped.out" &
swapped_job=$!
check "$netlist" "$build/selftest_count.txt" "$build/selftest_count" > "$build/selftest_count.out"
count_status=$?
wait $shorter_job
shorter_status=$?
wait $swapped_job
swapped_status=$?

caught=0
missed=0
judge() {
  local name=$1
  local status=$2
  shift 2
  local verdict=caught
  if [ "$status" -eq 0 ]; then
    verdict=MISSED
  fi
  for pattern in "$@"; do
    if ! grep -qE "$pattern" "$build/selftest_$name.out"; then
      verdict=MISSED
    fi
  done
  sed 's/^/    /' "$build/selftest_$name.out"
  echo "selftest $name: $verdict"
  if [ $verdict = caught ]; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
}

echo "selftest shorter: chain $shorter described one flop shorter"
judge shorter $shorter_status "^FAIL chain $shorter "
echo "selftest count: chain $shorter described with one flop more than it lists"
judge count $count_status '^FAIL setup: .* unreadable'
if [ $swap_status -ne 0 ] || [ -z "$first_flop" ] || [ -z "$second_flop" ]; then
  echo "selftest swapped: MISSED, no two flops could trade their scan inputs"
  missed=$((missed + 1))
else
  echo "selftest swapped: $first_flop (chain $first) and $second_flop (chain $second) at position $position trade their scan inputs"
  judge swapped $swapped_status "^FAIL chain $first " "^FAIL chain $second "
fi

echo "selftest $caught caught, $missed missed, $((SECONDS - start)) s"
[ $missed -eq 0 ]
