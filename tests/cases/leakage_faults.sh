#!/bin/sh
# Plants faults in copies of the leakage tables and expects checks/leakage.py
# to fail on each: leakage above the bound, a line that does not parse, an
# empty table, a missing table and an instance that only one release has.
set -euf
reports=${1:-build/coriander_leakage/reports}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
# LEAKAGE_ADDED names the cells that only the new release has (spares).
added=${LEAKAGE_ADDED:-}
leakage() {
  if [ -n "$added" ]; then
    python3 checks/leakage.py --corner slow --max-ratio 0.5 --added $added "$@"
  else
    python3 checks/leakage.py --corner slow --max-ratio 0.5 "$@"
  fi
}
expect_fail() {
  if leakage "$@" > "$work/out.txt" 2>&1; then
    echo "missed: $*"
    cat "$work/out.txt"
    exit 1
  fi
  echo "caught: $(grep '^FAIL' "$work/out.txt" | head -1)"
}
before="$reports/leakage_before_slow.tsv"
after=${2:-$reports/leakage_after_slow.tsv}

# the tables as they stand pass
if ! leakage --before slow="$before" --after slow="$after" > "$work/out.txt" 2>&1; then
  echo "the unchanged tables fail already"
  cat "$work/out.txt"
  exit 1
fi

# every standard cell of the new release leaks as much as before
expect_fail --before slow="$before" --after slow="$before"

# one line that does not parse
{ cat "$after"; printf 'broken line\n'; } > "$work/garbled.tsv"
expect_fail --before slow="$before" --after slow="$work/garbled.tsv"

# an empty table and a missing one
printf '# instance\tmaster\tleakage_w\n' > "$work/empty.tsv"
expect_fail --before slow="$before" --after slow="$work/empty.tsv"
expect_fail --before slow="$before" --after slow="$work/missing.tsv"

# an instance that the new release lacks
sed '2d' "$after" > "$work/short.tsv"
expect_fail --before slow="$before" --after slow="$work/short.tsv"

echo "leakage faults: 5 caught"
