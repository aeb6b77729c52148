#!/bin/bash
# ----------------------------------------------------------------------------
# prove.sh : equivalence of one surviving mutant with the RTL
# ----------------------------------------------------------------------------
# prove.sh MUTANT LEVEL OUT_DIR
#
# MUTANT_TOOLS names the script that runs the synthesis and equivalence
# tools, MUTANT_LIBS the Liberty files. The run takes the RTL of the
# working tree, so a frozen RTL must be checked out.
set -uo pipefail

mutant=$1
level=$2
out=$3/${mutant}_${level##*/}
root=$(cd "$(dirname "$0")/../.." && pwd)
table=$root/tests/mutants/mutants.txt

row=$(awk -v name="$mutant" -v level="$level" '$1 == name && $2 == level' "$table")
if [ -z "$row" ]; then
  echo "$mutant at $level: not in $table"
  exit 2
fi
read -r _ _ boxes models held wall expect <<< "$row"
export MUTANT_WALL=$wall

# LEVEL/HARNESS: the harness of tests/mutants/HARNESS.sv on the RTL of LEVEL
design=${level%%/*}
top=${level##*/}
[ "$boxes" = "-" ] && boxes=""
[ "$models" = "-" ] && models=""
[ "$held" = "-" ] && held=""
boxes=${boxes//,/ }
models=${models//,/ }
held=${held//,/ }

# ============================================================================
# Sources
# ============================================================================

rm -rf "$out"
mkdir -p "$out/original" "$out/mutant"
cp -r "$root/rtl" "$out/original/"
cp -r "$root/rtl" "$out/mutant/"
if ! patch -s -p1 -d "$out/mutant" < "$root/tests/mutants/$mutant.patch"; then
  echo "$mutant at $level: patch does not apply"
  exit 2
fi

files=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
print(" ".join(f for f in files if not f.startswith("rtl/models/")))
' "$root/designs/$design.json")
if [ "$top" != "$design" ]; then
  cp "$root/tests/mutants/$top.sv" "$out/original/rtl/"
  cp "$root/tests/mutants/$top.sv" "$out/mutant/rtl/"
  files="$files rtl/$top.sv"
fi
for model in $models; do
  files="$files rtl/models/$model.sv"
done

# A macro that is read as its model leaves the libraries.
libs=""
for lib in $MUTANT_LIBS; do
  keep=1
  for model in $models; do
    case $(basename "$lib") in "$model".lib*) keep=0 ;; esac
  done
  [ $keep = 1 ] && libs="$libs $lib"
done
export MUTANT_LIBS=$libs

clocks=$(python3 -c '
import json, sys
print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))
' "$root/designs/$design.json")
resets=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join([design["reset"]["port"]] + [r["port"] for r in design.get("more_resets") or []]))
' "$root/designs/$design.json")

# ============================================================================
# Proof both ways
# ============================================================================

# forward: mutant netlist against the original RTL
# backward: original netlist against the mutated RTL
run_direction() {
  local direction=$1 golden=$2 candidate=$3
  local job=$out/$direction
  mkdir -p "$job/in"
  (cd "$out/$golden" && "$MUTANT_TOOLS" reference "$top" "$job/in/golden.v" "$boxes" $files) \
    > "$job/reference.log" 2>&1 || return 5
  (cd "$out/$candidate" && "$MUTANT_TOOLS" netlist "$top" "$job/in/candidate.v" "$job/in/stages" "$boxes" $files) \
    > "$job/netlist.log" 2>&1 || return 5
  "$MUTANT_TOOLS" equiv "$job" "$top" "$clocks" "$resets" "$held"
}

# The two directions share nothing, so they run side by side, each with
# THREADS threads.
run_direction forward original mutant &
forward_pid=$!
run_direction backward mutant original &
backward_pid=$!
wait $forward_pid
forward=$?
wait $backward_pid
backward=$?

if [ $forward = 0 ] && [ $backward = 0 ]; then
  result=equal
elif [ $forward = 1 ] || [ $backward = 1 ]; then
  result=differ
else
  result=open
fi

{
  printf "%-16s %-10s %-7s (expected %s)\n" "$mutant" "$level" "$result" "$expect"
  for direction in forward backward; do
    printf "  %-9s %s\n" "$direction" "$("$MUTANT_TOOLS" verdict "$out/$direction" 2>/dev/null)"
  done
} | tee "$out/result.txt"

[ "$result" = "$expect" ]
