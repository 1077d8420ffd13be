#!/bin/sh
# Plants one fault at a time in copies of the routed DEF and expects the cell
# mix check to name it.
set -eu
def=${FINAL_DEF:-build/coriander/6_final.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
  ${MAKE:-make} -s --no-print-directory check-cell-mix FINAL_DEF="$1" > "$work/out.txt" 2>&1 || true
  if grep -q "^FAIL $2" "$work/out.txt"; then
    echo "caught: $2"
  else
    echo "missed: $2"
    cat "$work/out.txt"
    exit 1
  fi
}

# every LVT and RVT logic cell turned into its SLVT twin (a fixed count
# stopped reaching the bound once the layouts held fewer SLVT cells)
awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0}
  inside && $1 == "-" && $3 ~ /^[A-Z].*_ASAP7_75t_(L|R)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
    sub(/_ASAP7_75t_(L|R)$/, "_ASAP7_75t_SL", $3)
  } {print}' "$def" > "$work/slvt.def"
check "$work/slvt.def" cells/slvt

# every buffer and inverter named as a hold buffer
awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0}
  inside && $1 == "-" && $3 ~ /^(BUF|INV|HB)/ {$2 = "hold" count++} {print}' "$def" > "$work/hold.def"
check "$work/hold.def" cells/hold_buffers

# no COMPONENTS section
awk '/^COMPONENTS/ {exit} {print}' "$def" > "$work/cut.def"
check "$work/cut.def" ".*no COMPONENTS section"

echo "cell mix check faults: 3 caught"
