#!/bin/sh
# Runs the spare cell check with the edit list on the 1.4 DEF, where it must
# pass, then plants one fault at a time in copies of the DEF, the chain file
# and the edit list and expects the check to name it.
set -eu
def=${1:-${FINAL_DEF:-build/coriander_metal/6_final.def}}
chains=${2:-${SCAN_CHAINS:-build/coriander_metal/scan_chains.txt}}
edits=${3:-${METAL_EDITS:-build/coriander_metal/edits.txt}}
lef_dir=/opt/orfs/flow/platforms/asap7/lef
sc_lef=${SC_LEF:-$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef}
macro_lef=${MACRO_LEF:-$lef_dir/fakeregfile_128x64.lef $lef_dir/fakeregfile_64x64.lef}
group=${SPARE_GROUP:-inv=INVx1 buf=BUFx2 nand2=NAND2x1 nor2=NOR2x1 and2=AND2x2 or2=OR2x2 xor2=XOR2x2 ao22=AO22x1 oa22=OA22x2 flop=SDFHx1}
tie=${SPARE_TIE:-tie=TIELOx1}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run() {
  python3 checks/spare_cells.py --def "$1" --chains "$2" --edits "$3" --lef $sc_lef $macro_lef --group "$group" --tie "$tie" \
    --distance "${SPARE_DISTANCE_UM:-35}" --spread "${SPARE_SPREAD_UM:-6}" > "$work/out.txt" 2>&1
}
check() {
  if run "$1" "$2" "$3" || ! grep -q "^FAIL $4" "$work/out.txt"; then
    echo "missed: $4"
    cat "$work/out.txt"
    exit 1
  fi
  echo "caught: $(awk -v pattern="^FAIL $4" '$0 ~ pattern && !line {line = $0; next}
    line {if (/^  /) line = line " /" $0; exit} END {print line}' "$work/out.txt")"
}

# the unplanted DEF
if ! run "$def" "$chains" "$edits"; then
  echo "the unplanted DEF fails"
  cat "$work/out.txt"
  exit 1
fi
grep -q '^left: ' "$work/out.txt"
echo "pass: $(tail -1 "$work/out.txt")"

# Moves the connection "( inst pin )" onto the net named $2, or only takes
# it out when $2 is empty.
move_pin() {
  awk -v connection="$1" -v target="$2" '/^(SPECIALNETS|NETS) /, /^END (SPECIALNETS|NETS)/ {
      while ((at = index($0, connection)) > 0)
        $0 = substr($0, 1, at - 1) substr($0, at + length(connection))
      if ($1 == "-" && $2 == target)
        sub(/^ *- [^ ]+/, "& " connection)
    } {print}' "$def" > "$work/fault.def"
}

and2=$(awk '$1 == "spare" && $3 == "and2" {print $2}' "$edits" | sed -n 1p)
other_and2=$(awk '$1 == "spare" && $3 == "and2" {print $2}' "$edits" | sed -n 2p)
flop=$(awk '$1 == "spare" && $3 == "flop" {print $2; exit}' "$edits")
if [ -z "$and2" ] || [ -z "$other_and2" ] || [ -z "$flop" ]; then
  echo "$edits lists fewer than two used AND2 or no used flop"
  exit 1
fi
tag=${and2%_and2}
other_input=$(awk -v instance="$other_and2" '$1 == "pin" && $2 == instance && $3 == "A" {print $5}' "$edits")
logic_pin=$(awk '$1 == "pin" && $2 !~ /^spare_/ {print $2, $3, $4; exit}' "$edits")
set -- $logic_pin

# a used spare input on the net of another, and a used spare output left open
move_pin "( $and2 B )" "$other_input"
check "$work/fault.def" "$chains" "$edits" spares/edits
move_pin "( $and2 Y )" ""
check "$work/fault.def" "$chains" "$edits" spares/edits

# a logic pin of the list back on its old net
move_pin "( $1 $2 )" "$3"
check "$work/fault.def" "$chains" "$edits" spares/edits

# an unused spare of a used group moved off its tie, and one driving logic
move_pin "( ${tag}_or2 A )" "$other_input"
check "$work/fault.def" "$chains" "$edits" spares/ties
move_pin "( ${tag}_nor2 Y )" "$other_input"
check "$work/fault.def" "$chains" "$edits" spares/outputs

# the used flop off its chain, and an unused flop on one
grep -v " $flop " "$chains" > "$work/chains.txt"
check "$def" "$work/chains.txt" "$edits" spares/chains
{ cat "$chains"; echo "0 9999 ${tag}_flop clk"; } > "$work/chains.txt"
check "$def" "$work/chains.txt" "$edits" spares/chains

# a used spare that the DEF leaves as it was, and one listed as another function
{ cat "$edits"; echo "spare ${tag}_xor2 xor2 nothing"; } > "$work/edits.txt"
check "$def" "$chains" "$work/edits.txt" spares/edits
sed "s/^spare $and2 and2 /spare $and2 or2 /" "$edits" > "$work/edits.txt"
check "$def" "$chains" "$work/edits.txt" spares/edits

# an edit list with a line that cannot be read, and one that is missing
{ cat "$edits"; echo "pin $and2 A"; } > "$work/edits.txt"
check "$def" "$chains" "$work/edits.txt" ".*cannot read"
check "$def" "$chains" "$work/missing.txt" "missing input"

# The scan structure check must see the used flop given back to the chains:
# without the exception it is a spare on a chain, and with every spare flop
# given back the unused ones are scan flops left off.
structure() {
  python3 checks/scan_structure.py --netlist "$netlist" --chains "$chains" --libraries $libraries --off-chain "$1" \
    > "$work/out.txt" 2>&1 || true
  if ! grep -q "^FAIL $2" "$work/out.txt"; then
    echo "missed: $2 with --off-chain '$1'"
    cat "$work/out.txt"
    exit 1
  fi
  echo "caught: $(grep -m1 "^FAIL $2" "$work/out.txt")"
}
netlist=${FINAL_NETLIST:-build/coriander_metal/6_final.v}
libraries=${CELL_LIB_FILES:-$(ls build/kit/lib/asap7sc7p5t_*_SS.lib)}
structure 'spare_x*_flop' scan/off_chain
structure "spare_x*_flop !spare_x*_flop" scan/coverage

echo "metal spare cell check faults: 13 caught"
