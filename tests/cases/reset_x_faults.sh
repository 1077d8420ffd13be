#!/bin/sh
# Plants one fault at a time in copies of the RTL and of the netlist and
# expects the reset X check to name it.
set -eu
netlist=${FINAL_NETLIST:-build/coriander/6_final.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
run() {
  ${MAKE:-make} -s --no-print-directory "$@" CHECK_DIR="$work/run" > "$work/out.txt" 2>&1 || true
}
expect() {
  if grep -q "^FAIL $1" "$work/out.txt"; then
    echo "caught: $1"
  else
    echo "missed: $1"
    cat "$work/out.txt"
    exit 1
  fi
}

# prd_valid kept out of the core reset
mkdir "$work/rtl"
cp rtl/*.sv "$work/rtl"
sed -i "/prd_valid\[k\] <= 1'b0;/d" "$work/rtl/cvp_predict.sv"
run check-reset-x-rtl RTL_FILES="$work/rtl/cvp_pkg.sv $(ls "$work"/rtl/*.sv | grep -v cvp_pkg.sv | tr '\n' ' ')"
expect "reset_x/rtl/from_x: prd_valid"
expect "reset_x/rtl/random_.*prd_valid"

# tdo left without a driver in the netlist
python3 tests/cases/plant_netlist.py "$netlist" "$work/open.v" open-output tdo
run check-reset-x-netlist FINAL_NETLIST="$work/open.v"
expect "reset_x/netlist/from_x: tdo unknown"

echo "reset X check faults: 3 caught"
