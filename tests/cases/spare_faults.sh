#!/bin/sh
# Runs the spare cell check on the final DEF, where it must pass, then plants
# one fault at a time in copies of the DEF and the chain file and expects the
# check to name it.
set -eu
def=${1:-${FINAL_DEF:-build/coriander_spare/6_final.def}}
chains=${2:-${SCAN_CHAINS:-build/coriander_spare/scan_chains.txt}}
lef_dir=/opt/orfs/flow/platforms/asap7/lef
sc_lef=${SC_LEF:-$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef}
macro_lef=${MACRO_LEF:-$lef_dir/fakeregfile_128x64.lef $lef_dir/fakeregfile_64x64.lef}
group=${SPARE_GROUP:-inv=INVx1 buf=BUFx2 nand2=NAND2x1 nor2=NOR2x1 and2=AND2x2 or2=OR2x2 xor2=XOR2x2 ao22=AO22x1 oa22=OA22x2 flop=SDFHx1}
tie=${SPARE_TIE:-tie=TIELOx1}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run() {
  python3 checks/spare_cells.py --def "$1" --chains "$2" --lef $sc_lef $macro_lef --group "$group" --tie "$tie" \
    --distance "${SPARE_DISTANCE_UM:-20}" --spread "${SPARE_SPREAD_UM:-5}" > "$work/out.txt" 2>&1
}
check() {
  if run "$1" "$2" || ! grep -q "^FAIL $3" "$work/out.txt"; then
    echo "missed: $3"
    cat "$work/out.txt"
    exit 1
  fi
  echo "caught: $(awk -v pattern="^FAIL $3" '$0 ~ pattern && !line {line = $0; next}
    line {if (/^  /) line = line " /" $0; exit} END {print line}' "$work/out.txt")"
}

# the unplanted DEF
if ! run "$def" "$chains"; then
  echo "the unplanted DEF fails"
  cat "$work/out.txt"
  exit 1
fi
echo "pass: $(tail -1 "$work/out.txt")"

tags=$(awk '/^COMPONENTS /, /^END COMPONENTS/ {if ($1 == "-" && $2 ~ /^spare_x[0-9]+_y[0-9]+_tie$/) print substr($2, 1, 15)}' "$def")
tag=$(echo "$tags" | sed -n 2p)
other=$(echo "$tags" | sed -n 3p)
if [ -z "$other" ]; then
  echo "fewer than three spare groups in $def"
  exit 1
fi

net_of() {
  awk -v connection="$1" '/^NETS /, /^END NETS/ {if ($1 == "-") net = $2; if (index($0, connection)) {print net; found = 1; exit}}
    END {if (!found) {print "no net on " connection > "/dev/stderr"; exit 1}}' "$def"
}

# Moves the connection "( inst pin )" onto the net named $2 (SPECIALNETS
# included), or only takes it out when $2 is empty.
move_pin() {
  awk -v connection="$1" -v target="$2" '/^(SPECIALNETS|NETS) /, /^END (SPECIALNETS|NETS)/ {
      while ((at = index($0, connection)) > 0)
        $0 = substr($0, 1, at - 1) substr($0, at + length(connection))
      if ($1 == "-" && $2 == target)
        sub(/^ *- [^ ]+/, "& " connection)
    } {print}' "$def" > "$work/fault.def"
}

# Takes the cells whose names match the pattern out of COMPONENTS and their
# pins out of NETS, keeping the header count right.
remove_cells() {
  count=$(awk -v pattern="^$1\$" '/^END COMPONENTS/ {exit} $1 == "-" && $2 ~ pattern {count++} END {print count + 0}' "$def")
  awk -v pattern="$1" -v count="$count" '/^COMPONENTS / {$2 -= count}
    /^COMPONENTS /, /^END COMPONENTS/ {if ($1 == "-" && $2 ~ "^" pattern "$") next}
    /^NETS /, /^END NETS/ {gsub("\\( " pattern " [^ ]+ \\) ?", "")}
    {print}' "$def" > "$work/fault.def"
}

# a gap: a whole group taken out, the first whose loss leaves logic uncovered
gap=
for candidate in $(echo "$tags" | head -6); do
  remove_cells "${candidate}_[a-z0-9]+"
  if ! run "$work/fault.def" "$chains" && grep -q "^FAIL spares/coverage" "$work/out.txt"; then
    gap=$candidate
    break
  fi
done
if [ -z "$gap" ]; then
  echo "missed: spares/coverage, no group tried leaves logic uncovered"
  exit 1
fi
echo "gap: group $gap taken out"
check "$work/fault.def" "$chains" spares/coverage

# a spare flop stitched behind the first flop of the chain file
chain_flop=$(awk '!/^#/ {print $3; exit}' "$chains" | sed 's/\[/\\[/g; s/\]/\\]/g')
chain_net=$(net_of "( $chain_flop QN )")
move_pin "( ${tag}_flop SI )" "$chain_net"
check "$work/fault.def" "$chains" spares/ties
{ cat "$chains"; echo "0 9999 ${tag}_flop clk"; } > "$work/chains.txt"
check "$def" "$work/chains.txt" spares/chains

# a group without its XOR
remove_cells "${tag}_xor2"
check "$work/fault.def" "$chains" spares/groups

# a spare input on the tie of another group, and one on VSS
other_tie_net=$(net_of "( ${other}_tie L )")
move_pin "( ${tag}_nand2 A )" "$other_tie_net"
check "$work/fault.def" "$chains" spares/ties
move_pin "( ${tag}_nor2 B )" VSS
check "$work/fault.def" "$chains" spares/ties

# a spare output driving logic inputs
move_pin "( ${tag}_and2 Y )" "$chain_net"
check "$work/fault.def" "$chains" spares/outputs

# a spare left PLACED, and one named off the pattern
sed "s/^\( *- ${tag}_inv .*\)+ FIXED /\1+ PLACED /" "$def" > "$work/fault.def"
check "$work/fault.def" "$chains" spares/fixed
sed "s/( ${tag}_buf /( ${tag}_buf_1 /; s/^\( *\)- ${tag}_buf /\1- ${tag}_buf_1 /" "$def" > "$work/fault.def"
check "$work/fault.def" "$chains" spares/names

# a COMPONENTS line without its y coordinate
sed "s/^\( *- ${tag}_or2 .*\)( \([0-9]*\) [0-9]* )/\1( \2 )/" "$def" > "$work/fault.def"
check "$work/fault.def" "$chains" ".*cannot read component"

# a chain file that is empty, and one that is missing
head -1 "$chains" > "$work/chains.txt"
check "$def" "$work/chains.txt" ".*lists no scan flop"
check "$def" "$work/missing.txt" "missing input"

echo "spare cell check faults: 11 caught"
