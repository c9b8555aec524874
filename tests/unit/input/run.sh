#!/usr/bin/env bash
# Build and run the patch input unit testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${INPUT_BUILD:-$root/build/unit_input}
seed=${1:-1}

cd "${INPUT_SOURCE:-$root}"
mkdir -p "$work"

echo "input: building in $work"
if ! verilator --binary --timing --timescale 1ps/1ps -j 4 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-PROCASSINIT --top-module input_tb -Mdir "$work/obj" -o input_tb -f tests/unit/input/files.f \
  > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  exit 1
fi

echo "input: running with seed $seed"
"$work/obj/input_tb" +seed="$seed" | tee "$work/run.log"

grep -q "^input_tb: PASS" "$work/run.log"
