#!/bin/bash
# Development test of vfe_top with the stand-in slice and with the real slice
# Usage: tests/top_dev/run.sh [build folder], by default build/top_dev
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=$(realpath -m "${1:-build/top_dev}")
mkdir -p "$build"
misses=()

finish() {
  for miss in "${misses[@]}"; do
    echo "miss: $miss"
  done
  if [[ ${#misses[@]} -eq 0 ]]; then
    echo "TOP_DEV PASS"
    exit 0
  fi
  echo "TOP_DEV FAIL"
  exit 1
}

for tool in verilator yosys python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    misses+=("$tool is not installed")
  fi
done
if [[ ${#misses[@]} -ne 0 ]]; then
  finish
fi

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$1.json"
}

# The stand-in takes the place of rtl/vfe_slice.sv, and the slice's units go unused without it
mapfile -t top_rtl < <(design_files vfe_top | grep -v -x rtl/vfe_slice.sv)
mapfile -t slice_rtl < <(design_files vfe_slice)
if [[ ${#top_rtl[@]} -eq 0 || ${#slice_rtl[@]} -eq 0 ]]; then
  misses+=("design file lists unreadable")
  finish
fi
models=(tests/top_dev/models/*.sv)
stub=tests/top_dev/stub/vfe_slice.sv
own="vfe_top|vfe_scheduler|vfe_crossbar|vfe_fill_writer|vfe_collector|vfe_reorder|vfe_vec_out"
own="$own|vfe_cfg_core|vfe_ahb_regs|vfe_bank_channel"

# Build and run one testbench; a pass needs a clean exit and the testbench's own pass line
simulate() {
  local name=$1
  shift
  if ! verilator --binary --timing -j "${NUM_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --assert \
      -Mdir "$build/$name" -o "$name" --top-module "$name" "$@" > "$build/$name.build.log" 2>&1; then
    misses+=("$name does not build, see $build/$name.build.log")
    return
  fi
  timeout 1800 "$build/$name/$name" +cases="$build/cases" > "$build/$name.log" 2>&1
  local status=$?
  grep -v "^-" "$build/$name.log" | tail -n 12
  if [[ $status -ne 0 ]]; then
    misses+=("$name exited with status $status")
  elif ! grep -q "^TEST PASSED" "$build/$name.log" || grep -q -e "^FAIL" -e "^%Error" "$build/$name.log"; then
    misses+=("$name failed, see $build/$name.log")
  fi
}

# Lint of the top's own files, on the stand-in's ports
echo "lint"
verilator --lint-only -Wall -Wno-fatal tests/top_dev/lint.vlt "${top_rtl[@]}" "$stub" "${models[@]}" \
  --top-module vfe_top > "$build/lint.log" 2>&1
lint_status=$?
if grep -E "^%Error|^%Warning-[A-Z0-9]+: rtl/($own)\.sv" "$build/lint.log"; then
  misses+=("lint findings in the top's files")
elif [[ $lint_status -ne 0 ]]; then
  misses+=("lint exited with status $lint_status")
fi

# Control test with the stand-in slice
echo "tb_top"
simulate tb_top "${top_rtl[@]}" "$stub" "${models[@]}" tests/top_dev/tb_top.sv

# Datapath test with the real slice, once the slice elaborates with one lane
echo "tb_real"
if ! yosys -q -l "$build/slice_elaborate.log" \
    -p "read_slang -j ${NUM_THREADS:-4} --ast-compilation-only --top vfe_slice ${slice_rtl[*]} ${models[*]}" > /dev/null 2>&1; then
  grep -m 3 "error:" "$build/slice_elaborate.log"
  misses+=("the real slice does not elaborate, so tb_real did not run")
elif ! python3 tests/top_dev/gen_tiles.py "$build/cases" > "$build/gen_tiles.log" 2>&1; then
  misses+=("gen_tiles.py failed, see $build/gen_tiles.log")
else
  simulate tb_real "${top_rtl[@]}" rtl/vfe_slice.sv "${models[@]}" tests/top_dev/tb_real.sv
fi

finish
