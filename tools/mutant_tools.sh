#!/bin/bash
# ----------------------------------------------------------------------------
# mutant_tools.sh : reference, netlist and equivalence run of a mutant proof
# ----------------------------------------------------------------------------
# tests/mutants/prove.sh calls this with one step and its arguments. The
# libraries come in MUTANT_LIBS, the thread count in THREADS and the
# checker's wall budget in seconds in MUTANT_WALL.
set -euo pipefail

tools_dir=$(cd "$(dirname "$0")" && pwd)
step=$1
shift

lib_options=()
for lib in $MUTANT_LIBS; do
  lib_options+=(--lib "$lib")
done

# reference TOP OUT_FILE "BOXES" FILES..
reference() {
  local top=$1 out=$2 boxes=$3
  shift 3
  local box_options=()
  for box in $boxes; do
    box_options+=(--blackbox "$box")
  done
  gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" \
    --findings "$out.found" -o "$out" "$@"
}

# netlist TOP OUT_FILE STAGES_DIR "BOXES" FILES..
# Every register is kept and powers up unknown, so that the netlist holds
# exactly the behaviour of its RTL and no power-up value chosen by synthesis.
netlist() {
  local top=$1 out=$2 stages=$3 boxes=$4
  shift 4
  local box_options=()
  for box in $boxes; do
    box_options+=(--blackbox "$box")
  done
  gatesyn --top "$top" "${lib_options[@]}" "${box_options[@]}" \
    --threads "${THREADS:-4}" --same-polarity --registers keep --unreset \
    --stages "$stages" -o "$out" "$@"
}

# equiv JOB_DIR TOP "CLOCKS" "RESETS" "CONSTANTS"
# The job folder holds in/golden.v, in/candidate.v and in/stages. The checker
# refuses links in its path, so it runs in the real folder.
equiv() {
  local dir top=$2 clocks=$3 resets=$4 constants=$5
  dir=$(realpath "$1")
  local quoted_libs clock_list reset_map constant_map extra=""
  quoted_libs=$(printf "'%s', " $MUTANT_LIBS)
  clock_list=$(printf "'%s', " $clocks)
  reset_map=$(printf "%s: 0, " $resets)
  constant_map=""
  if [ -n "$constants" ]; then
    constant_map=$(echo "$constants" | sed 's/=/: /g; s/ \([a-z_]*:\)/, \1/g')
    extra="constants: {$constant_map}"
  fi
  # Two clocks: crossings are the sign-off's crossings check, not this job's.
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    extra="$extra"$'\n'"control_rule: off"
  fi
  sed -e "s|@TOP@|$top|g" \
      -e "s|@LIBS@|${quoted_libs%, }|" \
      -e "s|@CLOCKS@|${clock_list%, }|" \
      -e "s|@RESETS@|${reset_map%, }|" \
      -e "s|@THREADS@|${THREADS:-4}|" \
      -e "s|@WALL@|${MUTANT_WALL:-600}|" \
      "$tools_dir/eqcheck_mutant.yaml" > "$dir/job.yaml"
  [ -n "$extra" ] && echo "$extra" >> "$dir/job.yaml"
  cd "$dir"
  eqcheck --config job.yaml > equiv.log 2>&1
}

# verdict JOB_DIR: the last line of the checker's log
verdict() {
  grep -h "Verdict:" "$1/equiv.log" | tail -1 | sed 's/^.*\] //' | cut -c1-160
}

case $step in
  reference|netlist|equiv|verdict) "$step" "$@" ;;
  *) echo "mutant_tools.sh: unknown step $step" >&2; exit 2 ;;
esac
