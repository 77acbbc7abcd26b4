#!/bin/bash
# Fault test of the power grouping

set -u

table=${1:-build/signoff/t1_engine_eco2/power/instances.tsv}
layout=${2:-build/flow/t1_engine_eco2/final.def}
report=${3:-build/signoff/t1_engine_eco2/report.json}
work=${4:-build/power_groups/fault}
script=$(cd "$(dirname "$0")/../../scripts" && pwd)/power_groups.py
misses=0

say() { echo "power groups fault test: $*"; }
quit() { say "FAIL, $*"; exit 1; }

# Check the inputs
for file in "$table" "$layout" "$report" "$script"; do
  [ -f "$file" ] || quit "no input $file"
done
mkdir -p "$work" || quit "cannot make $work"
case "$layout" in
  *.def) layout_kind=def ;;
  *.v) layout_kind=v ;;
  *) quit "$layout is neither a DEF nor a Verilog netlist" ;;
esac

# Run one case against its expected outcome
# A case that should fail must exit 1 with its own message, so a crash or a
# failure for another reason does not count as caught.
run_case() {
  local name=$1 expect=$2 message=$3
  shift 3
  say "case $name"
  python3 "$script" --level "$name" --out "$work/$name" "$@" > "$work/$name.out" 2> "$work/$name.log"
  local status=$?
  if grep -q "Traceback" "$work/$name.log"; then
    say "miss: $name crashed (exit $status), see $work/$name.log"
    misses=$((misses + 1))
  elif [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "^power groups: PASS$" "$work/$name.log"; then
    say "$name passes as expected"
  elif [ "$expect" = fail ] && [ $status -eq 1 ] && grep -q "$message" "$work/$name.log"; then
    say "$name fails as expected: $(grep -m1 -e 'error:' -e 'miss:' "$work/$name.log" | sed 's/^power groups: //')"
  else
    say "miss: $name exited $status, expected $expect with \"$message\", see $work/$name.log"
    misses=$((misses + 1))
  fi
}

# Make the bad inputs
say "making bad inputs in $work"
tail -n +2 "$table" > "$work/no_header.tsv"
awk -F '\t' '!done && $2 == "sg13g2_slgcp_1" { done = 1; next } { print }' "$table" > "$work/row_removed.tsv"
{ cat "$table"; printf 'ghost_instance\tsg13g2_buf_1\t0\t0\t0\t0\n'; } > "$work/row_added.tsv"
if [ $layout_kind = def ]; then
  sed -e 's/( PIN core_clk )/( PIN core_clock )/' -e 's/^\( *- \)core_clk + NET/\1core_clock + NET/' \
    "$layout" > "$work/clock_renamed.def"
else
  sed -e 's/^\( *input \)core_clk;/\1core_clock;/' -e 's/^module \([A-Za-z_0-9]*\) (core_clk,/module \1 (core_clock,/' \
    "$layout" > "$work/clock_renamed.v"
fi
python3 - "$report" "$work/report_off.json" <<'PYTHON' || quit "cannot write the changed report"
import json
import sys

data = json.load(open(sys.argv[1]))
data["figures"]["internal_power_mw"] *= 1.01
json.dump(data, open(sys.argv[2], "w"))
PYTHON
cmp -s "$layout" "$work/clock_renamed.$layout_kind" && quit "the clock port could not be renamed in $layout"
[ "$(wc -l < "$work/row_removed.tsv")" -lt "$(wc -l < "$table")" ] || quit "no clock gate row to remove from $table"

# Run the cases
run_case good pass "" --table "$table" --layout "$layout" --report "$report"
run_case missing_table fail "no power table" --table "$work/none.tsv" --layout "$layout"
run_case no_header fail "does not start with the header" --table "$work/no_header.tsv" --layout "$layout"
run_case row_removed fail "instances of the layout are missing from the table" \
  --table "$work/row_removed.tsv" --layout "$layout"
run_case row_added fail "instances of the table are missing from the layout" \
  --table "$work/row_added.tsv" --layout "$layout"
run_case clock_renamed fail "no clock port core_clk" --table "$table" --layout "$work/clock_renamed.$layout_kind"
run_case missing_layout fail "no layout" --table "$table" --layout "$work/none.def"
run_case report_off fail "in the sign-off report" --table "$table" --layout "$layout" --report "$work/report_off.json"

# Give the verdict
if [ $misses -ne 0 ]; then
  say "$misses misses"
  say "FAIL"
  exit 1
fi
say "PASS"
