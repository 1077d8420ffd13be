#!/bin/sh
# Plants a negative slack and a router violation in copies of the flow's
# outputs and expects the gate to fail on each while nothing is pending.
set -eu
build=${1:-build/coriander}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
: > "$work/pending"
expect_fail() {
  if python3 checks/flow_gate.py "$@" --pending "$work/pending" > "$work/out.txt"; then
    echo "missed: $*"
    cat "$work/out.txt"
    exit 1
  fi
  echo "caught: $(grep '^FAIL' "$work/out.txt" | head -1)"
}

sed 's/setup_wns_slow=[-0-9.]*/setup_wns_slow=-12.5/' "$build/logs/6_final.log" > "$work/setup.log"
expect_fail --log "$work/setup.log" --stage final

sed 's/hold_wns_fast=[-0-9.]*/hold_wns_fast=-3.0/' "$build/logs/6_final.log" > "$work/hold.log"
expect_fail --log "$work/hold.log" --stage final

printf 'violation type: Short\n\tsrcs: a b\n\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M3\n' > "$work/drc.rpt"
expect_fail --log "$build/logs/6_final.log" --stage final --drc "$work/drc.rpt"

grep -v '^figures: stage=final' "$build/logs/6_final.log" > "$work/none.log"
expect_fail --log "$work/none.log" --stage final

echo "flow gate faults: 4 caught"
