#!/usr/bin/env bash
set -euo pipefail
if [ "$#" -lt 7 ]; then
  echo "usage: mutant_proof.sh MUTANT MITER_FILE MITER_TOP WORK RTL_DIR [SCOPE_FILE..] -- SOURCE.." >&2
  exit 2
fi
mutant=$1
miter=$2
top=$3
work=$4
rtl=$5
shift 5
scope=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  scope+=("$1")
  shift
done
shift
sources=("$@")
engine=${ENGINE:-abc pdr}
depth=${DEPTH:-20}
timeout=${TIMEOUT:-1200}
expect=${EXPECT:-PASS}

rm -rf "$work"
mkdir -p "$work/rtl"

# MUTATED COPY
# The copy and the scope files that hold it get the suffix _mutant, so that both copies
# are read into one design.
python3 scripts/mutant_copy.py --table tests/mutants/mutants.yaml --mutant "$mutant" --rtl "$rtl" \
  --out "$work/rtl" --suffix _mutant --with "${scope[@]}"

# MITER
# Constant x and undriven bits (reads past the end of an array, also inside the shift and
# select cells) become a free value in each copy apart, so that a proof does not rest on
# the copies choosing alike. UNDEF=zero takes 0 in both copies instead, for a scope whose
# ports show such a read in the original too.
cat > "$work/prep.ys" <<EOF
read_slang --top $top $miter ${scope[*]} ${sources[*]} tests/mutants/sram_stubs.sv $work/rtl/*.sv
hierarchy -top $top
proc
flatten
memory_map
techmap t:\$shiftx t:\$bmux t:\$demux
opt_clean
setundef -undriven -${UNDEF:-anyseq}
hierarchy -top $top
write_json $work/miter.json
EOF
yosys -q -l "$work/prep.log" "$work/prep.ys" > /dev/null

# Where EQUAL_EXCEPT names registers that the mutant changes, every other register is also
# asserted equal in both copies, as a strengthening of the induction, and with SHARE=1 the
# copies share those registers (scripts/pair_start_state.py).
pair_args=(--when pair_cycle)
if [ -n "${EQUAL_EXCEPT:-}" ]; then
  pair_args+=(--judge started_q --except "$EQUAL_EXCEPT")
  if [ "${SHARE:-0}" = 1 ]; then
    pair_args+=(--share)
  fi
fi
python3 scripts/pair_start_state.py "$work/miter.json" "$work/paired.json" --top "$top" "${pair_args[@]}"

# PROOF
sed -e "s/@TOP@/$top/" -e "s/@TIMEOUT@/$timeout/" -e "s/@DEPTH@/$depth/" -e "s/@ENGINE@/$engine/" tests/mutants/miter.sby > "$work/proof.sby"
start=$(date +%s)
status=0
(cd "$work" && timeout $((timeout + 60)) sby -f -d run proof.sby > sby.log 2>&1) || status=$?
verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/sby.log" | tail -1)
echo "mutant_proof: mutant $mutant: ${verdict:-no verdict} (sby exit $status) in $(( $(date +%s) - start )) s, $engine"
grep -E 'failed assertion|summary: engine' "$work/sby.log" | sed 's/^/mutant_proof: /' || true
if [ "$verdict" != "$expect" ]; then
  echo "mutant_proof: mutant $mutant: expected $expect" >&2
  exit 1
fi
