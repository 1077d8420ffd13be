#!/bin/sh
# Plants one fault at a time in copies of the abstract and the routed DEF and
# expects the abstract check to name it.
set -eu
def=${HANDOFF_DEF:-build/coriander_leakage/6_final.def}
views=${VIEW_DIR:-build/coriander_leakage/views}
lef=$views/coriander.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
  ${MAKE:-make} -s --no-print-directory check-abstract-lef VIEW_DIR="$1" HANDOFF_DEF="$2" > "$work/out.txt" 2>&1 || true
  if grep -q "^FAIL $3" "$work/out.txt"; then
    echo "caught: $3"
  else
    echo "missed: $3"
    cat "$work/out.txt"
    exit 1
  fi
}
plant() {
  mkdir -p "$work/$1"
  awk -v pin="$2" "$3" "$lef" > "$work/$1/coriander.lef"
}
first=$(awk '$1 == "PIN" && $2 !~ /[][]/ && $2 != "VDD" && $2 != "VSS" {print $2; exit}' "$lef")
second=$(awk '$1 == "PIN" && $2 !~ /[][]/ && $2 != "VDD" && $2 != "VSS" {if (seen++) {print $2; exit}}' "$lef")

# a pin moved by 0.1 um along its edge
plant moved "$first" '$1 == "PIN" {inside = ($2 == pin)} inside && $1 == "RECT" {$2 += 0.1; $4 += 0.1} {print}'
check "$work/moved" "$def" "pins/shapes: $first "

# a pin left out
plant missing "$second" '$1 == "PIN" && $2 == pin {skip = 1} !skip {print} $1 == "END" && $2 == pin {skip = 0}'
check "$work/missing" "$def" "pins/names: $second is a pin of the DEF and missing"

# the obstruction of M3 taken out
plant open "" '$1 == "OBS" {inside = 1} inside && $1 == "LAYER" {skip = ($2 == "M3;" || $2 == "M3")} !(inside && skip) {print}'
check "$work/open" "$def" "obstructions/M3: a shape of .* lies outside the obstructions"

# one VDD strap missing from the pin
plant strap VDD '$1 == "PIN" {inside = ($2 == pin)} inside && $1 == "RECT" && !done {done = 1; next} {print}'
check "$work/strap" "$def" "supply/VDD: strap .* is no pin shape of the abstract"

# a pin turned by 90 degrees in the DEF
awk -v pin="$first" '/^PINS / {inside = 1} /^END PINS/ {inside = 0}
  inside && $1 == "-" {current = $2}
  inside && current == pin && ($2 == "FIXED" || $2 == "PLACED") && $NF == ";" {$(NF - 1) = "E"}
  {print}' "$def" > "$work/turned.def"
check "$views" "$work/turned.def" "pins/shapes: $first "
rm -f "$work/turned.def"

# a DEF cut off before its nets
awk '/^NETS / {exit} {print}' "$def" > "$work/cut.def"
check "$views" "$work/cut.def" ".* has no NETS section"

echo "abstract check faults: 6 caught"
