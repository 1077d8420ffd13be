#!/bin/sh
# Runs the equivalence of the 1.4 final netlist, register held at 0, with the
# 1.3 one, where it must pass, then plants faults in copies of the netlist,
# the edit list and the hold, and expects each run to fail.
set -eu
build=${1:-build}
work=$(realpath -m "$build/coriander_metal/equivalence_fault")
rm -rf "$work"
mkdir -p "$work"
netlist="$build/coriander_metal/6_final.v"
edits="$build/coriander_metal/edits.txt"

run() {
  name=$1
  shift
  make -s metal-equivalence-of EQUIVALENCE_FOLDER="$work/$name" "$@" > "$work/$name.txt" 2>&1
}
expect_difference() {
  if run "$@"; then
    echo "missed: $1 passed"
    tail -n 5 "$work/$1.txt"
    exit 1
  fi
  if ! grep -q '^NOT-EQUIVALENT' "$work/$1.txt"; then
    echo "missed: $1 failed without finding the difference"
    tail -n 5 "$work/$1.txt"
    exit 1
  fi
  echo "caught $1: $(grep -m1 'first difference' "$work/$1.txt" | sed 's/^ *//')"
}
expect_stop() {
  name=$1
  spare=$2
  shift 2
  if run "$name" "$@"; then
    echo "missed: $name passed"
    tail -n 5 "$work/$name.txt"
    exit 1
  fi
  if ! grep -q "strip_spares: $spare pin " "$work/$name.txt"; then
    echo "missed: $name failed, but not on $spare"
    tail -n 5 "$work/$name.txt"
    exit 1
  fi
  echo "caught $name: $(grep -m1 'strip_spares: .* pin ' "$work/$name.txt")"
}

# the untouched netlist
if ! run true CANDIDATE="$netlist" || ! grep -q '^EQUIVALENT' "$work/true.txt"; then
  echo "the untouched netlist fails"
  tail -n 5 "$work/true.txt"
  exit 1
fi
echo "pass: $(grep -m1 '^EQUIVALENT' "$work/true.txt"), $(grep -m1 ' s, .* MiB' "$work/true.txt" | sed 's/^ *//; s/;.*//')"

# the register held at 1, allocation disabled
expect_difference held_at_1 CANDIDATE="$netlist" METAL_HOLD=1

# the AND2 that gates an allocation made an OR2
and2=$(awk '$1 == "spare" && $3 == "and2" {print $2; exit}' "$edits")
test -n "$and2"
sed "s/^\( *\)AND2x2_\(ASAP7_75t_[A-Z]* $and2 \)/\1OR2x2_\2/" "$netlist" > "$work/or2.v"
grep -q "OR2x2_ASAP7_75t_[A-Z]* $and2 " "$work/or2.v"
expect_difference or2 CANDIDATE="$work/or2.v"

# a used spare left out of the edit list
buffer=$(awk '$1 == "spare" && $3 == "buf" {print $2; exit}' "$edits")
test -n "$buffer"
grep -v "^spare $buffer " "$edits" > "$work/unlisted_edits.txt"
expect_stop unlisted "$buffer" CANDIDATE="$netlist" EDITS="$work/unlisted_edits.txt"

# an unused spare of a used group wired into the logic beside the listed ones
tag=${and2%_and2}
target=$(grep -o -m1 '\.Y(_[0-9]*_)' "$netlist" | sed 's/\.Y(\(.*\))/\1/')
test -n "$target"
sed "s/\(${tag}_inv (\.A([^)]*)\)/\1, .Y(${target})/" "$netlist" > "$work/wired.v"
grep -q "${tag}_inv (.A([^)]*), .Y(${target})" "$work/wired.v"
expect_stop wired "${tag}_inv" CANDIDATE="$work/wired.v"

echo "metal equivalence faults: 4 caught"
