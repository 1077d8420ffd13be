#!/bin/sh
# Plants a change of function in a copy of the 1.2 final netlist (one NAND2
# becomes an AND2 of the same size) and expects the equivalence run against
# the 1.1 netlist to fail.
set -eu
build=${1:-build}
work=$(realpath -m "$build/coriander_leakage/equivalence_fault")
rm -rf "$work"
mkdir -p "$work"
netlist="$build/coriander_leakage/6_final.v"
line=$(grep -n -m1 '^ *NAND2x2_ASAP7_75t_' "$netlist" | cut -d: -f1)
test -n "$line"
sed "${line}s/NAND2x2_/AND2x2_/" "$netlist" > "$work/candidate.v"
if make -s leakage-equivalence-of CANDIDATE="$work/candidate.v" EQUIVALENCE_FOLDER="$work/run" > "$work/out.txt" 2>&1; then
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
