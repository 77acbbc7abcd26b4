#!/usr/bin/env bash
# ECO checks on altered copies of a frozen layout
set -u

usage="usage: run_faults.sh LEVEL FROZEN_DEF OUT_DIR CELL_LEF MACRO_MASTER"
[ $# -eq 5 ] || { echo "$usage"; exit 2; }
level=$1
frozen=$2
out=$3/$level
cell_lef=$4
macro=$5
here=$(dirname "$0")
check=$here/../../scripts/check_eco.py

mkdir -p "$out"
[ -f "$frozen" ] || { echo "eco fault test: $level: no frozen layout $frozen"; echo "eco fault test: FAIL"; exit 1; }

# Cases and the verdict that each check must give
# The frozen layout itself keeps its banned cells, so only the replaced copy
# passes that check.
cases=(
  "self      FAIL PASS PASS changed $level: 0 of"
  "replaced  PASS PASS PASS moved as well [1-9]"
  "reflowed  FAIL PASS PASS changed $level: 0 of"
  "cells-under FAIL PASS PASS changed $level: .* PASS"
  "cells-at    FAIL FAIL PASS changed $level: .* FAIL"
  "cells-over  FAIL FAIL PASS changed $level: .* FAIL"
  "macro     FAIL PASS FAIL miss: .*: x "
  "pin       FAIL PASS FAIL miss: pin .*: shapes or status differ"
  "pin-layer FAIL PASS FAIL miss: pin .*: shapes or status differ \\(layers (Metal4 -> Metal3|Metal3 -> Metal4),"
  "garbled   FAIL FAIL FAIL cannot compare: .* where"
)

misses=0
for entry in "${cases[@]}"; do
  read -r name banned changed fixed pattern <<< "$entry"
  copy=$frozen
  log=$out/$name.log

  # Make the copy
  if [ "$name" != self ]; then
    copy=$out/$name.def
    if ! python3 "$here/make_fault.py" "$name" "$frozen" "$copy" --master "$macro" > "$out/$name.make.log" 2>&1; then
      cat "$out/$name.make.log"
      echo "eco fault test: $level $name: the copy could not be made"
      misses=$((misses + 1))
      continue
    fi
    grep "eco fault:" "$out/$name.make.log" | grep -v "wrote" | sed "s/^/  /"
  fi

  # Run every check and compare its verdict
  python3 "$check" all --level "$level" --frozen "$frozen" --eco "$copy" --cell-lef "$cell_lef" --macro "$macro" \
    > "$log" 2>&1
  got=""
  for kind in banned changed fixed; do
    verdict=$(grep -E "^eco check: $kind $level: .*(PASS|FAIL)$" "$log" | tail -1 | awk '{print $NF}')
    got="$got ${verdict:-NONE}"
  done
  want=" $banned $changed $fixed"
  if [ "$got" != "$want" ]; then
    echo "eco fault test: $level $name: miss: banned, changed, fixed gave$got, expected$want (see $log)"
    misses=$((misses + 1))
  elif ! grep -q -E "$pattern" "$log"; then
    echo "eco fault test: $level $name: miss: no line matches '$pattern' (see $log)"
    misses=$((misses + 1))
  elif [ "$fixed" = FAIL ] && [ "$name" != garbled ] && ! grep -q "fixed $level: misses 1$" "$log"; then
    echo "eco fault test: $level $name: miss: the fixed check found more than the one planted change (see $log)"
    misses=$((misses + 1))
  else
    echo "eco fault test: $level $name: banned, changed, fixed gave$got as expected"
    grep -E "$pattern" "$log" | head -1 | sed "s/^/  /"

    # Keep a copy only where it showed a miss
    [ "$copy" = "$frozen" ] || rm -f "$copy"
  fi
done

if [ "$misses" -ne 0 ]; then
  echo "eco fault test: $level: $misses misses"
  echo "eco fault test: $level: FAIL"
  exit 1
fi
echo "eco fault test: $level: PASS"
