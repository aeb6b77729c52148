#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_xprop.sh : four-state reset check of every level
# ----------------------------------------------------------------------------
set -euo pipefail

CALLER_DIR=$PWD
cd "$(dirname "$0")/.."

LEVELS=(gde_slice gde_cal gde_top)
BUILD=${BUILD:-build}
OUT=$BUILD/xprop
THREADS=${THREADS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON=${PYTHON:-python3}
BENCH=tests/xprop/gde_xprop_tb.sv

usage() {
  cat <<EOF
usage: $0 [LEVEL ...]
       $0 --netlist LEVEL NETLIST [PARTITION_NETLIST ...]
       $0 --bad

With no argument the RTL of ${LEVELS[*]} is checked. A netlist of gde_top
runs with the partitions' RTL unless their netlists follow it. --bad runs
the deliberate fault of tests/xprop/bad and passes only if the check fails.
Results go to \$BUILD/xprop (BUILD=$BUILD).
EOF
  exit 2
}

# ============================================================================
# Simulator
# ============================================================================

# the simulator and its options
source tools/simulate.sh

if ! command -v "$SIM" > /dev/null; then
  echo "check_xprop: simulator $SIM not found" >&2
  exit 1
fi

# ============================================================================
# File lists
# ============================================================================

MACRO_MODELS=(rtl/models/fakeram7_256x32.sv rtl/models/fakeram_32x46.sv rtl/models/fakeregfile_128x64.sv)

# RTL of a level as its design file lists it, with the package first
design_rtl() {
  "$PYTHON" - "designs/$1.json" <<'EOF'
import json
import sys

files = json.load(open(sys.argv[1]))["files"]
packages = [name for name in files if name.endswith("_pkg.sv")]
print("\n".join(packages + [name for name in files if name not in packages]))
EOF
}

# The kit's cell models are written for the R threshold only, so each
# threshold of the netlist gets a renamed copy. The primitives are guarded
# by macros and are compiled once.
CELL_MODELS=()
make_cells() {
  local kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  local sources=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
  local source
  for source in "${sources[@]}"; do
    if [[ ! -f $source ]]; then
      echo "check_xprop: missing cell model $source" >&2
      exit 1
    fi
  done
  mkdir -p "$OUT/cells"
  for vt in R L SL; do
    cat "${sources[@]}" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$OUT/cells/asap7_$vt.v"
    CELL_MODELS+=("$OUT/cells/asap7_$vt.v")
  done
}

# ============================================================================
# Runs
# ============================================================================

RESULTS=()

# $1 name, $2 level, $3 input, $4 file list, then cell libraries; a run
# passes on exit 0 with its PASS line
run_level() {
  local name=$1 level=$2 input=$3 list=$4
  shift 4
  local status=0
  simulate "$name" "$level" "$list" "$@" || status=$?
  grep '^XPROP\|Error\|ERROR' "$OUT/$name.log" | head -40 || true
  if [[ $status -eq 0 ]] && grep -q "^XPROP PASS $level:" "$OUT/$name.log"; then
    RESULTS+=("$(printf '%-10s %-8s %s' "$level" "$input" PASS)")
    return 0
  fi
  if ! grep -q "^XPROP" "$OUT/$name.log"; then
    echo "check_xprop: $name did not run (exit $status), see $OUT/$name.log" >&2
  fi
  RESULTS+=("$(printf '%-10s %-8s %s' "$level" "$input" FAIL)")
  return 1
}

check_level() {
  local level=$1
  [[ -f designs/$level.json ]] || usage
  { design_rtl "$level"; printf '%s\n' "${MACRO_MODELS[@]}" rtl/models/ICGx1_ASAP7_75t_L.sv "$BENCH"; } > "$OUT/$level.f"
  run_level "${level}_rtl" "$level" rtl "$OUT/$level.f"
}

check_netlist() {
  local level=$1
  shift
  [[ -f designs/$level.json ]] || usage
  local netlists=() file
  for file in "$@"; do
    file=$(cd "$CALLER_DIR" && realpath -e "$file") || { echo "check_xprop: no netlist $file" >&2; exit 1; }
    netlists+=("$file")
  done
  make_cells
  {
    printf '%s\n' "${MACRO_MODELS[@]}"
    if [[ $level == gde_top && ${#netlists[@]} -eq 1 ]]; then
      design_rtl gde_slice
      design_rtl gde_cal | grep -vxF -f <(design_rtl gde_slice)
    fi
    printf '%s\n' "${netlists[@]}"
    echo "$BENCH"
  } > "$OUT/${level}_netlist.f"
  run_level "${level}_netlist" "$level" netlist "$OUT/${level}_netlist.f" "${CELL_MODELS[@]}"
}

# The faulty copy stands in for the RTL file of the same name, and the check
# must name the ports that lost their reset.
check_bad() {
  local level=gde_slice
  local expected=(cfr_valid cfr_ant)
  local fault name
  design_rtl "$level" > "$OUT/${level}_bad.rtl"
  for fault in tests/xprop/bad/*.sv; do
    name=$(basename "$fault")
    grep -q "/$name\$" "$OUT/${level}_bad.rtl" || { echo "check_xprop: $name is not in $level" >&2; return 1; }
    sed -i "s|^.*/$name\$|$fault|" "$OUT/${level}_bad.rtl"
  done
  { cat "$OUT/${level}_bad.rtl"; printf '%s\n' "${MACRO_MODELS[@]}" rtl/models/ICGx1_ASAP7_75t_L.sv "$BENCH"; } > "$OUT/${level}_bad.f"

  if run_level "${level}_bad" "$level" bad "$OUT/${level}_bad.f"; then
    echo "check_xprop: the deliberate fault was not found" >&2
    return 1
  fi
  local port
  for port in "${expected[@]}"; do
    if ! grep -q "^XPROP $level: $port first unknown" "$OUT/${level}_bad.log"; then
      echo "check_xprop: the deliberate fault on $port was not reported" >&2
      return 1
    fi
  done
  echo "check_xprop: deliberate fault reported as FAIL (${expected[*]}), as it must be"
}

# ============================================================================
# Main
# ============================================================================

mkdir -p "$OUT"
failed=0

case ${1:-} in
  --bad)
    check_bad || failed=1
    ;;
  --netlist)
    [[ $# -ge 3 ]] || usage
    shift
    check_netlist "$@" || failed=1
    ;;
  -h|--help)
    usage
    ;;
  *)
    selected=("$@")
    [[ ${#selected[@]} -gt 0 ]] || selected=("${LEVELS[@]}")
    for level in "${selected[@]}"; do
      check_level "$level" || failed=1
    done
    ;;
esac

echo
printf '%-10s %-8s %s\n' level input result
printf '%s\n' "${RESULTS[@]}"
exit $failed
