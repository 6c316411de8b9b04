#!/bin/sh
# Slice unit test: model-generated stimulus against the RTL in Verilator
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/slice_unit}
PY=${PYTHON_EXE:-python3}
SEED=${SEED:-1}

finish() {
  echo "SLICE $1"
  [ "$1" = PASS ]
  exit $?
}

mkdir -p "$OUT" || finish FAIL
"$PY" "$ROOT/tests/slice/gen_stimulus.py" "$OUT/stimulus.txt" "$SEED" || finish FAIL

verilator --cc --exe --build -j "${NUM_THREADS:-4}" -O1 --assert --public-flat-rw --top-module vfe_slice \
  -Mdir "$OUT/obj" -o tb_slice \
  "$ROOT/rtl/vfe_pkg.sv" "$ROOT/rtl/vfe_clock_gate.sv" "$ROOT/tests/slice/sg13g2_slgcp_1.v" \
  "$ROOT/rtl/vfe_compressor.sv" "$ROOT/rtl/vfe_adder.sv" "$ROOT/rtl/vfe_square.sv" "$ROOT/rtl/vfe_mult.sv" \
  "$ROOT/rtl/vfe_norm.sv" "$ROOT/rtl/vfe_angle.sv" "$ROOT/rtl/vfe_lane.sv" "$ROOT/rtl/vfe_solver.sv" \
  "$ROOT/rtl/vfe_result_buffer.sv" "$ROOT/rtl/vfe_slice.sv" \
  "$ROOT/tests/slice/tb_slice.cpp" > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; finish FAIL; }

"$OUT/obj/tb_slice" "$OUT/stimulus.txt" "$SEED" > "$OUT/run.log" 2>&1
status=$?
tail -25 "$OUT/run.log"
[ $status -eq 0 ] || finish FAIL
grep -q "^PASS: " "$OUT/run.log" || finish FAIL

# The comparison must catch one flipped bit of an expected word
"$PY" - "$OUT/stimulus.txt" "$OUT/flipped.txt" <<'FLIP' || finish FAIL
import sys
lines = open(sys.argv[1]).read().split("\n")
for n, line in enumerate(lines):
    fields = line.split()
    if fields and fields[0] == "pix":
        fields[3] = f"{int(fields[3], 16) ^ 1:016x}"
        lines[n] = " ".join(fields)
        break
open(sys.argv[2], "w").write("\n".join(lines))
FLIP
if "$OUT/obj/tb_slice" "$OUT/flipped.txt" "$SEED" > "$OUT/flipped.log" 2>&1; then
  echo "a flipped expected bit was not detected"
  finish FAIL
fi
grep -q "^FAIL pixel tag" "$OUT/flipped.log" || finish FAIL
echo "a flipped expected bit is detected"
finish PASS
