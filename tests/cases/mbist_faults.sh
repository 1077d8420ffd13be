#!/bin/sh
# Plants a stuck bit in copies of the macro models, or leaves out the
# netlist, and expects the memory BIST check to name the fault.
set -eu
netlist=${FINAL_NETLIST:-build/coriander/6_final.v}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
# The macro models include ../tb/cvp_macro_fault_pkg.sv from their folder.
ln -s "$(pwd)/tb" "$work/tb"
check() {
  ${MAKE:-make} -s --no-print-directory check-mbist FINAL_NETLIST="$1" MACRO_MODELS="$2" CHECK_DIR="$work/run" \
    > "$work/out.txt" 2>&1 || true
  if grep -q "^FAIL $3" "$work/out.txt"; then
    echo "caught: $3"
  else
    echo "missed: $3"
    cat "$work/out.txt"
    exit 1
  fi
}
stuck() {
  sed "s/\(rdata_out <= .*memory\[raddr_in\])\);/\1 | 64'h10;/" "$1" > "$2"
  grep -q "64'h10" "$2"
}

# read data bit 4 stuck at 1 in every macro
mkdir "$work/all"
stuck macros/fakeregfile_128x64.sv "$work/all/fakeregfile_128x64.sv"
stuck macros/fakeregfile_64x64.sv "$work/all/fakeregfile_64x64.sv"
check "$netlist" "$work/all/fakeregfile_128x64.sv $work/all/fakeregfile_64x64.sv" "mbist/macros: 0 of 28"

# the same in the blacklist macros alone, numbers 24 to 27
mkdir "$work/blacklist"
stuck macros/fakeregfile_64x64.sv "$work/blacklist/fakeregfile_64x64.sv"
check "$netlist" "macros/fakeregfile_128x64.sv $work/blacklist/fakeregfile_64x64.sv" "mbist/macros: 24 of 28 .*\[24, 25, 26, 27\]"

# no netlist
check "$work/missing.v" "macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv" "missing input"

echo "memory BIST check faults: 3 caught"
