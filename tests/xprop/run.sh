#!/bin/bash
# Four-state reset check in Icarus: run.sh [--root CHECKOUT] [--netlist FILE] [--out DIR]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=
out=

while [ $# -gt 0 ]; do
  case $1 in
    --root) root=$(cd "$2" && pwd); shift 2 ;;
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

if [ -z "$out" ]; then
  if [ -n "$netlist" ]; then
    out=$here/../../build/xprop/netlist
  else
    out=$here/../../build/xprop/rtl
  fi
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)

# sources
cd "$root"
sram=(sram/*.sv)
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "netlist $netlist is missing" >&2; exit 1; }
  mapfile -t kit < <("$here/kit_models.sh" "$out" "$netlist")
  sources=("$netlist" "${kit[@]}")
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  # ICGx1 and DFFHQNx1, which the RTL places through its wrappers
  sources+=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

# The bench comes first so that its timescale covers the RTL, which sets none.
iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" "$here/xprop_tb.sv" "${sources[@]}" "${sram[@]}" \
  > "$out/compile.log" 2>&1 || { grep -v "sorry:" "$out/compile.log" >&2; echo "XPROP FAIL (compile)"; exit 1; }

vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1 || true
cat "$out/xprop.log"
[ "$(grep -E '^XPROP (PASS|FAIL)' "$out/xprop.log" | tail -1)" = "XPROP PASS" ]
