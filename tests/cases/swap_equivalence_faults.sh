#!/bin/sh
# Plants a change of function in a copy of the swapped final netlist (one
# NAND2 becomes an AND2 of the same size) and expects the equivalence run
# against the netlist before the swap to fail.
set -eu
# $1 is the stage folder, and STAGE_MAKE the make command that names its
# release's folders.
dir=${1:-build/coriander_leakage}
work=$(realpath -m "$dir/equivalence_fault")
rm -rf "$work"
mkdir -p "$work"
netlist="$dir/6_final.v"
line=$(grep -n -m1 '^ *NAND2x2_ASAP7_75t_' "$netlist" | cut -d: -f1)
test -n "$line"
sed "${line}s/NAND2x2_/AND2x2_/" "$netlist" > "$work/candidate.v"
if ${STAGE_MAKE:-make} -s leakage-equivalence-of CANDIDATE="$work/candidate.v" EQUIVALENCE_FOLDER="$work/run" > "$work/out.txt" 2>&1; then
  echo "missed: a NAND2 made an AND2 at line $line passed"
  tail -n 5 "$work/out.txt"
  exit 1
fi
# It must fail by a proof of difference, not by a run that gives no answer.
if ! grep -q '^NOT-EQUIVALENT' "$work/out.txt"; then
  echo "missed: the run failed without finding the difference"
  tail -n 5 "$work/out.txt"
  exit 1
fi
echo "caught: $(grep -m1 'first difference' "$work/out.txt" | sed 's/^ *//')"
echo "swap equivalence faults: 1 caught"
