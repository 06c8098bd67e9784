#!/usr/bin/env bash
set -euo pipefail
work=$1
testbench=$(realpath "$2")
design=$(realpath "$3")
shift 3
parts=()
for part in "$@"; do
  parts+=("$(realpath "$part")")
done
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

# CELL MODELS
# The kit's models are RVT only, and several files declare the same primitives. Each
# primitive is kept once, ahead of the cells, and LVT and SLVT copies are made at run
# time. The clock tree has no delay here, and a flop behind more buffers could take its
# neighbour's new value on the same edge, so the copies give flop and latch outputs
# 10 ps.
rm -rf "$work/cells"
mkdir -p "$work/cells"
awk '/^primitive/ { keep = !($2 in seen); seen[$2] = 1 } keep && /^primitive/,/^endprimitive/ { print }' \
  "$models"/asap7sc7p5t_*_RVT_TT_*.v > "$work/primitives.v"
for model in "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v; do
  name=$(basename "$model" .v)
  for vt in R L SL; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" -e '/^primitive/,/^endprimitive/d' \
      -e 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' "$model" > "$work/cells/${name}_${vt}.v"
  done
done

# FILE LIST
{
  echo "$work/primitives.v"
  echo "$testbench"
  printf '%s\n' "$design" "${parts[@]}"
  ls "$work"/cells/*.v
} > "$work/files.f"

# FLOP COUNT
# The design's own scan flops, and those of each module that another file supplies, once
# for every instance of it in the design.
flop='^[[:space:]]*SDF[HL]x[0-9]_ASAP7_75t_'
flops=$(grep -cE "$flop" "$design" || true)
for part in "${parts[@]}"; do
  while read -r module count; do
    instances=$(grep -cE "^[[:space:]]*$module[[:space:]]" "$design" || true)
    flops=$((flops + instances * count))
  done < <(awk -v flop="$flop" '
    /^[[:space:]]*module[[:space:]]/ { name = $2; sub(/\(.*/, "", name); count[name] = 0 }
    $0 ~ flop { count[name]++ }
    END { for (name in count) print name, count[name] }' "$part")
done
echo "$flops" > "$work/flops"
