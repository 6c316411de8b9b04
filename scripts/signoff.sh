#!/usr/bin/env bash
# Full rebuild of both levels to GDS, sign-off of each, and the project's own checks on the routed layouts
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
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

# Only SIGNOFF PASS counts. OPEN (every miss pending) is printed with its pending rows and counts as a failure here.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q '^SIGNOFF PASS' "$log"
}

mkdir -p build/release
step longlife make -s longlife NUM_THREADS=$threads

# Slice first: the top takes in its GDS and the views written from its routed database
step slice_layout make final-slice views-slice NUM_THREADS=$threads
step slice_signoff signoff_step build/release/vfe_slice.log signoff/vfe_slice.toml
step top_layout make final-top views-top NUM_THREADS=$threads
step top_signoff signoff_step build/release/vfe_top.log signoff/vfe_top.toml

# Own checks on the routed layouts
for level in slice top; do
  step trunks_$level make check-trunks-$level NUM_THREADS=$threads
  step trunks_faults_$level make check-trunks-fault-$level NUM_THREADS=$threads
  step targets_$level make check-final-$level NUM_THREADS=$threads
  step scan_shift_$level make scan-sim-$level NUM_THREADS=$threads
  step four_state_$level make xsim-$level NUM_THREADS=$threads
done
step flat_timing make flat-timing NUM_THREADS=$threads
step ir_total make ir-total
step rail_vias make check-rail-vias-top NUM_THREADS=$threads
step handoff make handoff NUM_THREADS=$threads

# Each own check must still fail on its planted fault
step targets_faults make check-final-fault-slice check-final-fault-top NUM_THREADS=$threads
step scan_shift_faults make scan-sim-fault-slice NUM_THREADS=$threads
step four_state_faults make xsim-fault-slice NUM_THREADS=$threads
step flat_timing_faults make flat-timing-fault NUM_THREADS=$threads
step ir_total_faults make ir-total-fault
step rail_vias_faults make check-rail-vias-fault-top NUM_THREADS=$threads

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
