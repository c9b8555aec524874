#!/usr/bin/env bash
# Build and run the walker unit testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WALKER_BUILD:-$root/build/walker}
cd "$root"
mkdir -p "$work"

# Take a given case file, or generate the expected lists from the walker model
if [ $# -ge 1 ]; then
  cases=$(realpath "$1")
else
  cases=$work/cases.txt
  python3 tests/unit/walker/gen.py --out "$cases"
fi

echo "walker: linting the RTL"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL rtl/pe_walker.sv

echo "walker: building in $work"
verilator --binary --timing -j 4 -Wno-INITIALDLY --top-module walker_tb \
  -Mdir "$work/obj" -o walker_tb -f tests/unit/walker/files.f > "$work/build.log"

# Run random handshakes (ready 60% and 25% of cycles), the cache's own timing and an always-ready cache
status=0
for run in "random 1 60" "random 2 25" "cache 1 100" "fast 1 100"; do
  set -- $run
  log=$work/run_$1_$2.log
  echo "walker: mode $1, seed $2, ready $3%"
  "$work/obj/walker_tb" +cases="$cases" +mode="$1" +ready="$3" +verilator+seed+"$2" 2>&1 | tee "$log" \
    | grep -E "^walker_tb:|Error" || true
  if ! grep -q "^walker_tb: PASS" "$log" || grep -q "Error" "$log"; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "walker: FAIL"
else
  echo "walker: PASS"
fi
exit $status
