#!/usr/bin/env bash
# Landing checks: lock, design, bench, coverage and mutants at both levels, the unit tests, the slice through global placement, early sign-off, floorplan targets, the corners' Liberty views
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A signoff run passes here when its verdict is PARTIAL or OPEN, never FAIL or ERROR
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

mkdir -p build/ci
step longlife make -s longlife NUM_THREADS=$threads
step check_longlife python3 scripts/check_longlife.py

# Both function runs (bench, coverage, mutants) take several minutes on many cores, so they run beside the flow and are judged at the end
signoff_step build/ci/slice_function.log signoff/vfe_slice.toml --only lock,design,bench,coverage,mutants > /dev/null 2>&1 &
slice_function=$!
signoff_step build/ci/top_function.log signoff/vfe_top.toml --only lock,design,bench,coverage,mutants > /dev/null 2>&1 &
top_function=$!

step unit_tests make -s test-units
step slice_flow make ci-flow NUM_THREADS=$threads
step slice_early signoff_step build/ci/slice_early.log signoff/vfe_slice.toml --early build/vfe_slice/3_1_global_place.odb
step slice_place make place-slice views-slice VIEW_SOURCE=3_place NUM_THREADS=$threads
step floorplan_targets make check-slice NUM_THREADS=$threads
step floorplan_check_faults make check-fault-slice NUM_THREADS=$threads
step top_synth make synth-top NUM_THREADS=$threads
step top_early signoff_step build/ci/top_early.log signoff/vfe_top.toml --early build/vfe_top/1_synth.v
step corner_libs make -s check-corner-libs
step corner_libs_faults make -s check-corner-libs-fault

step slice_function wait $slice_function
cat build/ci/slice_function.log
step top_function wait $top_function
cat build/ci/top_function.log

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
