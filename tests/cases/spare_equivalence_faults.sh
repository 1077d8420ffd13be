#!/bin/sh
# Plants faults in copies of the final netlist with spares and expects the
# equivalence run against the swapped netlist to fail on each: a change of
# function (one NAND2 becomes an AND2 of the same size) and a spare inverter
# whose output drives a logic net.
set -eu
# $1 is the stage folder, and STAGE_MAKE the make command that names its
# release's folders.
dir=${1:-build/coriander_spare}
work=$(realpath -m "$dir/equivalence_fault")
rm -rf "$work"
mkdir -p "$work"
netlist="$dir/6_final.v"

# a change of function, which only the proof can find
line=$(grep -n -m1 '^ *NAND2x2_ASAP7_75t_' "$netlist" | cut -d: -f1)
test -n "$line"
sed "${line}s/NAND2x2_/AND2x2_/" "$netlist" > "$work/function.v"
if ${STAGE_MAKE:-make} -s spare-equivalence-of CANDIDATE="$work/function.v" EQUIVALENCE_FOLDER="$work/function" > "$work/function.txt" 2>&1; then
  echo "missed: a NAND2 made an AND2 at line $line passed"
  tail -n 5 "$work/function.txt"
  exit 1
fi
if ! grep -q '^NOT-EQUIVALENT' "$work/function.txt"; then
  echo "missed: the run failed without finding the difference"
  tail -n 5 "$work/function.txt"
  exit 1
fi
echo "caught: $(grep -m1 'first difference' "$work/function.txt" | sed 's/^ *//')"

# a spare inverter that drives the net of a logic cell's output
spare=$(grep -o -m1 'spare_x[0-9]*_y[0-9]*_inv ' "$netlist" | tr -d ' ')
target=$(grep -o -m1 '\.Y(_[0-9]*_)' "$netlist" | sed 's/\.Y(\(.*\))/\1/')
test -n "$spare" && test -n "$target"
sed "s/\(${spare} (\.A([^)]*)\)/\1, .Y(${target})/" "$netlist" > "$work/spare.v"
grep -q "${spare} (.A([^)]*), .Y(${target})" "$work/spare.v"
if ${STAGE_MAKE:-make} -s spare-equivalence-of CANDIDATE="$work/spare.v" EQUIVALENCE_FOLDER="$work/spare" > "$work/spare.txt" 2>&1; then
  echo "missed: $spare driving $target passed"
  tail -n 5 "$work/spare.txt"
  exit 1
fi
if ! grep -q "strip_spares: $spare pin Y is on" "$work/spare.txt"; then
  echo "missed: the run failed, but not on the spare"
  tail -n 5 "$work/spare.txt"
  exit 1
fi
echo "caught: $(grep -m1 'strip_spares:' "$work/spare.txt")"
echo "spare equivalence faults: 2 caught"
