#!/usr/bin/env bash
# Functional ECO checks on altered copies of a start layout
set -u

usage="usage: run_eco2_faults.sh LEVEL START_DEF OUT_DIR CELL_LEF MACRO_MASTER LIMIT"
[ $# -eq 6 ] || { echo "$usage"; exit 2; }
level=$1
start=$2
out=$3/$level
cell_lef=$4
macro=$5
limit=$6
here=$(dirname "$0")
check=$here/../../scripts/check_eco.py

mkdir -p "$out"
[ -f "$start" ] || { echo "eco2 fault test: $level: no start layout $start"; echo "eco2 fault test: FAIL"; exit 1; }

# Cases, how each copy is made, and the verdict that each check must give
# The start layout holds no banned cell, so every copy but the banned one
# passes that check. A copy named "self" is the start layout itself.
cases=(
  "self          | -                          | PASS PASS PASS PASS | changed $level: 0 of"
  "removed       | removed                    | PASS PASS PASS PASS | kept $level: .* removed 3, listed 3, moved 0, .* PASS"
  "unlisted      | removed --unlisted 1       | PASS PASS PASS FAIL | miss: .* is removed but not listed"
  "listed-placed | removed --count 0 --kept 1 | PASS PASS PASS FAIL | miss: .* is listed as removed but is still in the ECO layout"
  "no-list       | removed                    | PASS PASS PASS FAIL | miss: cannot read the list of removed cells"
  "moved         | moved                      | PASS PASS PASS FAIL | miss: .* moved: "
  "resized       | resized                    | PASS PASS PASS PASS | resized 1 \\(moved as well 1\\)"
  "banned        | banned                     | FAIL PASS PASS PASS | banned cells: .*: 1 of"
  "added-under   | added-under --limit $limit | PASS PASS PASS PASS | changed $level: .* PASS"
  "added-at      | added-at --limit $limit    | PASS FAIL PASS PASS | changed $level: .* FAIL"
  "added-over    | added-over --limit $limit  | PASS FAIL PASS PASS | changed $level: .* FAIL"
  "macro         | macro --master $macro      | PASS PASS FAIL PASS | miss: .*: x "
  "garbled       | garbled                    | PASS FAIL FAIL FAIL | cannot compare: .* where"
)

misses=0
for entry in "${cases[@]}"; do
  IFS="|" read -r name make_args verdicts pattern <<< "$entry"
  read -r name <<< "$name"
  read -r banned changed fixed kept <<< "$verdicts"
  pattern=${pattern# }
  copy=$start
  list=$out/$name.removed
  log=$out/$name.log

  # Make the copy and its list of removed cells
  : > "$list"
  if [ "$name" != self ]; then
    copy=$out/$name.def
    # shellcheck disable=SC2086
    if ! python3 "$here/make_fault.py" $make_args "$start" "$copy" --list "$list" > "$out/$name.make.log" 2>&1; then
      cat "$out/$name.make.log"
      echo "eco2 fault test: $level $name: the copy could not be made"
      misses=$((misses + 1))
      continue
    fi
    grep "eco fault:" "$out/$name.make.log" | grep -v "wrote" | sed "s/^/  /"
  fi
  [ "$name" != no-list ] || list=$out/absent/removed_cells.txt

  # Run every check and compare its verdict
  python3 "$check" all --functional --limit "$limit" --allowed-removed "$list" --level "$level" \
    --frozen "$start" --eco "$copy" --cell-lef "$cell_lef" --macro "$macro" > "$log" 2>&1
  got=""
  for kind in banned changed fixed kept; do
    verdict=$(grep -E "^eco check: $kind $level: .*(PASS|FAIL)$" "$log" | tail -1 | awk '{print $NF}')
    got="$got ${verdict:-NONE}"
  done
  want=" $banned $changed $fixed $kept"
  if [ "$got" != "$want" ]; then
    echo "eco2 fault test: $level $name: miss: banned, changed, fixed, kept gave$got, expected$want (see $log)"
    misses=$((misses + 1))
  elif ! grep -q -E "$pattern" "$log"; then
    echo "eco2 fault test: $level $name: miss: no line matches '$pattern' (see $log)"
    misses=$((misses + 1))
  elif [ "$name" != garbled ] && { { [ "$fixed" = FAIL ] && ! grep -q "fixed $level: misses 1$" "$log"; } \
      || { [ "$kept" = FAIL ] && ! grep -q "kept $level: misses 1$" "$log"; }; }; then
    echo "eco2 fault test: $level $name: miss: a check found more than the one planted change (see $log)"
    misses=$((misses + 1))
  else
    echo "eco2 fault test: $level $name: banned, changed, fixed, kept gave$got as expected"
    grep -E "$pattern" "$log" | head -1 | sed "s/^/  /"

    # Keep a copy only where it showed a miss
    [ "$copy" = "$start" ] || rm -f "$copy"
  fi
done

if [ "$misses" -ne 0 ]; then
  echo "eco2 fault test: $level: $misses misses"
  echo "eco2 fault test: $level: FAIL"
  exit 1
fi
echo "eco2 fault test: $level: PASS"
