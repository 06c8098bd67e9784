#!/usr/bin/env bash
set -euo pipefail
design=$1
def=$2
out=$3
shift 3
platform=$FLOW_HOME/platforms/asap7

# VIEWS
# The kit's cells in all three thresholds, then any LEF or GDS given after the output.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in R L SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
for file in "$@"; do
  case "$file" in
    *.lef) lefs+=("$(realpath "$file")") ;;
    *.gds) gds+=("$(realpath "$file")") ;;
    *) echo "merge_gds.sh: $file is neither LEF nor GDS" >&2; exit 2 ;;
  esac
done

# TECHNOLOGY
# KLayout finds the LEFs from the DEF's folder, so their paths count from there: from any
# other folder the merge loses the vias and only warns.
work=$(dirname "$out")/merge_gds
mkdir -p "$work"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$(dirname "$def")"

# MERGE
# Every cell of the DEF must find its layout in the GDS files: an empty cell fails.
klayout -zz -rd design_name="$design" -rd in_def="$def" -rd in_files="${gds[*]}" -rd seal_file= \
  -rd out_file="$out" -rd tech_file="$work/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
