#!/bin/sh
# Plants one fault at a time in copies of the stitched netlist and the chain
# order file and expects the scan shift check to name it.
set -eu
netlist=${FINAL_NETLIST:-build/coriander/6_final.v}
chains=${SCAN_CHAINS:-build/coriander/scan_chains.txt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
  ${MAKE:-make} -s --no-print-directory check-scan-shift FINAL_NETLIST="$1" SCAN_CHAINS="$2" CHECK_DIR="$work/run" \
    > "$work/out.txt" 2>&1 || true
  if grep -q "^FAIL $3" "$work/out.txt"; then
    echo "caught: $3"
  else
    echo "missed: $3"
    cat "$work/out.txt"
    exit 1
  fi
}

# a flop left out of chain 5 in the file
awk '$1 == 5 && $2 == 300 {next} $1 == 5 && $2 > 300 {$2 = $2 - 1} {print}' "$chains" > "$work/short.txt"
check "$netlist" "$work/short.txt" scan/chain_05

# an inverter in front of the scan input of chain 3, position 100
flop=$(awk '$1 == 3 && $2 == 100 {print $3}' "$chains")
python3 tests/cases/plant_netlist.py "$netlist" "$work/inverted.v" invert-input "$flop" SI
check "$work/inverted.v" "$chains" scan/chain_03

# no chain order file
check "$netlist" "$work/missing.txt" "missing chain file"

echo "scan shift check faults: 3 caught"
