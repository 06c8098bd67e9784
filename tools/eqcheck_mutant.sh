#!/usr/bin/env bash
set -euo pipefail
top=$1
work=$2
golden_list=$3
candidate_list=$4

mapfile -t golden < <(grep -v '^\s*$' "$golden_list")
mapfile -t candidate < <(grep -v '^\s*$' "$candidate_list")
source "$(dirname "$0")/eqcheck_common.sh"
equivalence_work "$work"

equivalence_libs
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# REFERENCE AND MUTANT NETLIST
# The checker reads no RTL as the candidate (an instance with parameters is refused), so
# the mutated copy is synthesized, with its registers kept and of the same polarity.
gatesyn ref --threads "${THREADS:-4}" --top "$top" "${lib_args[@]}" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${golden[@]}"
gatesyn --top "$top" "${lib_args[@]}" --threads "${THREADS:-4}" --same-polarity --registers keep \
  --stages "$work/in/stages" -o "$work/in/net.v" "${candidate[@]}"

# JOB
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(IFS=,; echo "${libs[*]}")|" -e "s|@CLOCK@|${CLOCK:-clk}|" \
    -e "s|@RESET@|${RESET:-rst_n}|" -e "s|@WALL@|${WALL:-900}|" -e "s|@THREADS@|${THREADS:-4}|" \
    "$(dirname "$0")/eqcheck_mutant.yaml" > "$work/job.yaml"

equivalence_check "$top"
