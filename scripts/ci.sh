#!/bin/bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# Testbench, design description and lock, with the slice flow through global placement beside it
mkdir -p build/ci
make ci-place-slice > build/ci/place-slice.log 2>&1 &
place_pid=$!

step function-top signoff run signoff/mir_top.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/function-top
step lock-slice signoff run signoff/mir_slice.toml -j 2 --only lock,design --out build/ci/design-slice

echo "=== place-slice: make ci-place-slice (log in build/ci/place-slice.log)"
if wait $place_pid; then
  passed=$((passed + 1))
  echo "=== place-slice: pass"
else
  failed=$((failed + 1))
  failures+=("place-slice")
  tail -40 build/ci/place-slice.log
  echo "=== place-slice: FAIL"
fi

# Constraints and taps before routing, and the top's synthesis from the placed slice's views
step early-slice signoff run signoff/mir_slice.toml -j 8 --early build/flow/results/asap7/mir_slice/base/3_3_place_gp.odb --out build/ci/early-slice
step place-slice-dp make place-slice
step synth-top make synth-top
step early-top signoff run signoff/mir_top.toml -j 8 --early build/flow_top/results/asap7/mir_top/base/1_2_yosys.v --out build/ci/early-top
step steer-copies-top make steer-check-top

if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
