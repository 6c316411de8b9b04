#!/bin/bash
# Four-state reset simulation of one level's RTL and routed netlist in Icarus
set -uo pipefail

usage() {
  echo "usage: $0 vfe_slice|vfe_top [--build DIR] [--design FILE] [--netlist FILE] [--slice-netlist FILE]"
  echo "       [--out DIR] [--only rtl|netlist] [--tie-reset PORT]"
  exit 2
}

fail() {
  echo "FAIL: $*"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
[[ $level == vfe_slice || $level == vfe_top ]] || usage
shift
build=${BUILD:-build}
design=""
netlist=""
slice_netlist=""
out=""
only=""
tie_reset=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --tie-reset) tie_reset=$2; shift 2 ;;
    *) usage ;;
  esac
done
design=${design:-$root/designs/$level.json}
netlist=${netlist:-$build/$level/6_final.v}
slice_netlist=${slice_netlist:-$build/vfe_slice/6_final.v}
out=${out:-$build/sim/four_state_$level}
python=${PYTHON_EXE:-python3}
timeout_s=1200
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=($kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
defines=(-DFUNCTIONAL)
[[ $level == vfe_top ]] && defines+=(-DTOP_LEVEL)

for tool in iverilog vvp yosys timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in $kit/sg13g2_stdcell/verilog/sg13g2_{stdcell,udp}.v "${sram_models[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done
[[ $only == rtl || -f $netlist ]] || fail "$netlist is missing"
[[ $only == rtl || $level == vfe_slice || -f $slice_netlist ]] || fail "$slice_netlist is missing"
mkdir -p "$out"

# Cell models with a clock-to-output delay
# In zero-delay simulation a flop behind a deeper branch of the clock tree sees its neighbour's new Q
# before its own clock edge and takes the data a cycle early. We give every flop and latch output of
# the kit's models 100 ps, which is more than any clock tree branch takes there.
cells=$out/sg13g2_stdcell_q_delay.v
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$cells"
[[ $(grep -c 'buf #(0.1)' "$cells") -gt 0 ]] || fail "no flop output found in the kit's cell models"

simulate() {
  local view=$1
  shift
  local image=$out/$view.vvp
  local log=$out/$view.log
  local started=$SECONDS
  if ! iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$image" "$@" "$root/tb/four_state_tb.sv" \
      > "$out/$view.compile.log" 2>&1 || [[ ! -f $image ]]; then
    tail -20 "$out/$view.compile.log"
    echo "FAIL $view: Icarus did not compile it, see $out/$view.compile.log"
    return 1
  fi
  timeout $timeout_s vvp -n "$image" > "$log" 2>&1
  local status=$?
  cat "$log"
  if [[ $status -eq 124 ]]; then
    echo "FAIL $view: timed out after $timeout_s s"
    return 1
  fi
  echo "$view: $((SECONDS - started)) s"
  grep -q "^four-state result: .* PASS$" "$log"
}

status=0
results=()

# RTL
# Icarus does not read the RTL's array parameters, so yosys elaborates it first into plain processes. The
# multiplexers of that form pass an X select on as X, where an if statement in the RTL would take the else branch.
if [[ $only != netlist ]]; then
  rtl_files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$design") || fail "cannot read $design"
  elaborate="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  for size in 512x32 256x32; do
    elaborate+="; read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_${size}_c2_bm_bist_typ_1p20V_25C.lib"
  done
  elaborate+="; read_slang -j 4 --top $level --ignore-assertions $rtl_files; hierarchy -top $level; proc; opt_clean"
  elaborate+="; write_verilog -noattr $out/${level}_rtl.v"
  (cd "$root" && yosys -q -l "$out/rtl_elaborate.log" -p "$elaborate") > /dev/null 2>&1 ||
    fail "yosys could not elaborate the RTL, see $out/rtl_elaborate.log"
  echo "== $level RTL from $design"
  if simulate rtl "$out/${level}_rtl.v" "$cells" $kit/sg13g2_stdcell/verilog/sg13g2_udp.v "${sram_models[@]}"; then
    results+=("RTL PASS")
  else
    results+=("RTL FAIL")
    status=1
  fi
fi

# Routed netlist
if [[ $only != rtl ]]; then
  netlists=("$netlist")
  [[ $level == vfe_top ]] && netlists=("$slice_netlist" "$netlist")
  if [[ -n $tie_reset ]]; then
    faulty=$out/${level}_tied_reset.v
    "$python" "$root/scripts/vfe_netlist.py" "$netlist" "$faulty" --module $level --port "$tie_reset" \
      --model "$cells" || fail "cannot plant the reset fault on $tie_reset"
    netlists[-1]=$faulty
  fi
  echo "== $level netlist ${netlists[*]}"
  if simulate netlist "${netlists[@]}" "$cells" $kit/sg13g2_stdcell/verilog/sg13g2_udp.v "${sram_models[@]}"; then
    results+=("netlist PASS")
  else
    results+=("netlist FAIL")
    status=1
  fi
fi

summary=$(IFS=,; echo "${results[*]}")
echo "SUMMARY $level four-state: ${summary//,/, }, $([[ $status -eq 0 ]] && echo PASS || echo FAIL)"
exit $status
