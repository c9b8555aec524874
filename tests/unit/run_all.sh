#!/usr/bin/env bash
# Unit benches
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

passed=0
failed=0
missed=()

# Run each unit's runner and count its verdict
run_unit() {
  local name=$1
  shift
  echo "unit $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed+=("$name")
  fi
}

run_unit fma bash tests/unit/fma/run.sh
run_unit walker bash tests/unit/walker/run.sh
run_unit input bash tests/unit/input/run.sh
run_unit ring bash tests/unit/ring/run.sh
run_unit cache python3 tests/unit/cache/run.py
run_unit output python3 tests/unit/output/run.py
run_unit evaluator bash tests/unit/evaluator/run.sh

if [ ${#missed[@]} -gt 0 ]; then
  echo "units that failed: ${missed[*]}"
fi
echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
