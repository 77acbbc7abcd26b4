#!/bin/bash
# Raw lane rate runs
# Usage: tests/lane_rate/run.sh [target...], by default peak, workload and faults
set -u
here=$(cd "$(dirname "$0")" && pwd)
targets=("$@")
[ ${#targets[@]} -eq 0 ] && targets=(peak workload faults)

# Run each target on its own and time it
passed=0
failed=0
for target in "${targets[@]}"; do
  echo "lane rate: make $target"
  start=$(date +%s)
  if make --no-print-directory -C "$here" "$target"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "lane rate: make $target $verdict in $(( $(date +%s) - start )) s"
done

echo "lane rate: $passed passed, $failed failed"
[ $failed -eq 0 ]
