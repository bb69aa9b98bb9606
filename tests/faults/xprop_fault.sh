#!/bin/bash
# Reset check on a copy of the RTL with xprop_phase_reset.patch: xprop_fault.sh [--root CHECKOUT]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
[ "${1:-}" = "--root" ] && root=$(cd "$2" && pwd)
work=$here/../../build/xprop/fault
rm -rf "$work"
mkdir -p "$work/root"
work=$(cd "$work" && pwd)

cp -rL "$root/design.json" "$root/rtl" "$root/sram" "$work/root/"
patch -d "$work/root" -p1 --no-backup-if-mismatch < "$here/xprop_phase_reset.patch"

# Caught means that the check fails and names edram_cmd_phase as unknown.
status=0
"$here/../xprop/run.sh" --root "$work/root" --out "$work" || status=$?
if [ "$status" -ne 0 ] && grep -Eq '^edram_cmd_phase +unknown' "$work/xprop.log"; then
  echo "FAULT CAUGHT: xprop_phase_reset.patch"
else
  echo "FAULT MISSED: xprop_phase_reset.patch"
  exit 1
fi
