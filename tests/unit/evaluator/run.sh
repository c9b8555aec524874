#!/usr/bin/env bash
# Evaluator unit bench: random patches and misses, short patches, then a throughput run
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

compile() {
  local lanes=$1
  echo "building the bench for $lanes lanes"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module tb_evaluator -GLANES="$lanes" --Mdir "$build/obj_$lanes" -o tb_evaluator \
    "$here/tb_evaluator.sv" \
    rtl/pe_evaluator.sv rtl/pe_setup.sv rtl/pe_sequencer.sv rtl/pe_lane.sv rtl/pe_lane_rf.sv \
    rtl/pe_const_buffer.sv rtl/pe_microcode.sv rtl/pe_clock_gate.sv sim/models/ICGx1_ASAP7_75t_R.v \
    $fma_sources > "$build/build_$lanes.log" 2>&1 || { tail -40 "$build/build_$lanes.log"; exit 1; }
}

status=0
run() {
  local lanes=$1
  local name=$2
  local bench_args=$3
  shift 3
  local vectors="$build/${name}_$lanes"
  python3 "$here/gen_vectors.py" --out "$vectors" "$@" | sed 's/^/  /'
  echo "running $name on $lanes lanes"
  if "$build/obj_$lanes/tb_evaluator" +vectors="$vectors" $(cat "$vectors/counts.txt") $bench_args \
       > "$vectors/run.log" 2>&1; then
    grep -E "groups|sizes|checked|PASS" "$vectors/run.log" | sed 's/^/  /'
  else
    grep -E "ERROR|FAIL|fatal|checked" "$vectors/run.log" | head -12 | sed 's/^/  /'
    echo "  $name on $lanes lanes FAILED (log in $vectors/run.log)"
    status=1
  fi
}

compile 4
for seed in "${seeds[@]}"; do
  run 4 "random_$seed" "+seed=$seed" --seed "$seed"
done

# Short patches back to back, so setup overlaps the last group of each patch
run 4 short_quads "+throughput" --kind quad --patches 30 --max-misses 6 --seed 21
run 4 short_triangles "+throughput" --kind triangle --patches 30 --max-misses 6 --seed 22

# Long patches, full groups
run 4 throughput "+throughput" --throughput --seed 11

# The other legal lane counts
for lanes in 3 5; do
  compile "$lanes"
  run "$lanes" random "+seed=7" --seed 7
done

if [ $status -eq 0 ]; then
  echo "evaluator bench: all runs passed"
else
  echo "evaluator bench: FAILED"
fi
exit $status
