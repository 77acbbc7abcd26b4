#!/usr/bin/env bash
# Whole sign-off of both levels
set -u
cd "$(dirname "$0")/.."

out=build/signoff_steps
mkdir -p "$out"
passed=0
failed=0
failures=()
record=${SIGNOFF_RECORD:+--record}

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name: FAIL ($((SECONDS - start)) s), see $log"
  fi
  grep -E "^SIGNOFF |check: (PASS|FAIL)|banned cells: |flat timing: |scan: .*(PASS|FAIL)|xreset: .*(PASS|FAIL)" "$log" | tail -3 | sed 's/^/    /'
}

# Engine to GDS and its hand-off views, then its sign-off
# The top's sign-off reads the engine's report, so the engine goes first.
step engine_layout make engine-route engine-handoff
step engine_signoff signoff run signoff/t1_engine.toml $record

# Top to GDS with the engines merged, then its sign-off
step top_layout make top-route top-gds
step top_signoff signoff run signoff/hinterland_t1.toml $record

# Own checks on the signed layouts
# Flat timing reads the top's routed netlist with sign-off's extraction of it.
TOP_SIGNOFF=build/signoff/hinterland_t1
FLAT_TOP="FLAT_TOP_NETLIST=build/flow/hinterland_t1/final.v \
  FLAT_TOP_SPEF_slow=$TOP_SIGNOFF/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_SPEF_fast=$TOP_SIGNOFF/parasitics/fast_1p32V_m40C.spef"
step power_sources make check-power-sources
step flat_timing make flat-timing $FLAT_TOP
step scan_shift make -C tests/scan engine top
step reset_four_state make -C tests/xreset rtl netlist
step ir_sum make check-ir-sum
step current make check-current
step top_floorplan make check-top-floorplan

# Cells that the kit update bans, counted for the ECO that takes it
step banned_cells python3 scripts/count_banned.py build/flow/t1_engine/final.def build/flow/hinterland_t1/final.def

# Bad inputs that the own checks must catch
step faults make flat-timing-fault $FLAT_TOP check-power-sources-fault check-ir-sum-fault check-current-fault check-top-floorplan-fault
step scan_faults make -C tests/scan fault
step reset_faults make -C tests/xreset fault

if [ ${#failures[@]} -gt 0 ]; then
  echo "signoff: failed: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
