#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
source=${1:-rtl/eqa_eye.sv}
if [ ! -f "$source" ]; then
  echo "usage: scripts/run_eye_bench.sh [eye rtl file]" >&2
  exit 2
fi
build=build/eye_bench
log=$build/eye.log
mkdir -p "$build"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal \
  --timescale 1ns/1ps --top-module eqa_eye_tb \
  -Mdir "$build/obj" -o Veqa_eye_tb \
  "$source" tb/eqa_eye_tb.sv \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

status=0
"$build/obj/Veqa_eye_tb" > "$log" 2>&1 || status=$?
grep -e '^PASS ' -e '^FAIL ' -e '^EYE BENCH' -e '%Error' "$log" || true
if [ $status -ne 0 ] || grep -q -e '^FAIL ' -e '%Error' "$log" || ! grep -q '^EYE BENCH PASS$' "$log"; then
  echo "eye bench FAIL, exit status $status, see $log" >&2
  exit 1
fi
