#!/usr/bin/env bash
set -euo pipefail
top=$1
netlist=$2
stages=$3
work=$4
shift 4

source "$(dirname "$0")/eqcheck_common.sh"
equivalence_work "$work"
cp -r "$stages" "$work/in/stages"

equivalence_libs
# BOX_LIBS are the views of the modules that BLACKBOX names (the hardened lane at the
# top): the reference keeps those modules as boxes, compared at their pins.
for lib in ${BOX_LIBS:-}; do
  libs+=("$(realpath "$lib")")
done
ref_args=()
if [ -n "${BLACKBOX:-}" ]; then
  for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
  done
  for box in $BLACKBOX; do
    ref_args+=(--blackbox "$box")
  done
fi

# REFERENCE
# Scan outputs are left out of both sides: the RTL ties them low and the layout drives
# them from the chains.
gatesyn ref --threads "${THREADS:-4}" --top "$top" "${ref_args[@]}" --remove-port scan_out -o "$work/in/ref.v" "$@"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text)
text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);', lambda m: m.group(1) + ','.join(p for p in m.group(2).split(',') if p.strip() != 'scan_out') + ');', text, count=1)
open(sys.argv[2], 'w').write(text)
PYTHON

# JOB
clocks=$(IFS=,; echo "${CLOCKS:-clk_dsp}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(IFS=,; echo "${libs[*]}")|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@WALL@|${WALL:-900}|" -e "s|@THREADS@|${THREADS:-4}|" "$(dirname "$0")/${JOB:-eqcheck.yaml}" > "$work/job.yaml"

equivalence_check "$top"
