include tools/mutants.mk

.PHONY: mutant-proofs mutant-proofs-fault mutant-8 mutant-96 mutant-103 mutant-7 \
        mutant-8-fault mutant-96-fault mutant-103-fault mutant-7-fault

# SURVIVOR PROOFS
# Each survivor of the sign-off's mutant check is proved equivalent to the RTL at the
# ports of its scope (tests/mutants/README.rst), on release 1.2's patched copy of the RTL.
# The fault cases put a mutant that reaches those ports through the same set-up and pass
# only when it is found different. Logs stay under build/mutants.
MUTANTS := build/mutants
MUTANTS_RTL := build/metal/rtl
MUTANT_TABLE := tests/mutants/mutants.yaml
MUTANT_PROOF_TIMEOUT := 1200

# The capture scope is proved by PDR. The engine's proof needs k-induction over the copies
# with every register but term_q shared; its out-of-range reads are 0 in both copies,
# because the original shows them at en_wdata (write_tap 6 in TAP_READ).
MUTANT_CAPTURE_SETTINGS := ENGINE='abc pdr'
MUTANT_ENGINE_SETTINGS := ENGINE='smtbmc yices' DEPTH=10 UNDEF=zero SHARE=1 EQUAL_EXCEPT='u_sequencer\.term_q$$'

MUTANT_BANKS_RTL := $(addprefix $(MUTANTS_RTL)/,iqc_tap_banks.sv iqc_sram_tap.sv)
MUTANT_TAP_READ_RTL := tests/mutants/scope_tap_read.sv \
  $(addprefix $(MUTANTS_RTL)/,iqc_engine_sequencer.sv iqc_tap_banks.sv iqc_sram_tap.sv)
MUTANT_CAPTURE_RTL := $(addprefix $(MUTANTS_RTL)/,iqc_regs.sv iqc_sync.sv iqc_dac_capture.sv)
MUTANT_ENGINE_RTL := $(addprefix $(MUTANTS_RTL)/,iqc_engine.sv iqc_engine_accumulator.sv iqc_engine_cmul.sv \
  iqc_engine_coefficients.sv iqc_engine_fetch.sv iqc_engine_gradient_ring.sv iqc_engine_lag_select.sv \
  iqc_engine_window.sv iqc_engine_sequencer.sv)

# $(call mutant_equivalence,MUTANT,TOP,MACROS,SOURCES,MUTATED FILE[,EXPECT_DIFFERENT])
# The equivalence checker takes the mutated copy, synthesized, against the reference of
# the original sources.
define mutant_equivalence
	@rm -rf $(MUTANTS)/$(1) && mkdir -p $(MUTANTS)/$(1)
	@python3 scripts/mutant_copy.py --table $(MUTANT_TABLE) --mutant $(1) --rtl $(MUTANTS_RTL) --out $(MUTANTS)/$(1)/rtl
	@printf '%s\n' $(4) > $(MUTANTS)/$(1)/golden.f
	@printf '%s\n' $(patsubst $(MUTANTS_RTL)/$(5),$(MUTANTS)/$(1)/rtl/$(5),$(4)) > $(MUTANTS)/$(1)/candidate.f
	@start=$$(date +%s); \
	if EXPECT_DIFFERENT=$(if $(6),1,0) MACROS="$(3)" $(MUTANT_EQUIV_RUN) $(2) $(MUTANTS)/$(1)/work \
	    $(MUTANTS)/$(1)/golden.f $(MUTANTS)/$(1)/candidate.f > $(MUTANTS)/$(1).log 2>&1; then \
	  echo "mutant $(1): $(if $(6),found different,proved) at $(2) in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 5 $(MUTANTS)/$(1).log; echo "mutant $(1): FAILED, see $(MUTANTS)/$(1).log"; exit 1; \
	fi
endef

# $(call mutant_miter,MUTANT,MITER,TOP,SCOPE FILES,SOURCES,SETTINGS[,EXPECT FAIL])
# The open model checker takes a miter of the scope and its mutated copy, with the
# settings of scripts/mutant_proof.sh that SETTINGS gives.
define mutant_miter
	@mkdir -p $(MUTANTS)
	@if $(6) EXPECT=$(if $(7),FAIL,PASS) TIMEOUT=$(MUTANT_PROOF_TIMEOUT) scripts/mutant_proof.sh $(1) $(2) $(3) \
	    $(MUTANTS)/$(1) $(MUTANTS_RTL) $(4) -- $(5) > $(MUTANTS)/$(1).log 2>&1; then \
	  grep '^mutant_proof: mutant' $(MUTANTS)/$(1).log; \
	else \
	  tail -n 5 $(MUTANTS)/$(1).log; echo "mutant $(1): FAILED, see $(MUTANTS)/$(1).log"; exit 1; \
	fi
endef

mutant-8: $(MUTANTS_RTL)/patched
	$(call mutant_equivalence,8,iqc_tap_banks,fakeram_256x64,$(MUTANT_BANKS_RTL),iqc_tap_banks.sv)

mutant-96: $(MUTANTS_RTL)/patched
	$(call mutant_equivalence,96,iqc_scope_tap_read,fakeram_256x64,$(MUTANT_TAP_READ_RTL),iqc_engine_sequencer.sv)

mutant-103: $(MUTANTS_RTL)/patched
	$(call mutant_miter,103,tests/mutants/miter_capture.sv,iqc_miter_capture,tests/mutants/scope_capture.sv,$(MUTANT_CAPTURE_RTL),$(MUTANT_CAPTURE_SETTINGS))

mutant-7: $(MUTANTS_RTL)/patched
	$(call mutant_miter,7,tests/mutants/miter_engine.sv,iqc_miter_engine,,$(MUTANT_ENGINE_RTL),$(MUTANT_ENGINE_SETTINGS))

mutant-8-fault: $(MUTANTS_RTL)/patched
	$(call mutant_equivalence,8-fault,iqc_tap_banks,fakeram_256x64,$(MUTANT_BANKS_RTL),iqc_tap_banks.sv,different)

mutant-96-fault: $(MUTANTS_RTL)/patched
	$(call mutant_equivalence,96-fault,iqc_scope_tap_read,fakeram_256x64,$(MUTANT_TAP_READ_RTL),iqc_engine_sequencer.sv,different)

mutant-103-fault: $(MUTANTS_RTL)/patched
	$(call mutant_miter,103-fault,tests/mutants/miter_capture.sv,iqc_miter_capture,tests/mutants/scope_capture.sv,$(MUTANT_CAPTURE_RTL),$(MUTANT_CAPTURE_SETTINGS),fail)

mutant-7-fault: $(MUTANTS_RTL)/patched
	$(call mutant_miter,7-fault,tests/mutants/miter_engine.sv,iqc_miter_engine,,$(MUTANT_ENGINE_RTL),$(MUTANT_ENGINE_SETTINGS),fail)

# The targets run one after another, so that only one proof is on the machine at a time.
mutant-proofs:
	$(MAKE) mutant-8
	$(MAKE) mutant-96
	$(MAKE) mutant-103
	$(MAKE) mutant-7

mutant-proofs-fault:
	$(MAKE) mutant-8-fault
	$(MAKE) mutant-96-fault
	$(MAKE) mutant-103-fault
	$(MAKE) mutant-7-fault
