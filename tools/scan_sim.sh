# ----------------------------------------------------------------------------
# scan_sim.sh : simulator call of the scan shift check
# ----------------------------------------------------------------------------

SIM=${SIM:-poppy}

scan_sim_ready() {
  command -v "$SIM" > /dev/null
}

# $1 log, $2 level, $3 file list, $4 chain table, $5 seed, then the cell
# libraries. The netlists run without their specify blocks.
scan_sim() {
  local log=$1 level=$2 list=$3 table=$4 seed=$5
  shift 5
  local options=() library
  for library in "$@"; do
    options+=(-v "$library")
  done
  timeout 1800 "$SIM" sim -f "$list" --top gde_scan_tb -G "LEVEL=\"$level\"" \
    +chains="$table" +seed="$seed" -nospecify --timescale 1ns/1ps \
    --threads 1 --build-threads "${THREADS:-4}" "${options[@]}" > "$log" 2>&1
}
