#!/bin/bash
# make signoff: the base rebuilt from a clean checkout of HEAD to GDS, then the
# sign-off command and our own checks on it. Usage: full_run.sh [--here]
set -u
cd "$(dirname "$0")/.."

# clean checkout
# Without --here the committed tree is cloned into build/release/COMMIT and the run
# happens there, so nothing uncommitted and nothing built before can leak in.
if [ "${1:-}" != "--here" ]; then
  commit=$(git rev-parse --short HEAD)
  if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "note: the working tree has uncommitted changes, which this run leaves out"
  fi
  checkout=build/release/$commit
  rm -rf "$checkout"
  mkdir -p build/release
  git clone --quiet --no-local . "$checkout" || exit 1
  cd "$checkout"
  exec bash signoff/full_run.sh --here
fi

export NUM_CORES=${NUM_CORES:-8}
mkdir -p build/signoff
summary=build/signoff/full_run.txt
: > $summary
results=build/flow/results/asap7/bauska/base

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name"
  if "$@"; then
    echo "PASS $name ($(( ($(date +%s) - start) / 60 )) min)" | tee -a $summary
  else
    echo "FAIL $name ($(( ($(date +%s) - start) / 60 )) min)" | tee -a $summary
  fi
}

# flow
echo "commit $(git rev-parse HEAD), NUM_CORES=$NUM_CORES, started $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a $summary
make flow-clean > /dev/null
step "flow to GDS" make final
step "ECO on the routed database" make eco

# Sign-off and our checks read the ECO's results. Where the ECO failed they read the
# finished route instead, and the summary says so.
stage=7_eco
if [ ! -f $results/7_eco.gds ]; then
  stage=6_final
  echo "note: no ECO results, so sign-off and our checks read $stage" | tee -a $summary
fi

# sign-off
# The verdict is the command's last line. OPEN (every failure on the pending list)
# exits 0, so it is read from the log and not from the exit status.
step "signoff run" bash -c "signoff run signoff/bauska.toml -D stage=$stage --out build/signoff/full > build/signoff/full_run_signoff.log 2>&1"
tail -1 build/signoff/full_run_signoff.log | tee -a $summary

# own checks
step "four-state reset, RTL" make xprop
step "four-state reset, final netlist" make xprop-netlist XPROP_NETLIST=$results/$stage.v
step "scan shift, every chain of the final database" make scan-sim SCAN_ODB=$results/$stage.odb
step "floorplan and scan targets, final database" env PLACED=$results/$stage.odb bash -c \
  'openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee build/signoff/floorplan_final.log | grep -E "^(PASS|FAIL)"; grep -q "FLOORPLAN CHECK PASS" build/signoff/floorplan_final.log'
step "routed targets" make targets ROUTED=$results/$stage.odb SPEF=$results/$stage.spef SDC=$results/$stage.sdc

# each own check must fail on a bad input
step "four-state reset fails on a bad RTL" make xprop-fault
step "scan shift fails on a cut chain" make scan-sim-fault SCAN_ODB=$results/$stage.odb
step "routed targets fail on bad databases" make targets-fault
step "floorplan check fails on bad placed databases" make floorplan-fault

echo "finished $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a $summary
! grep -q "^FAIL" $summary
