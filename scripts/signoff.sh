#!/usr/bin/env bash
# Full rebuild of both levels to GDS, sign-off of each, and the project's own checks on the routed layouts
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
half=$(( threads > 1 ? threads / 2 : 1 ))
release=build/release
mkdir -p $release
results=$release/results.txt
: > $results

# Each step appends its verdict to the results file, so steps may run in background groups.
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "pass $name $((SECONDS - start))" >> $results
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name $((SECONDS - start))" >> $results
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Only SIGNOFF PASS counts. OPEN (every miss pending) is printed with its pending rows and counts as a failure here.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF PASS' "$log"
}

own_checks() {
  local level=$1
  local jobs=$2
  step trunks_$level make check-trunks-$level NUM_THREADS=$jobs
  step trunks_faults_$level make check-trunks-fault-$level NUM_THREADS=$jobs
  step clock_transition_$level make clock-transition-$level NUM_THREADS=$jobs
  step clock_transition_faults_$level make check-clock-transition-fault-$level NUM_THREADS=$jobs
  step targets_$level make check-final-$level NUM_THREADS=$jobs
  step scan_shift_$level make scan-sim-$level NUM_THREADS=$jobs
  step four_state_$level make xsim-$level NUM_THREADS=$jobs
}

step longlife make -s longlife NUM_THREADS=$threads

# Slice
# The top takes in the slice's GDS and the views written from its routed database. The slice's sign-off and
# its own checks then run beside the top's build, at half the threads each.
step slice_layout make final-slice views-slice NUM_THREADS=$threads
step corner_libs make -s check-corner-libs
(
  step slice_signoff signoff_step $release/vfe_slice.log signoff/vfe_slice.toml --record
  step slice_release signoff_step $release/vfe_slice_release.log signoff/vfe_slice.toml --release \
    --out build/signoff-release/vfe_slice
  own_checks slice $half
) > $release/slice_checks.log 2>&1 &
slice_checks=$!

# Top
# Without a routed top every later step would start the top's build again, so they are failed unrun.
step top_layout make final-top views-top NUM_THREADS=$threads
wait $slice_checks
cat $release/slice_checks.log
if grep -q '^FAIL top_layout' $results; then
  for name in top_release trunks_top trunks_faults_top clock_transition_top clock_transition_faults_top targets_top \
      scan_shift_top four_state_top flat_timing ir_total rail_vias antenna_strict handoff top_signoff targets_faults \
      scan_shift_faults four_state_faults flat_timing_faults ir_total_faults rail_vias_faults corner_libs_faults lock; do
    echo "FAIL $name 0 not run: no routed top" >> $results
  done
  grep '^FAIL' $results | sed 's/^FAIL \([^ ]*\).*/failed: \1/'
  echo "$(grep -c '^pass' $results) passed, $(grep -c '^FAIL' $results) failed"
  exit 1
fi

# The release run and the own checks on the layout go beside the top's sign-off. Flat timing and the drop of
# both levels read the sign-off's own netlists, parasitics and report, so they follow it.
(
  step top_release signoff_step $release/vfe_top_release.log signoff/vfe_top.toml --release \
    --out build/signoff-release/vfe_top
  own_checks top $half
  step rail_vias make check-rail-vias-top NUM_THREADS=$half
  step antenna_strict make antenna-strict-top
  step handoff make handoff NUM_THREADS=$half
) > $release/top_checks.log 2>&1 &
top_checks=$!

step top_signoff signoff_step $release/vfe_top.log signoff/vfe_top.toml --record
step flat_timing make flat-timing NUM_THREADS=$half
step ir_total make ir-total
wait $top_checks
cat $release/top_checks.log

# Each own check must still fail on its planted fault
step targets_faults make check-final-fault-slice check-final-fault-top NUM_THREADS=$threads
step scan_shift_faults make scan-sim-fault-slice NUM_THREADS=$threads
step four_state_faults make xsim-fault-slice NUM_THREADS=$threads
step flat_timing_faults make flat-timing-fault NUM_THREADS=$threads
step ir_total_faults make ir-total-fault
step rail_vias_faults make check-rail-vias-fault-top NUM_THREADS=$threads
step corner_libs_faults make -s check-corner-libs-fault

# Locked limits against the project's copies
step lock signoff lock

echo
grep '^FAIL' $results | sed 's/^FAIL \([^ ]*\).*/failed: \1/'
passed=$(grep -c '^pass' $results)
failed=$(grep -c '^FAIL' $results)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
