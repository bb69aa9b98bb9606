#!/usr/bin/env bash
# CI flow: synthesis through placement from a clean work folder, then the placed checks
set -u
cd "$(dirname "$0")/.."

export NUM_CORES=${NUM_CORES:-8}
work=build/flow
base=$work/results/asap7/bauska/base
logs=$work/logs/asap7/bauska/base
failed=0

fail() {
  echo "CI FLOW FAIL: $*"
  failed=1
}

# flow
start=$(date +%s)
mkdir -p $work
make -f flow/flow.mk flow-clean > /dev/null
if ! make -f flow/flow.mk place > $work/ci_place.log 2>&1; then
  tail -40 $work/ci_place.log
  fail "the flow stopped, see $work/ci_place.log"
  exit 1
fi
make -f flow/flow.mk ci-checks > $work/ci_checks.log 2>&1 || fail "the placed database could not be checked"
echo "flow through placement: $(( ($(date +%s) - start) / 60 )) min at NUM_CORES=$NUM_CORES"

# constraints
# OpenSTA reports a name that matches nothing as "port 'x' not found" and the like.
if grep -hE "\[WARNING STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" $logs/*.log $work/ci_checks.log; then
  fail "a constraint matches nothing"
fi
if grep -hiE "unconstrained endpoint|unclocked register|no clock|combinational loop" $work/ci_checks.log; then
  fail "check_setup is not clean"
fi

# placement
if grep -hE "\[ERROR (DPL|MPL|PPL|ODB)-[0-9]+\]" $logs/2_*.log $logs/3_*.log $work/ci_checks.log; then
  fail "illegal macro or cell placement"
fi
if ! grep -q "Placement violations \." $logs/3_5_place_dp.log; then
  grep -h "Placement violations" $logs/3_5_place_dp.log
  fail "detailed placement left violations"
fi

# supply
# PDN-0110 and PDN-0195 name single vias left out where a strap only grazes a macro
# edge or a row end. check_power_grid then judges whether every shape is connected.
if grep -hE "\[(WARNING|ERROR) (PDN|PSM)-[0-9]+\]" $logs/2_4_floorplan_pdn.log $work/ci_checks.log | grep -vE "PDN-0110|PDN-0195"; then
  fail "the power grid has unconnected or unreachable supply shapes"
fi
if ! [ "$(grep -c "PSM-0040" $work/ci_checks.log)" -eq 2 ]; then
  fail "check_power_grid did not find VDD and VSS connected"
fi

# early sign-off
signoff run signoff/bauska.toml --early $base/3_place.odb > $work/ci_early.log 2>&1 || fail "signoff --early"
tail -1 $work/ci_early.log

# floorplan and scan targets
PLACED=$base/3_place.odb openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|FLOORPLAN)" | tee $work/ci_floorplan.log
grep -q "FLOORPLAN CHECK PASS" $work/ci_floorplan.log || fail "floorplan check"

if [ $failed -ne 0 ]; then
  echo "CI FLOW FAIL"
  exit 1
fi
echo "CI FLOW PASS"
