#!/bin/bash
# Scan shift simulation with one chain cut by scan_cut_chain.py: scan_fault.sh [--odb FILE]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
odb=$root/build/flow/results/asap7/bauska/base/3_place.odb
[ "${1:-}" = "--odb" ] && odb=$(realpath "$2")
work=$root/build/scan/fault
rm -rf "$work"
mkdir -p "$work"

SCAN_ODB=$odb SCAN_NETLIST=$work/intact.v openroad -no_init -exit "$root/tests/scan/write_netlist.tcl" \
  > "$work/write_netlist.log" 2>&1 || { tail "$work/write_netlist.log"; echo "FAULT MISSED: no netlist"; exit 1; }
python3 "$here/scan_cut_chain.py" "$work/intact.v" "$work/cut.v"

# Caught means SCAN FAIL with exactly one chain failing.
status=0
"$root/tests/scan/run.sh" --netlist "$work/cut.v" --out "$work" || status=$?
failed=$(grep -c '^chain .*, FAIL' "$work/result.txt" || true)
if [ "$status" -ne 0 ] && [ "$failed" -eq 1 ]; then
  echo "FAULT CAUGHT: one chain cut"
else
  echo "FAULT MISSED: one chain cut ($failed chains failed)"
  exit 1
fi
