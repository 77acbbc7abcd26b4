#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

out=build/ci

# The top reads the placed engine's views, since CI does not route the engine
export TOP_VIEWS_FROM=views
mkdir -p "$out"
passed=0
failed=0
open=0
failures=()

# Return the pending row's reason for an own key, if the key is listed
listed() {
  awk -v key="$1" '$1 == key { $1 = ""; print; found = 1 } END { exit !found }' signoff/pending 2>/dev/null
}

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((SECONDS - start)) s)"
  elif reason=$(listed "$name"); then
    open=$((open + 1))
    tail -5 "$log" | sed 's/^/    /'
    echo "ci: $name: fails and is listed in signoff/pending:$reason"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$log" | sed 's/^/    /'
    echo "ci: $name: FAIL ($((SECONDS - start)) s), see $log"
  fi
}

# Reference model and its cases
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check
step drain_reset_cases python3 tests/cases/gen_drain_reset_cases.py --check
step documents bash -c 'for f in README.rst doc/*.rst runs/*.rst model/README.rst tools/README.rst; do [ -f "$f" ] || continue; python3 -m docutils --halt=warning "$f" /dev/null || exit 1; done'

# Unit benches and the latency simulation
step unit_engine tests/unit/engine/run.sh all
step unit_top tests/unit/top/run.sh
step latency tests/latency/run.sh
step lane_rate tests/lane_rate/run.sh

# Sign-off of sources and bench at both levels
step signoff_engine_function signoff run signoff/t1_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/t1_engine
step signoff_top_function signoff run signoff/hinterland_t1.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff/hinterland_t1

# Functional ECO: the patch applies to a copy, the MQ lane's unit tests on it,
# and sign-off of its sources and bench, which reads the derived kit's Liberty
# The top's own RTL is unchanged and the engine's run already takes the bench
# through the patched RTL, so only the engine's run is here. make signoff
# runs both.
step eco2_sources make eco2-src kit
step eco2_mq_lane make -C build/eco2/src/tests/unit/mq_lane all
step signoff_engine_eco2_function signoff run signoff/t1_engine_eco2.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff/t1_engine_eco2

# Low-power derivative: the power patch applies to a copy, the unit benches
# of the units that it changes run on that copy, and sign-off of its sources
# and bench, which reads the derived kit's Liberty. The top's RTL is release
# 1.1.1's, and the engine's run takes the bench through the whole derivative,
# so only the engine's run is here. make signoff runs both.
LP_SRC=$PWD/build/lp/src
step lp_sources make lp-src kit
step lp_unit_engine env OUT=$PWD/build/ci/lp_units/engine $LP_SRC/tests/unit/engine/run.sh all
step lp_unit_raw_lane $LP_SRC/tests/unit/raw_lane/run.sh all
step lp_unit_seg $LP_SRC/tests/unit/seg/run.sh all
step lp_unit_mq_lane make -C $LP_SRC/tests/unit/mq_lane all
step lp_credit_stall make -C tests/credit_stall all
step lp_drain_rate make -C tests/drain_rate all
step lp_short_reset make -C tests/short_reset all
step lp_counter_clear make -C tests/counter_clear all
step lp_lane_rate make lp-lane-rate
step signoff_engine_lp_function signoff run signoff/t1_engine_lp.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/signoff/t1_engine_lp

# Engine through placement, its equivalence, and both levels' constraints
step place_engine make ci-place
step equivalence_engine make ci-equivalence
step place_top make early-defs
step early_engine signoff run signoff/t1_engine.toml --early build/flow/t1_engine/5_scan_stitch.def --out build/ci/early/t1_engine
step early_top signoff run signoff/hinterland_t1.toml -D views=views --early build/flow/hinterland_t1/5_scan_stitch.def --out build/ci/early/hinterland_t1

# Low-power engine through placement on the derived kit, and its early sign-off
step place_engine_lp make lp-engine-place
step pins_engine_lp python3 scripts/released_pins.py build/lp/flow/t1_engine/5_scan_stitch.def build/lp/pins/t1_engine.tsv --check
step early_engine_lp signoff run signoff/t1_engine_lp.toml --early build/lp/flow/t1_engine/5_scan_stitch.def \
  --out build/ci/early/t1_engine_lp

# Floorplan and scan targets, and a bad input that they must catch
step floorplan make check-floorplan
step floorplan_fault make check-floorplan-fault

# Top supply feed points against the configuration, and a moved point that must be caught
step power_sources make check-power-sources check-power-sources-fault

# Top floorplan, channels and port latencies, and a bad input that it must catch
step top_floorplan make check-top-floorplan check-top-floorplan-fault TOP_FLOORPLAN_DB=build/flow/hinterland_t1/5_scan_stitch.odb

# Scan shift through every chain and the four-state reset run, on the stitched netlists
STITCHED="ENGINE_NETLIST=$PWD/build/flow/t1_engine/5_scan_stitch.v TOP_NETLIST=$PWD/build/flow/hinterland_t1/5_scan_stitch.v"
step scan_shift make -C tests/scan all $STITCHED
step reset_four_state make -C tests/xreset all $STITCHED

echo "ci: ${open} listed miss(es) open"
if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
