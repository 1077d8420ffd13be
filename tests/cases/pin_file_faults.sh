#!/bin/sh
# Plants one fault at a time in copies of the final DEF and of the pin file
# and expects the pin check to fail and name it.
set -eu
def=${FINAL_DEF:?}
pins=flow/pins.tcl
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
  if python3 flow/pin_file.py "$1" --check "$2" > "$work/out.txt" 2>&1; then
    echo "missed: $3 (the check passed)"
    exit 1
  fi
  if grep -q "$3" "$work/out.txt"; then
    echo "caught: $3"
  else
    echo "missed: $3"
    cat "$work/out.txt"
    exit 1
  fi
}

python3 flow/pin_file.py "$def" --check "$pins" > /dev/null

# a rename pin moved along its edge by one track
awk '/^    - ren_valid\[0\] / {moving = 1} moving && /PLACED|FIXED/ {split($0, f, " "); sub(/\( [0-9]+ /, "( " f[4] + 144 " "); moving = 0} {print}' \
  "$def" > "$work/moved.def"
check "$work/moved.def" "$pins" "ren_valid\[0\] moved"

# a pin taken to another layer
awk '/^    - rob_flush / {moving = 1} moving && /LAYER M4/ {sub(/LAYER M4/, "LAYER M6"); moving = 0} {print}' "$def" > "$work/layer.def"
check "$work/layer.def" "$pins" "rob_flush moved"

# a pin that the file does not hold
grep -v -F '{lsu_valid[1]}' "$pins" > "$work/short.tcl"
check "$def" "$work/short.tcl" "lsu_valid\[1\] is not held"

# a line that is not a place_pin command
{ cat "$pins"; echo "place_pins -random"; } > "$work/bad.tcl"
check "$def" "$work/bad.tcl" "cannot read"

# a DEF cut off inside its pins
sed '/^END PINS/,$d' "$def" > "$work/cut.def"
check "$work/cut.def" "$pins" "no complete PINS section"
