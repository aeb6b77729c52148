# ----------------------------------------------------------------------------
# simulate.sh : simulator call of the four-state reset check
# ----------------------------------------------------------------------------

SIM=${SIM:-poppy}

# $1 name of the run, $2 level, $3 file list, then the cell libraries of a
# netlist, which runs without its specify blocks. Every option of the
# simulator stands here.
simulate() {
  local name=$1 level=$2 list=$3
  shift 3
  local options=() library
  for library in "$@"; do
    options+=(-v "$library")
  done
  [[ $# -eq 0 ]] || options+=(-nospecify)
  timeout 900 "$SIM" sim -f "$list" --top gde_xprop_tb -G "LEVEL=\"$level\"" \
    --timescale 1ns/1ps --threads 1 --build-threads "$THREADS" "${options[@]}" \
    > "$OUT/$name.log" 2>&1
}
