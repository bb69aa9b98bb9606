#!/bin/bash
# Targets check on bad copies of the routed database: targets_fault.sh [--odb FILE] [NAME=VALUE ...] (ROUTED, SPEF, SDC and ESTIMATE as for the check)
set -euo pipefail

while [ $# -gt 0 ]; do
  case $1 in
    --odb) ROUTED=$2; shift 2 ;;
    *=*) export "$1"; shift ;;
    *) echo "usage: targets_fault.sh [--odb FILE] [NAME=VALUE ...]"; exit 2 ;;
  esac
done

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
results=$root/build/flow/results/asap7/bauska/base
odb=$(realpath -m "${ROUTED:-$results/6_final.odb}")
spef=$(realpath -m "${SPEF:-$results/6_final.spef}")
sdc=$(realpath -m "${SDC:-$results/6_final.sdc}")
work=$root/build/targets/fault
rm -rf "$work"
mkdir -p "$work"
[ -f "$odb" ] || { echo "FAULT MISSED: no good database $odb"; exit 1; }
if [ "${ESTIMATE:-0}" != 1 ] && [ ! -f "$spef" ]; then
  echo "FAULT MISSED: no parasitics $spef"
  exit 1
fi
cd "$root"

# good database
# A running flow may rewrite its results meanwhile, so every run reads one copy.
cp "$odb" "$work/good.odb"
odb=$work/good.odb
if [ -f "$sdc" ]; then
  cp "$sdc" "$work/good.sdc"
  sdc=$work/good.sdc
fi

# A fault counts only where its item passes without it. The count fault is judged
# against the good database's own count, which passes by construction.
ROUTED=$odb SPEF=$spef SDC=$sdc openroad -no_init -exit flow/check_targets.tcl > "$work/good.log" 2>&1 || true
grep -E '^(PASS|FAIL|TARGETS) ' "$work/good.log" | sed 's/^/  good: /'
cells=$(sed -n 's/^[A-Z]* placed_instances *\([0-9]*\) placed cells.*/\1/p' "$work/good.log")
[ -n "$cells" ] || { echo "FAULT MISSED: the good database was not measured"; exit 1; }

# bad databases
declare -A expected=(
  [slvt]=slvt_share
  [insertion]=insertion_clk_slow
  [outline]=outline
  [count]=placed_instances
)
missed=0
for fault in slvt insertion outline count; do
  item=${expected[$fault]}
  if ! GOOD=$odb BAD=$work/$fault.odb FAULT=$fault openroad -no_init -exit "$here/targets_bad.tcl" > "$work/$fault.build.log" 2>&1; then
    tail -5 "$work/$fault.build.log"
    echo "FAULT MISSED: $fault, the bad database was not built"
    missed=1
    continue
  fi
  grep '^targets_bad:' "$work/$fault.build.log"

  target=${PLACED_TARGET:-48000}
  clean="PASS $item"
  if [ "$fault" = count ]; then
    target=$cells
  else
    clean=$(grep -E "^(PASS|FAIL) $item " "$work/good.log" || true)
  fi

  status=0
  ROUTED=$work/$fault.odb SPEF=$spef SDC=$sdc PLACED_TARGET=$target \
    openroad -no_init -exit flow/check_targets.tcl > "$work/$fault.log" 2>&1 || status=$?
  seen=$(grep -E "^(PASS|FAIL) $item " "$work/$fault.log" || true)
  echo "  ${seen:-no line for $item}"

  if [[ $clean != PASS* ]]; then
    echo "FAULT MISSED: $fault ($item fails on the good database too)"
    missed=1
  elif [ "$status" -ne 0 ] && [[ $seen == FAIL* && $seen != *"not measured"* ]] \
       && grep -q '^TARGETS CHECK FAIL' "$work/$fault.log"; then
    echo "FAULT CAUGHT: $fault ($item)"
  else
    echo "FAULT MISSED: $fault ($item)"
    missed=1
  fi
done
exit $missed
