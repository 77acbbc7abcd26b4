#!/usr/bin/env bash
# Whole sign-off of the frozen, kit-update, functional ECO and low-power levels
set -u
cd "$(dirname "$0")/.."

out=build/signoff_steps
mkdir -p "$out"

# Wait for an earlier run in this checkout
# Every process of a run holds the lock, so a run whose steps outlived it
# still holds it, and this one starts once they have ended.
exec 9> "$out/run.lock"
if ! flock -n 9; then
  echo "signoff: an earlier run still has processes in this checkout, waiting for them to end"
  flock 9
fi
rm -f "$out"/*.status

# Stop every step with the run
# Steps in the background ignore an interrupt, and sign-off's tools run in
# process groups of their own, so each process under this one is ended by
# name. Sign-off ends its tools when it is terminated.
descendants() {
  local child
  for child in $(pgrep -P "$1"); do
    echo "$child"
    descendants "$child"
  done
}
stop_run() {
  trap '' INT TERM HUP
  echo "signoff: stopped, ending every step"
  local found seen=() alive pass pid
  for pass in 1 2 3; do
    found=$(descendants $$)
    [ -n "$found" ] || break
    seen+=($found)
    kill -TERM $found 2>/dev/null
    sleep 2
  done
  # Wait for every process seen, also one whose parent has ended, and kill
  # what is left after half a minute
  for pass in $(seq 30); do
    alive=$(for pid in "${seen[@]}"; do kill -0 "$pid" 2>/dev/null && echo "$pid"; done)
    [ -n "$alive" ] || break
    sleep 1
  done
  if [ -n "$alive" ]; then
    kill -KILL $alive 2>/dev/null
  fi
  wait
  echo "signoff: stopped"
  exit 130
}
trap stop_run INT TERM HUP
passed=0
failed=0
failures=()

# Sign-off bars
# A recording run writes each level's figures to runs/signoff.csv. Otherwise
# every level runs with the release bars, which also compare its figures with
# that file.
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  bars=(--record)
else
  bars=(--release)
fi
cores=${SIGNOFF_CORES:-6}

# Start one step in the folders that it writes, log it, and wait for it
# Each step empties its own folders first, so that files left by a stopped run
# never reach the next one. Sign-off refuses a folder that holds files it did
# not write. A layout step names no folder, since make redoes a stage whose
# inputs changed and removes a target whose recipe was stopped.
launch() {
  local name=$1
  local folders=$2
  shift 2
  local folder
  rm -f "$out/$name.status"
  for folder in $folders; do
    rm -rf "$folder"
  done
  echo "signoff: $name: $*"
  # Wait for the step in the background, so that a stop is handled at once
  "$@" > "$out/$name.log" 2>&1 &
  wait $!
}

# Run one step and leave its verdict in a status file
run_step() {
  local name=$1
  local log="$out/$name.log"
  local start=$SECONDS
  if launch "$@"; then
    echo pass > "$out/$name.status"
    echo "signoff: $name: pass ($((SECONDS - start)) s)"
  else
    echo fail > "$out/$name.status"
    echo "signoff: $name: FAIL ($((SECONDS - start)) s), see $log"
  fi
  grep -E "^SIGNOFF |check: (PASS|FAIL)|check: .*(PASS|FAIL)$|banned cells: |flat timing: |scan: .*(PASS|FAIL)|xreset: .*(PASS|FAIL)|test: (PASS|FAIL)" \
    "$log" | tail -3 | sed 's/^/    /'
}

# Run one step that measures and is not judged, and print its figures
# A timing run of a frozen layout on the new capacitance ends in a failure,
# which is its expected result, so only its figure lines are printed.
run_measure() {
  local name=$1
  local log="$out/$name.log"
  local start=$SECONDS
  launch "$@"
  echo measured > "$out/$name.status"
  if grep -q -E "^figures: |^flat timing: (func|shift) (slow|fast), setup" "$log"; then
    echo "signoff: $name: measured ($((SECONDS - start)) s)"
    grep -E "^figures: |^flat timing: (func|shift) (slow|fast), setup" "$log" | sed 's/^/    /'
  else
    echo "signoff: $name: no figures ($((SECONDS - start)) s), see $log"
  fi
}

# Wait until a step run in another lane has left its verdict
wait_for() {
  until [ -e "$out/$1.status" ]; do
    sleep 10
  done
}

# Count the verdicts of the given steps
count() {
  local name
  for name in "$@"; do
    if [ "$(cat "$out/$name.status" 2>/dev/null)" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

step() {
  run_step "$@"
  count "$1"
}

# Layouts
# The frozen levels come first, since each ECO starts from their routed
# databases, and each engine's views before its top.
step engine_layout "" make engine-route engine-handoff
step top_layout "" make top-route top-gds
step kit "" make kit

# Frozen levels on the new capacitance, before the ECO
# Sign-off's timing checks with the ECO configurations read the frozen
# databases, and flat timing reads their extraction with the derived rules.
# These are the figures before the ECO, so they are printed as measured and
# not counted.
BEFORE_ENGINE_SIGNOFF=build/signoff/t1_engine_eco_before
BEFORE_TOP_SIGNOFF=build/signoff/hinterland_t1_eco_before
run_measure engine_before "$BEFORE_ENGINE_SIGNOFF" signoff run signoff/t1_engine_eco.toml --only slack,electrical -j "$cores" \
  -D layout=build/flow/t1_engine --out "$BEFORE_ENGINE_SIGNOFF"
run_measure top_before "$BEFORE_TOP_SIGNOFF" signoff run signoff/hinterland_t1_eco.toml --only slack,electrical -j "$cores" \
  -D layout=build/flow/hinterland_t1 -D engine=build/flow/t1_engine \
  -D engine_report=build/signoff/t1_engine/report.json --out "$BEFORE_TOP_SIGNOFF"
run_measure flat_timing_before build/flat_before make flat-timing FLAT=build/flat_before FLAT_ENGINE_SIGNOFF=$BEFORE_ENGINE_SIGNOFF \
  FLAT_TOP_NETLIST=build/flow/hinterland_t1/final.v \
  FLAT_TOP_SPEF_slow=$BEFORE_TOP_SIGNOFF/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_SPEF_fast=$BEFORE_TOP_SIGNOFF/parasitics/fast_1p32V_m40C.spef
run_step banned_before "" python3 scripts/count_banned.py build/flow/t1_engine/final.def build/flow/hinterland_t1/final.def

# Kit-update ECO levels
step engine_eco_layout "" make eco-engine eco-engine-handoff
step top_eco_layout "" make eco-top eco-top-gds

# Functional ECO levels
# Each starts from the kit-update layout of its level. The engine's patched
# RTL is applied to a copy and synthesized first.
step engine_eco2_layout "" make eco2-src eco2-synth eco2-engine eco2-engine-gds eco2-engine-handoff
step top_eco2_layout "" make eco2-top eco2-top-gds

# Low-power levels
# Both are laid out again from release 1.1.1's sources with the power patch,
# on the derived kit.
step lp_layout "" make lp-src lp-engine lp-top

# Sign-offs in two lanes, and the strict antenna deck beside them
# An engine's sign-off at -j 6 held up to 13 GB when run alone, and each
# strict antenna run holds up to 4 GB on one core for half an hour to an hour.
# Two sign-offs and two antenna runs take 14 of the 15 cores and about 34 GB.
# A third sign-off beside them would ask for 20 cores and, with three engines,
# about 47 GB, so the engines follow each other in the first lane and the
# tops in the second. Each top's sign-off reads its engine's report, so it
# waits for that engine. The low-power top comes last in the first lane,
# which then ends about when the second does.
(
  run_step engine_signoff build/signoff/t1_engine signoff run signoff/t1_engine.toml -j "$cores" "${bars[@]}" \
    --out build/signoff/t1_engine
  run_step engine_eco2_signoff build/signoff/t1_engine_eco2 signoff run signoff/t1_engine_eco2.toml -j "$cores" "${bars[@]}" \
    --out build/signoff/t1_engine_eco2
  run_step engine_lp_signoff build/signoff/t1_engine_lp signoff run signoff/t1_engine_lp.toml -j "$cores" "${bars[@]}" \
    --out build/signoff/t1_engine_lp
  run_step top_lp_signoff build/signoff/hinterland_t1_lp signoff run signoff/hinterland_t1_lp.toml -j "$cores" \
    "${bars[@]}" --out build/signoff/hinterland_t1_lp
) &
(
  run_step engine_eco_signoff build/signoff/t1_engine_eco signoff run signoff/t1_engine_eco.toml -j "$cores" "${bars[@]}" \
    --out build/signoff/t1_engine_eco
  wait_for engine_signoff
  run_step top_signoff build/signoff/hinterland_t1 signoff run signoff/hinterland_t1.toml -j "$cores" "${bars[@]}" \
    --out build/signoff/hinterland_t1
  run_step top_eco_signoff build/signoff/hinterland_t1_eco signoff run signoff/hinterland_t1_eco.toml -j "$cores" "${bars[@]}" \
    --out build/signoff/hinterland_t1_eco
  wait_for engine_eco2_signoff
  run_step top_eco2_signoff build/signoff/hinterland_t1_eco2 signoff run signoff/hinterland_t1_eco2.toml -j "$cores" \
    "${bars[@]}" --out build/signoff/hinterland_t1_eco2
) &
(
  run_step antenna_strict build/antenna_strict/top make check-antenna-strict
  run_step eco_antenna_strict build/antenna_strict_eco/top make check-antenna-strict ANTENNA_GDS=build/flow/hinterland_t1_eco/final.gds \
    ANTENNA_STRICT=build/antenna_strict_eco
) &
(
  run_step antenna_strict_fault build/antenna_strict/fault make check-antenna-strict-fault
  run_step eco2_antenna_strict build/antenna_strict_eco2/top make check-antenna-strict \
    ANTENNA_GDS=build/flow/hinterland_t1_eco2/final.gds ANTENNA_STRICT=build/antenna_strict_eco2
  run_step lp_antenna_strict build/antenna_strict_lp/top make check-antenna-strict \
    ANTENNA_GDS=build/lp/flow/hinterland_t1/final.gds ANTENNA_STRICT=build/antenna_strict_lp
) &
wait
count engine_signoff top_signoff engine_eco_signoff top_eco_signoff engine_eco2_signoff top_eco2_signoff \
  engine_lp_signoff top_lp_signoff antenna_strict eco_antenna_strict eco2_antenna_strict lp_antenna_strict \
  antenna_strict_fault

# Own checks of the frozen levels
# Flat timing reads the top's routed netlist with sign-off's extraction of it.
TOP_SIGNOFF=build/signoff/hinterland_t1
FLAT_TOP="FLAT_TOP_NETLIST=build/flow/hinterland_t1/final.v \
  FLAT_TOP_SPEF_slow=$TOP_SIGNOFF/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_SPEF_fast=$TOP_SIGNOFF/parasitics/fast_1p32V_m40C.spef"
step power_sources "" make check-power-sources
step flat_timing build/flat make flat-timing $FLAT_TOP
step scan_shift build/sim/scan make -C tests/scan engine top
step reset_four_state build/sim/xreset make -C tests/xreset rtl netlist
step ir_sum "" make check-ir-sum
step current build/checks/current make check-current
step top_floorplan build/checks/top_floorplan make check-top-floorplan
step correlation "build/flow/t1_engine/reports/correlation build/flow/hinterland_t1/reports/correlation" make flow-correlation

# Own checks of the kit-update ECO levels
# The same checks read the ECO's layouts, netlists and sign-off reports.
ECO_ENGINE=build/flow/t1_engine_eco
ECO_TOP=build/flow/hinterland_t1_eco
ECO_ENGINE_SIGNOFF=build/signoff/t1_engine_eco
ECO_TOP_SIGNOFF=build/signoff/hinterland_t1_eco
ECO_LEVELS="SIGNOFF_t1_engine=$ECO_ENGINE_SIGNOFF SIGNOFF_hinterland_t1=$ECO_TOP_SIGNOFF \
  ROUTED_t1_engine=$ECO_ENGINE/final ROUTED_hinterland_t1=$ECO_TOP/final CHECKS=build/checks_eco"
ECO_FLAT="FLAT=build/flat_eco FLAT_ENGINE_NETLIST=$ECO_ENGINE/final.v FLAT_ENGINE_DEF=$ECO_ENGINE/final.def \
  FLAT_ENGINE_SIGNOFF=$ECO_ENGINE_SIGNOFF FLAT_TOP_NETLIST=$ECO_TOP/final.v \
  FLAT_TOP_SPEF_slow=$ECO_TOP_SIGNOFF/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_SPEF_fast=$ECO_TOP_SIGNOFF/parasitics/fast_1p32V_m40C.spef"
ECO_NETLISTS="ENGINE_NETLIST=$PWD/$ECO_ENGINE/final.v TOP_NETLIST=$PWD/$ECO_TOP/final.v"
step eco_changes_engine build/eco_checks/t1_engine make check-eco ECO_LEVEL=t1_engine
step eco_changes_top build/eco_checks/hinterland_t1 make check-eco ECO_LEVEL=hinterland_t1
step eco_power_sources "" make check-power-sources POWER_SOURCES_CONFIG=signoff/hinterland_t1_eco.toml
step eco_flat_timing build/flat_eco make flat-timing $ECO_FLAT
step eco_scan_shift build/sim/scan_eco make -C tests/scan engine top $ECO_NETLISTS SIM_BUILD=$PWD/build/sim/scan_eco
step eco_reset_four_state build/sim/xreset_eco make -C tests/xreset netlist $ECO_NETLISTS SIM_BUILD=$PWD/build/sim/xreset_eco
step eco_ir_sum "" make check-ir-sum $ECO_LEVELS
step eco_current build/checks_eco/current make check-current $ECO_LEVELS
step eco_top_floorplan build/checks_eco/top_floorplan make check-top-floorplan TOP_FLOORPLAN_DB=$ECO_TOP/final.odb CHECKS=build/checks_eco
step kit_check build/kit/scratch/check make kit-check

# Own checks of the functional ECO levels
# The same checks read the functional ECO's layouts, netlists and sign-off
# reports. Its changes are held to the functional rules against the
# kit-update layouts, and the four-state run also takes its patched RTL.
ECO2_ENGINE=build/flow/t1_engine_eco2
ECO2_TOP=build/flow/hinterland_t1_eco2
ECO2_ENGINE_SIGNOFF=build/signoff/t1_engine_eco2
ECO2_TOP_SIGNOFF=build/signoff/hinterland_t1_eco2
ECO2_LEVELS="SIGNOFF_t1_engine=$ECO2_ENGINE_SIGNOFF SIGNOFF_hinterland_t1=$ECO2_TOP_SIGNOFF \
  ROUTED_t1_engine=$ECO2_ENGINE/final ROUTED_hinterland_t1=$ECO2_TOP/final CHECKS=build/checks_eco2"
ECO2_FLAT="FLAT=build/flat_eco2 FLAT_ENGINE_NETLIST=$ECO2_ENGINE/final.v FLAT_ENGINE_DEF=$ECO2_ENGINE/final.def \
  FLAT_ENGINE_SIGNOFF=$ECO2_ENGINE_SIGNOFF FLAT_TOP_NETLIST=$ECO2_TOP/final.v \
  FLAT_TOP_SPEF_slow=$ECO2_TOP_SIGNOFF/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_SPEF_fast=$ECO2_TOP_SIGNOFF/parasitics/fast_1p32V_m40C.spef"
ECO2_NETLISTS="ENGINE_NETLIST=$PWD/$ECO2_ENGINE/final.v TOP_NETLIST=$PWD/$ECO2_TOP/final.v"
ECO2_RTL="DESIGN_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("designs/hinterland_t1_eco2.json"))["files"]))')"
step eco2_equivalence build/flow/t1_engine_eco2/equivalence make eco2-equivalence
step eco2_changes_engine build/eco2_checks/t1_engine make check-eco2 ECO_LEVEL=t1_engine
step eco2_changes_top build/eco2_checks/hinterland_t1 make check-eco2 ECO_LEVEL=hinterland_t1
step eco2_power_sources "" make check-power-sources POWER_SOURCES_CONFIG=signoff/hinterland_t1_eco2.toml
step eco2_flat_timing build/flat_eco2 make flat-timing $ECO2_FLAT
step eco2_scan_shift build/sim/scan_eco2 make -C tests/scan engine top $ECO2_NETLISTS SIM_BUILD=$PWD/build/sim/scan_eco2
step eco2_reset_four_state build/sim/xreset_eco2 make -C tests/xreset rtl netlist $ECO2_NETLISTS "$ECO2_RTL" \
  SIM_BUILD=$PWD/build/sim/xreset_eco2
step eco2_ir_sum "" make check-ir-sum $ECO2_LEVELS
step eco2_current build/checks_eco2/current make check-current $ECO2_LEVELS
step eco2_top_floorplan build/checks_eco2/top_floorplan make check-top-floorplan TOP_FLOORPLAN_DB=$ECO2_TOP/final.odb \
  CHECKS=build/checks_eco2

# Own checks of the low-power levels
# The same checks read the derivative's layouts, netlists and sign-off
# reports, and the four-state run also takes its patched RTL. Its floorplan
# and scan targets and its flat timing read the derived kit, as its flow does.
LP_ENGINE=build/lp/flow/t1_engine
LP_TOP=build/lp/flow/hinterland_t1
LP_ENGINE_SIGNOFF=build/signoff/t1_engine_lp
LP_TOP_SIGNOFF=build/signoff/hinterland_t1_lp
LP_LEVELS="SIGNOFF_t1_engine=$LP_ENGINE_SIGNOFF SIGNOFF_hinterland_t1=$LP_TOP_SIGNOFF \
  ROUTED_t1_engine=$LP_ENGINE/final ROUTED_hinterland_t1=$LP_TOP/final CHECKS=build/checks_lp"
LP_FLAT="FLAT=build/flat_lp FLAT_ENGINE_NETLIST=$LP_ENGINE/final.v FLAT_ENGINE_DEF=$LP_ENGINE/final.def \
  FLAT_ENGINE_SIGNOFF=$LP_ENGINE_SIGNOFF FLAT_TOP_NETLIST=$LP_TOP/final.v \
  FLAT_TOP_SPEF_slow=$LP_TOP_SIGNOFF/parasitics/slow_1p08V_125C.spef \
  FLAT_TOP_SPEF_fast=$LP_TOP_SIGNOFF/parasitics/fast_1p32V_m40C.spef"
LP_NETLISTS="ENGINE_NETLIST=$PWD/$LP_ENGINE/final.v TOP_NETLIST=$PWD/$LP_TOP/final.v"
LP_RTL="DESIGN_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("designs/hinterland_t1_lp.json"))["files"]))')"
step lp_credit_stall build/credit_stall make -C tests/credit_stall all
step lp_drain_rate build/drain_rate make -C tests/drain_rate all
step lp_short_reset build/short_reset make -C tests/short_reset all
step lp_counter_clear build/counter_clear make -C tests/counter_clear all
step lp_pins "" make check-lp-pins check-lp-pins-fault
step lp_floorplan "" make VARIANT=lp check-floorplan
step lp_banned "" python3 scripts/count_banned.py $LP_ENGINE/final.def $LP_TOP/final.def
step lp_power_sources "" make VARIANT=lp check-power-sources POWER_SOURCES_CONFIG=signoff/hinterland_t1_lp.toml
step lp_flat_timing build/flat_lp make VARIANT=lp flat-timing $LP_FLAT
step lp_scan_shift build/sim/scan_lp make -C tests/scan engine top $LP_NETLISTS SIM_BUILD=$PWD/build/sim/scan_lp
step lp_reset_four_state build/sim/xreset_lp make -C tests/xreset rtl netlist $LP_NETLISTS "$LP_RTL" \
  SIM_BUILD=$PWD/build/sim/xreset_lp
step lp_ir_sum "" make check-ir-sum $LP_LEVELS
step lp_current build/checks_lp/current make check-current $LP_LEVELS
step lp_top_floorplan build/checks_lp/top_floorplan make check-top-floorplan TOP_FLOORPLAN_DB=$LP_TOP/final.odb \
  CHECKS=build/checks_lp

# Hand-off views of the kit-update, functional ECO and low-power levels
step handoff build/handoff make handoff

# Bad inputs that the own checks must catch
step faults "build/flat/fault build/flat/fault_enable build/checks/power_sources build/checks/ir_sum_fault build/checks/current
  build/checks/current_fault build/checks/top_floorplan_fault" make flat-timing-fault $FLAT_TOP check-power-sources-fault check-ir-sum-fault check-current-fault check-top-floorplan-fault
step scan_faults "build/sim/scan/fault_broken build/sim/scan/fault_scan_enable build/sim/scan/fault_shift_rate" make -C tests/scan fault
step reset_faults "build/sim/xreset/fault_register build/sim/xreset/fault_unconnected" make -C tests/xreset fault
step eco_faults "build/eco_checks/fault build/kit/scratch/fault build/kit/scratch/derive_fault build/checks/handoff_fault" make check-eco-fault kit-check-fault kit-derive-fault handoff-check-fault
step eco2_faults build/eco2_checks/fault make check-eco2-fault

if [ ${#failures[@]} -gt 0 ]; then
  echo "signoff: failed: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
