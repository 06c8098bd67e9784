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
