#!/usr/bin/env bash
# Build and run the FMA unit testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
vectors=$(realpath "${1:-$root/tests/cases/fma/vectors.hex}")
work=${FMA_BUILD:-$root/build/fma/unit}

cd "$root"
mkdir -p "$work"

# Build quietly and show the log only when the build fails
echo "fma: building in $work"
if ! verilator --binary -j 4 -Wall -Wno-DECLFILENAME --top-module fma_tb \
    -Mdir "$work/obj" -o fma_tb -f tests/unit/fma/files.f > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "fma: build failed"
  exit 1
fi

echo "fma: running with $vectors"
"$work/obj/fma_tb" +vectors="$vectors" | tee "$work/run.log"

grep -q "^fma_tb: PASS" "$work/run.log"
