#!/bin/bash
# make signoff: both revisions rebuilt from a clean checkout of HEAD to GDS, then the
# sign-off command and our own checks on each. Usage: full_run.sh [--here]
# REVISIONS=base limits the run to the base, which the summary then marks as partial.
# ROUTE_FIRST=final lets the final revision take the detailed route first.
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

revisions=${REVISIONS:-base final}
route_first=${ROUTE_FIRST:-base}
case " $revisions " in
  *" $route_first "*) ;;
  *) route_first=${revisions%% *} ;;
esac
mkdir -p build/signoff
summary=build/signoff/full_run.txt
: > $summary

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

# One revision: flow to GDS, ECO, sign-off, our checks and its views. The two revisions
# run side by side on 8 and 7 threads, and the detailed route and the ECO stage on 14
# (flow.mk and eco.mk). Their detailed routes, ECO stages and sign-off runs take turns,
# base first, because each needs up to 37 GB; the final's other stages fill the cores
# meanwhile.
revision() {
  local variant=$1 design=$2 cores=$3
  local results=build/flow/results/asap7/bauska/$variant
  local label="" suffix="" targets="" utilization=""
  if [ $variant != base ]; then
    label="$variant: "
    suffix=_$variant
    targets=PLACED_TARGET=52000
    utilization=UTILIZATION_TARGET=52
  fi
  summary=build/signoff/full_run_$variant.txt
  : > $summary
  export NUM_CORES=$cores

  # flow
  # The detailed route and the ECO stage hold the lock together. The ECO's timing of
  # both corners takes about 23 GB even without a route (run 2026-12-24-eco-a), so it
  # can't run beside the other revision's detailed route either.
  step "${label}flow to global route" make grt VARIANT=$variant
  # ROUTE_FIRST names the revision that routes first. The other one waits until the
  # first holds the route lock, whichever finished its global route earlier.
  if [ $variant != $route_first ]; then
    while [ ! -f build/signoff/route_taken_$route_first ]; do
      sleep 30
    done
  fi
  exec {route_lock}> build/signoff/route.lock
  flock $route_lock
  touch build/signoff/route_taken_$variant
  step "${label}flow to GDS" make final VARIANT=$variant
  step "${label}ECO on the routed database" make eco VARIANT=$variant

  # Sign-off and our checks read the ECO's results. Where the ECO failed they read the
  # finished route instead, and the summary says so.
  local stage=7_eco
  if [ ! -f $results/7_eco.gds ]; then
    stage=6_final
    echo "note: ${label}no ECO results, so sign-off and our checks read $stage" | tee -a $summary
  fi

  # sign-off
  # The verdict is the command's last line. OPEN (every failure on the pending list)
  # exits 0, so it is read from the log and not from the exit status.
  local log=build/signoff/full_run_signoff$suffix.log
  # --record writes this run's figures to runs/signoff.csv of the checkout, one
  # revision at a time.
  # The sign-off run still holds the route lock: its DRC and LVS take up to 21 GB
  # (run 2026-12-25-signoff-j), too much beside the other revision's detailed route.
  step "${label}signoff run" flock build/signoff/record.lock bash -c "signoff run signoff/bauska.toml -D variant=$variant -D design=$design -D stage=$stage --record --out build/signoff/full$suffix > $log 2>&1"
  flock --unlock $route_lock
  tail -1 $log | tee -a $summary

  # own checks
  # The routed final revision is held to its own utilization and size, 52% and 52,000.
  if [ $variant = base ]; then
    step "four-state reset, RTL" make xprop
  fi
  step "${label}four-state reset, final netlist" bash tests/xprop/run.sh --netlist $results/$stage.v --out build/xprop/netlist$suffix
  step "${label}scan shift, every chain of the final database" bash tests/scan/run.sh --odb $results/$stage.odb --out build/scan$suffix
  local floorplan_log=build/signoff/floorplan_final$suffix.log
  step "${label}floorplan and scan targets, final database" env PLACED=$results/$stage.odb $utilization bash -c \
    "openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $floorplan_log | grep -E '^(PASS|FAIL)'; grep -q 'FLOORPLAN CHECK PASS' $floorplan_log"
  step "${label}routed targets" make targets ROUTED=$results/$stage.odb SPEF=$results/$stage.spef SDC=$results/$stage.sdc $targets

  # hand-off views, while the other revision routes
  step "hand-off views, $variant" make views VARIANT=$variant STAGE=$stage
}

# the stage that sign-off read, after the revision has finished
signed_stage() {
  local results=build/flow/results/asap7/bauska/$1
  if [ -f $results/7_eco.gds ]; then
    echo 7_eco
  else
    echo 6_final
  fi
}

echo "commit $(git rev-parse HEAD), started $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a $summary
make flow-clean > /dev/null
rm -f build/signoff/route_taken_*
( revision base design.json 8 ) > build/signoff/full_run_base.log 2>&1 &
base_job=$!
case " $revisions " in
  *" final "*)
    ( revision final design-final.json 7 ) > build/signoff/full_run_final.log 2>&1 &
    final_job=$!
    wait $final_job
    ;;
esac
wait $base_job
cat build/signoff/full_run_base.txt >> $summary
declare -A stages
stages[base]=$(signed_stage base)
case " $revisions " in
  *" final "*)
    cat build/signoff/full_run_final.txt >> $summary
    stages[final]=$(signed_stage final)
    ;;
  *)
    # A run without the final revision can't judge the checks that need both, so they
    # fail here rather than drop out of the summary.
    # Its floorplan is still built, for the identity check and its fault case.
    echo "FAIL final revision: not in this run (REVISIONS=$revisions)" | tee -a $summary
    echo "FAIL same pins, macros and grid in both signed-off databases: not run" | tee -a $summary
    echo "FAIL hand-off views of the final and the LEF pin check: not run" | tee -a $summary
    step "final: floorplan" make floorplan VARIANT=final NUM_CORES=8
    stages[final]=none
    ;;
esac
export NUM_CORES=8
# one floorplan
# Pins, macros and the power grid of the final revision must equal the base's, in the
# floorplan and in the databases that sign-off read.
step "same floorplan in both revisions" make identity
if [ "${stages[final]}" != none ]; then
  step "same pins, macros and grid in both signed-off databases" make identity \
    IDENTITY_BASE=build/flow/results/asap7/bauska/base/${stages[base]}.odb \
    IDENTITY_FINAL=build/flow/results/asap7/bauska/final/${stages[final]}.odb
fi

# hand-off views, built by each revision above
if [ "${stages[final]}" != none ]; then
  step "same LEF pins in both revisions" make views-pins
fi

# each own check must fail on a bad input
results=build/flow/results/asap7/bauska/base
step "four-state reset fails on a bad RTL" make xprop-fault
step "scan shift fails on a cut chain" make scan-sim-fault SCAN_ODB=$results/${stages[base]}.odb
step "routed targets fail on bad databases" make targets-fault
step "floorplan check fails on bad placed databases" make floorplan-fault
step "identity check fails on a moved pin" make identity-fault
step "LEF pin check fails on a moved pin" make views-pins-fault

echo "finished $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a $summary
! grep -q "^FAIL" $summary
