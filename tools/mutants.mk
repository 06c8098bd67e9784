# MUTANT EQUIVALENCE
# tools/eqcheck_mutant.sh TOP WORK GOLDEN_LIST CANDIDATE_LIST synthesizes the mutated
# copy and proves it against the reference of the original sources, with the macros that
# MACROS names compared at their pins. EXPECT_DIFFERENT=1 turns it into a fault case.
MUTANT_EQUIV_WALL := 600
MUTANT_EQUIV_RUN = WALL=$(MUTANT_EQUIV_WALL) THREADS=4 tools/eqcheck_mutant.sh
