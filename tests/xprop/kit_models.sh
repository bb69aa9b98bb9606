#!/bin/bash
# Kit cell models that netlists need, one file a line: kit_models.sh WORK_DIR NETLIST...
set -euo pipefail

work=$1
shift
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=(
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/empty.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "kit model $model is missing" >&2; exit 1; }
  echo "$model"
done

# The kit ships RVT models only. Each other flavour in the netlist (_L, _SL) gets a
# renamed copy in the build area, which is never committed.
flavours=$(grep -ohE '_ASAP7_75t_[A-Z]+\b' "$@" | sort -u | sed 's/_ASAP7_75t_//' | grep -vx R || true)
mkdir -p "$work/cells"
for flavour in $flavours; do
  for model in "${models[@]}"; do
    copy=$work/cells/$(basename "$model" .v)_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$copy"
    echo "$copy"
  done
done
