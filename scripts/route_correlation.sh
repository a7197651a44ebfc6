#!/bin/bash
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 mode corner [output folder]"
  exit 2
fi
export TIMING_MODE=$1
export TIMING_CORNER=$2
FLOW_BUILD=$(realpath -m "${FLOW_BUILD:-build/kochab_eqa}")
export ROUTE_CORRELATION_OUT=${3:-build/route_correlation}/${TIMING_MODE}_$TIMING_CORNER
export ROUTE_CORRELATION_COUNT=${ROUTE_CORRELATION_COUNT:-200}
ROUTE_CORRELATION_GRT_DB=${ROUTE_CORRELATION_GRT_DB:-$FLOW_BUILD/grt.odb}
ROUTE_CORRELATION_ROUTED_DB=${ROUTE_CORRELATION_ROUTED_DB:-$FLOW_BUILD/final.odb}
export ROUTE_CORRELATION_SPEF=${ROUTE_CORRELATION_SPEF:-$FLOW_BUILD/final.spef}
ROUTE_CORRELATION_THREADS=${ROUTE_CORRELATION_THREADS:-2}
ROUTE_CORRELATION_TIMEOUT=${ROUTE_CORRELATION_TIMEOUT:-3600}
OPENROAD=${OPENROAD:-openroad}
root=$(cd "$(dirname "$0")/.." && pwd)
script=$root/scripts/route_correlation.tcl
# the checkout that made the build, for its constraints and settings, since a build can be older than this one
source_tree=${ROUTE_CORRELATION_SOURCE:-$root}
export ROUTE_CORRELATION_CONSTRAINTS=$source_tree/constraints

# the flow's settings and library lists, exactly as the backend stages get them
settings=$(make -s --no-print-directory -C "$source_tree" --eval 'print-backend-env: ; @echo "$(backend_env)"' \
  print-backend-env FLOW_BUILD="$FLOW_BUILD") || { echo "FAIL route_correlation: no flow settings from make"; exit 1; }
eval "flow_env=( $settings )"

mkdir -p "$ROUTE_CORRELATION_OUT"
rm -f "$ROUTE_CORRELATION_OUT"/{grt,routed}.csv "$ROUTE_CORRELATION_OUT"/endpoints.csv "$ROUTE_CORRELATION_OUT"/summary.txt

# both databases at once
start=$(date +%s)
pids=()
for step in grt routed; do
  database=$ROUTE_CORRELATION_GRT_DB
  [ $step = routed ] && database=$ROUTE_CORRELATION_ROUTED_DB
  ROUTE_CORRELATION_STEP=$step ROUTE_CORRELATION_DB=$database timeout "$ROUTE_CORRELATION_TIMEOUT" \
    "${flow_env[@]}" THREADS="$ROUTE_CORRELATION_THREADS" \
    $OPENROAD -no_init -no_splash -threads "$ROUTE_CORRELATION_THREADS" -exit "$script" \
    > "$ROUTE_CORRELATION_OUT/$step.log" 2>&1 &
  pids+=($!)
done
failed=0
for index in 0 1; do
  step=$([ $index = 0 ] && echo grt || echo routed)
  wait "${pids[$index]}"
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$ROUTE_CORRELATION_OUT/$step.csv" ]; then
    grep '^FAIL' "$ROUTE_CORRELATION_OUT/$step.log" || tail -5 "$ROUTE_CORRELATION_OUT/$step.log"
    echo "FAIL route_correlation: the $step session of $TIMING_MODE $TIMING_CORNER stopped with exit status $status," \
      "see $ROUTE_CORRELATION_OUT/$step.log"
    failed=1
  fi
done
[ $failed = 0 ] || exit 1
echo "$TIMING_MODE $TIMING_CORNER: sessions $(( $(date +%s) - start )) s"

ROUTE_CORRELATION_STEP=compare $OPENROAD -no_init -no_splash -threads 1 -exit "$script" > "$ROUTE_CORRELATION_OUT/compare.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$ROUTE_CORRELATION_OUT/summary.txt" ]; then
  cat "$ROUTE_CORRELATION_OUT/compare.log"
  echo "FAIL route_correlation: the comparison of $TIMING_MODE $TIMING_CORNER stopped with exit status $status"
  exit 1
fi
grep -v '^\[INFO' "$ROUTE_CORRELATION_OUT/compare.log"
