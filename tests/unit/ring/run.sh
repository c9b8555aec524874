#!/usr/bin/env bash
# Build and run the ring node unit testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${RING_BUILD:-$root/build/unit_ring}
seed=${1:-1}

cd "${RING_SOURCE:-$root}"
mkdir -p "$work"

echo "ring: building in $work"
if ! verilator --binary --timing --timescale 1ps/1ps -j 4 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-PROCASSINIT -Wno-BLKSEQ -Wno-ZERODLY --top-module ring_tb -Mdir "$work/obj" -o ring_tb -f tests/unit/ring/files.f \
  > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  exit 1
fi

echo "ring: running with seed $seed"
"$work/obj/ring_tb" +seed="$seed" | tee "$work/run.log"

grep -q "^ring_tb: PASS" "$work/run.log"
