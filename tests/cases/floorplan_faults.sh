#!/bin/sh
# Plants one fault at a time in copies of the built floorplan and placement
# and expects the floorplan target check to name it.
set -eu
build=${1:-build/coriander}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
  python3 checks/floorplan_targets.py --floorplan "$1" --placed "$2" --config "$3" --allow-unstitched > "$work/out.txt" || true
  if grep -q "^FAIL $4" "$work/out.txt"; then
    echo "caught: $4"
  else
    echo "missed: $4"
    cat "$work/out.txt"
    exit 1
  fi
}

# a rename pin moved to the south edge
awk '/^    - ren_valid\[0\]/ {moving = 1} moving && /PLACED|FIXED/ {sub(/\( [0-9]+ [0-9]+ \)/, "( 200000 0 )"); moving = 0} {print}' \
  "$build/4_place.def" > "$work/pin.def"
check "$build/2_floorplan.def" "$work/pin.def" flow/config.mk placed/pin_sides

# a macro turned by 90 degrees
sed '0,/fakeregfile_128x64 + FIXED \(( [0-9]* [0-9]* )\) [A-Z]* ;/s//fakeregfile_128x64 + FIXED \1 E ;/' \
  "$build/4_place.def" > "$work/macro.def"
check "$build/2_floorplan.def" "$work/macro.def" flow/config.mk placed/macro_orientation

# signals allowed up to M8
sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' flow/config.mk > "$work/config.mk"
check "$build/2_floorplan.def" "$build/4_place.def" "$work/config.mk" layers/settings

# a core of the wrong utilization
sed 's/^export CORE_UTILIZATION = 63/export CORE_UTILIZATION = 70/' flow/config.mk > "$work/config.mk"
check "$build/2_floorplan.def" "$build/4_place.def" "$work/config.mk" outline/utilization

# a die grown past the fixed outline
sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) /DIEAREA ( 0 0 ) ( 1800000 /' "$build/2_floorplan.def" > "$work/die.def"
check "$work/die.def" "$build/4_place.def" flow/config.mk outline/die

# the core sized from the netlist again
sed 's/^export CORE_AREA = .*/export CORE_AREA = 2.16 2.16 403.11 80.19/' flow/config.mk > "$work/config.mk"
check "$build/2_floorplan.def" "$build/4_place.def" "$work/config.mk" outline/settings

echo "floorplan check faults: 6 caught"
