# Sourced by eqcheck.sh and eqcheck_mutant.sh.

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder: it runs in the
# real folder, with its inputs one folder below.
equivalence_work() {
  work=$(realpath -m "$1")
  case "$work" in
    "$(realpath build)"/*) ;;
    *) echo "$(basename "$0"): the work folder $work must lie in build/" >&2; exit 2 ;;
  esac
  rm -rf "$work"
  mkdir -p "$work/in"
}

# LIBRARIES
# Every threshold voltage at SS, then the macros that MACROS names.
equivalence_libs() {
  libs=()
  for vt in RVT LVT SLVT; do
    for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*; do
      libs+=("$lib")
    done
  done
  for macro in ${MACROS:-}; do
    libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib")
  done
}

# CHECK
# Runs the job in the work folder. EXPECT_DIFFERENT=1 is for a fault case: it passes only
# when the checker finds the two designs different (its exit 1), and fails on a proof, no
# answer or a refused job.
equivalence_check() {
  local name=$1
  local status=0
  cd "$work"
  eqcheck --config job.yaml || status=$?
  if [ "${EXPECT_DIFFERENT:-0}" = 1 ]; then
    if [ "$status" -eq 1 ]; then
      echo "$(basename "$0"): $name: the designs differ, as the fault case expects"
      exit 0
    fi
    echo "$(basename "$0"): $name: the fault case expects the designs to differ (exit 1), the checker ended with $status" >&2
    exit 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "$(basename "$0"): $name: no proof, the checker ended with $status" >&2
  fi
  exit "$status"
}
