#!/usr/bin/env bash
set -euo pipefail
netlist=$(realpath "$1")
work=$2
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
tests=$(dirname "$(realpath "$0")")

# CELL MODELS
# The kit's models are RVT only, and several files declare the same primitives. Each
# primitive is kept once, ahead of the cells, and LVT and SLVT copies are made at run
# time. The clock tree has no delay here, and a flop behind more buffers could take its
# neighbour's new value on the same edge, so the copies give flop and latch outputs
# 10 ps.
rm -rf "$work"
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

# FILE LIST AND FLOP COUNT
{
  echo "$work/primitives.v"
  echo "$tests/flush_tb.sv"
  echo "$netlist"
  ls "$work"/cells/*.v
} > "$work/files.f"
grep -cE '^\s*SDF[HL]x[0-9]_ASAP7_75t_' "$netlist" > "$work/flops"
