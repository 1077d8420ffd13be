#!/bin/sh
# Plants one fault at a time in copies of the timing models and expects the
# timing model check to name it. The flat timing is taken again for each.
set -eu
views=${VIEW_DIR:-build/coriander/views}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
  ${MAKE:-make} -s --no-print-directory check-timing-model-$1 VIEW_DIR="$2" CHECK_DIR="$work/checks" $4 \
    > "$work/out.txt" 2>&1 || true
  if grep -q "^FAIL $3" "$work/out.txt"; then
    echo "caught: $3"
  else
    echo "missed: $3"
    cat "$work/out.txt"
    exit 1
  fi
}
copy() {
  mkdir -p "$work/$1"
  cp "$views/coriander_model.sdc" "$work/$1/"
}

# the setup constraint of lsu_valid[0] 20 ps short at zero slews
copy arc
python3 - "$views/coriander_slow.lib" "$work/arc/coriander_slow.lib" <<'EOF'
import sys
text = open(sys.argv[1]).read()
group = text.index("timing_type : setup_rising;", text.index('pin("lsu_valid[0]")'))
start = text.index('values("', group) + len('values("')
end = min(text.index(",", start), text.index('"', start))
open(sys.argv[2], "w").write(text[:start] + f"{float(text[start:end]) - 20:.2f}" + text[end:])
EOF
check slow "$work/arc" "arcs/setup: lsu_valid\[0\] rise against the rising edge of clk: setup constraint" ""

# the hold arc of reg_req taken out
copy hold
python3 - "$views/coriander_fast.lib" "$work/hold/coriander_fast.lib" <<'EOF'
import sys
text = open(sys.argv[1]).read()
kind = text.index("timing_type : hold_rising;", text.index('pin("reg_req")'))
start = text.rindex("timing()", 0, kind)
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(sys.argv[2], "w").write(text[:start] + text[end + 1:])
EOF
check fast "$work/hold" "arcs/hold: reg_req rise against the rising edge of reg_clk: the model has no hold constraint" ""

# the fast model handed over as the slow one
copy swapped
cp "$views/coriander_fast.lib" "$work/swapped/coriander_slow.lib"
check slow "$work/swapped" "arcs/late: .* latest delay" ""

# a model cut off halfway
copy cut
lines=$(wc -l < "$views/coriander_typical.lib")
head -n $((lines / 2)) "$views/coriander_typical.lib" > "$work/cut/coriander_typical.lib"
check typical "$work/cut" ".*coriander_typical.lib: ends inside" ""

# no routed database to time
copy nodb
cp "$views/coriander_fast.lib" "$work/nodb/"
check fast "$work/nodb" "missing input .*port_timing_fast.tsv" "HANDOFF_DB=$work/missing.odb"

# a model without its leakage
copy leak
grep -v 'cell_leakage_power' "$views/coriander_slow.lib" > "$work/leak/coriander_slow.lib"
check slow "$work/leak" "leakage: cell_leakage_power missing" ""

echo "timing model check faults: 6 caught"
