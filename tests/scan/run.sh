#!/bin/bash
# Scan shift simulation of a placed or routed database: run.sh [--odb FILE | --netlist FILE] [--out DIR]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
odb=$root/build/flow/results/asap7/bauska/base/3_place.odb
netlist=
out=$root/build/scan

while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$(realpath "$2"); shift 2 ;;
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/observed_*.txt "$out/chains.json"

# netlist of the database
if [ -z "$netlist" ]; then
  [ -f "$odb" ] || { echo "database $odb is missing"; echo "SCAN FAIL"; exit 1; }
  netlist=$out/bauska_scan.v
  SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_init -exit "$here/write_netlist.tcl" \
    > "$out/write_netlist.log" 2>&1 || { tail "$out/write_netlist.log"; echo "SCAN FAIL"; exit 1; }
fi
[ -f "$netlist" ] || { echo "netlist $netlist is missing"; echo "SCAN FAIL"; exit 1; }

# chains and patterns
python3 "$here/chains.py" trace "$netlist" "$out"
shift_args=()
for clock in clk hclk; do
  cycles=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][sys.argv[2]])' "$out/chains.json" $clock)
  shift_args+=("+${clock}_cycles=$cycles" "+${clock}_stimulus=$out/stimulus_$clock.txt" "+${clock}_observed=$out/observed_$clock.txt")
done

# shift
mapfile -t kit < <("$here/../xprop/kit_models.sh" "$out" "$netlist")
iverilog -g2012 -s scan_tb -o "$out/scan.vvp" "$here/scan_tb.sv" "$netlist" "${kit[@]}" "$root"/sram/*.sv \
  > "$out/compile.log" 2>&1 || { grep -v "sorry:" "$out/compile.log" | head -20; echo "SCAN FAIL"; exit 1; }
vvp -n "$out/scan.vvp" "${shift_args[@]}" \
  > "$out/scan.log" 2>&1 || { tail "$out/scan.log"; echo "SCAN FAIL"; exit 1; }

python3 "$here/chains.py" check "$out" | tee "$out/result.txt"
[ "$(tail -1 "$out/result.txt")" = "SCAN PASS" ]
