#!/usr/bin/env bash
# Evaluator unit bench: random patches and misses, then a throughput run
#
# Usage: run.sh [SEED ...]. FMA_SOURCES replaces rtl/pe_fma.sv when set.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/evaluator"
build="${BUILD:-$root/build}/unit/evaluator"
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi
fma_sources=${FMA_SOURCES:-$root/rtl/pe_fma.sv}

mkdir -p "$build"
cd "$root"

echo "building the bench in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_evaluator --Mdir "$build/obj" -o tb_evaluator \
  "$here/tb_evaluator.sv" \
  rtl/pe_evaluator.sv rtl/pe_setup.sv rtl/pe_sequencer.sv rtl/pe_lane.sv rtl/pe_lane_rf.sv \
  rtl/pe_const_buffer.sv rtl/pe_microcode.sv rtl/pe_clock_gate.sv sim/models/ICGx1_ASAP7_75t_R.v \
  $fma_sources > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
run() {
  local name=$1
  shift
  local vectors="$build/$name"
  python3 "$here/gen_vectors.py" --out "$vectors" "$@" | sed 's/^/  /'
  echo "running $name"
  if "$build/obj/tb_evaluator" +vectors="$vectors" $(cat "$vectors/counts.txt") +seed="${seed:-1}" \
       ${bench_args:-} > "$vectors/run.log" 2>&1; then
    grep -E "groups:|sizes|checked|PASS" "$vectors/run.log" | sed 's/^/  /'
  else
    grep -E "ERROR|FAIL|fatal|checked" "$vectors/run.log" | head -12 | sed 's/^/  /'
    echo "  $name FAILED (log in $vectors/run.log)"
    status=1
  fi
}

for seed in "${seeds[@]}"; do
  bench_args="" run "random_$seed" --seed "$seed"
done

# Short patches back to back, so setup overlaps the last group of each patch
seed=1 bench_args="+throughput" run short_quads --kind quad --patches 30 --max-misses 6 --seed 21
seed=1 bench_args="+throughput" run short_triangles --kind triangle --patches 30 --max-misses 6 --seed 22

# Long patches, full groups
seed=1 bench_args="+throughput" run throughput --throughput --seed 11

exit $status
