#!/bin/sh
# Plants one fault at a time in copies of the integration notes and their
# include files and expects the notes check to name it.
set -eu
notes=${INTEGRATION_NOTES:-doc/integration.rst}
name=$(basename "$notes")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r "$(dirname "$notes")" "$work/base"
caught=0

run() {
  if ${MAKE:-make} -s --no-print-directory check-integration-notes INTEGRATION_NOTES="$1" > "$work/out.txt" 2>&1; then
    return 0
  fi
  return 1
}
check() {
  if ! run "$1" && grep -q "^FAIL $2" "$work/out.txt"; then
    echo "caught: $2"
    caught=$((caught + 1))
  else
    echo "missed: $2"
    cat "$work/out.txt"
    exit 1
  fi
}
copy() {
  rm -rf "$work/copy"
  cp -r "$work/base" "$work/copy"
}
# drops a section's heading and its own text, up to the next heading of any level;
# with keep set, the heading stays and only the text goes
cut_section() {
  awk -v title="$1" -v keep="${3:-}" '
    { line[NR] = $0 }
    END {
      for (i = 1; i <= NR; i++) {
        heading = i < NR && line[i] != "" && line[i + 1] ~ /^(=+|-+|~+)$/ && length(line[i + 1]) >= length(line[i])
        if (heading) cut = (line[i] == title)
        if (heading && cut && keep) {
          print line[i]; print line[i + 1]; print ""; i++; continue
        }
        if (!cut) print line[i]
      }
    }' "$work/base/$name" > "$2"
}

# the notes as they are
copy
if ! run "$work/copy/$name" || ! grep -q "^INTEGRATION NOTES PASS" "$work/out.txt"; then
  echo "the unchanged notes do not pass"
  cat "$work/out.txt"
  exit 1
fi
echo "passes: the unchanged notes"

# each section that the hand-off needs, cut out
for title in "Outline" "Abstract and keep-outs" "Pins" "Supply" "Clocks" "Port budgets" "Resets" "Test" \
  "Scan chains" "Shift and capture" "TAP and memory BIST" "Spare cells" "Hand-off files"; do
  copy
  cut_section "$title" "$work/copy/$name"
  check "$work/copy/$name" "sections/$title: missing"
done

# a section left with its heading only
copy
cut_section "Shift and capture" "$work/copy/$name" keep
check "$work/copy/$name" "sections/Shift and capture: empty"

# the chain table's include file missing
copy
rm "$work/copy/generated/scan_chains.rst"
check "$work/copy/$name" "includes: .*scan_chains.rst is missing"

# a chain table with its header row only
copy
awk '/^   \* - / {rows++} !(rows > 1 && /^   (\*| ) - /) {print}' "$work/base/generated/scan_chains.rst" \
  > "$work/copy/generated/scan_chains.rst"
check "$work/copy/$name" "tables/chains: .* has no rows"

# the clock table's include file reduced to its comment
copy
awk '/^\.\. list-table::/ {exit} {print}' "$work/base/generated/clock_latency.rst" > "$work/copy/generated/clock_latency.rst"
check "$work/copy/$name" "tables/clock: no table"

# an include file that is not text
copy
printf '\377\376\000garbled\n' > "$work/copy/pins.rst"
check "$work/copy/$name" "includes: .*pins.rst cannot be read"

# no notes at all
check "$work/none/$name" "missing input"

echo "integration notes check faults: $caught caught"
