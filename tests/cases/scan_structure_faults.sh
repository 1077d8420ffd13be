#!/bin/sh
# Plants one fault at a time in copies of the stitched netlist and the chain
# order file and expects the scan structure check to name it.
set -eu
netlist=${FINAL_NETLIST:-build/coriander/6_final.v}
chains=${SCAN_CHAINS:-build/coriander/scan_chains.txt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
  ${MAKE:-make} -s --no-print-directory check-scan-structure FINAL_NETLIST="$1" SCAN_CHAINS="$2" SPARE_FLOPS="${4:-}" \
    > "$work/out.txt" 2>&1 || true
  if grep -q "^FAIL $3" "$work/out.txt"; then
    echo "caught: $3"
  else
    echo "missed: $3"
    cat "$work/out.txt"
    exit 1
  fi
}
flop() {
  awk -v chain="$1" -v position="$2" '$1 == chain && $2 == position {print $3}' "$chains"
}

# a lockup latch taken out, its chain joined across the crossing
latch=$(awk '$1 ~ /^DLLx/ {print $2; exit}' "$netlist")
python3 tests/cases/plant_netlist.py "$netlist" "$work/lockup.v" bypass "$latch" D Q
check "$work/lockup.v" "$chains" scan/lockup

# chain 0 ends on a synchronizer first stage
last=$(awk '$1 == 0 {last = $3} END {print last}' "$chains")
python3 tests/cases/plant_netlist.py "$netlist" "$work/end.v" rename "$last" planted_sync.stage
check "$work/end.v" "$chains" "scan/synchronizers: .*ends on planted_sync.stage"

# chain 0 passes from a synchronizer first stage into another flop
python3 tests/cases/plant_netlist.py "$netlist" "$work/through.v" rename "$(flop 0 10)" planted_sync.stage
check "$work/through.v" "$chains" "scan/synchronizers: .*passes from planted_sync.stage"

# a scan input left open in chain 7
python3 tests/cases/plant_netlist.py "$netlist" "$work/open.v" open-input "$(flop 7 50)" SI
check "$work/open.v" "$chains" scan/chains

# two flops of chain 2 swapped in the file
awk 'NR == FNR {if ($1 == 2 && $2 == 20) first = $3; if ($1 == 2 && $2 == 21) second = $3; next}
  $1 == 2 && $2 == 20 {$3 = second} $1 == 2 && $2 == 21 {$3 = first} {print}' "$chains" "$chains" > "$work/swapped.txt"
check "$netlist" "$work/swapped.txt" scan/chain_file

# a chained flop taken for a spare that must stay off the chains
check "$netlist" "$chains" scan/off_chain "$(flop 3 10 | sed 's/\\//g; s/[][$]/?/g')"

echo "scan structure check faults: 6 caught"
