# Zenith-ICAL low-power derivative
# Release 1.1's RTL with a clock gate at every memory clock pin, laid out
# again on release 1.1's outline and pins. The patched copy of the sources
# comes from lp/src.mk, and every target of the block's flow runs in the
# derivative's build folder as lp-TARGET.

# The routed rounds end with hold: the last setup round's resizing took a
# scan link from +8.1 to +3.4 ps at FF on the corrected RTL's layout.
LP_ECO := 12_1_hold:eco_hold 12_2_setup:eco_setup 12_3_hold:eco_hold 12_4_setup:eco_setup 12_eco:eco_hold
LP_RTL ?= $(addprefix $(LP_SRC)/,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/lib/*.sv)))
LP_MAKE = BUILD=$(LP) GRADE_SETTINGS=$(LP_DIR)/settings.tcl RTL_FILES="$(LP_RTL)" ECO_STAGES="$(LP_ECO)"

.PHONY: signoff-lp

lp-%: lp-src
	@$(MAKE) --no-print-directory $(LP_MAKE) $*

# Hand-off views
# The timing models and chip constraints are committed in handoff/lp, and
# the netlist, GDS and parasitics by their checksums.
LP_HANDOFF := $(LP)/handoff
LP_SUMS := $(DESIGN).v $(DESIGN).gds $(DESIGN)_ss.spef $(DESIGN)_ff.spef
LP_VIEWS := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc checksums.sha256

.PHONY: lp-views lp-views-commit lp-outline lp-check-released-abstract lp-abstract-cover lp-checks

lp-views: lp-src
	@$(MAKE) --no-print-directory $(LP_MAKE) handoff
	@cd $(LP_HANDOFF) && { \
		echo "# Zenith-ICAL low-power derivative, checksums of the hand-off views, written by make lp-views"; \
		sha256sum $(LP_SUMS); } > checksums.sha256
	@cat $(LP_HANDOFF)/checksums.sha256

lp-views-commit: lp-views
	@mkdir -p handoff/lp
	@for view in $(LP_VIEWS); do cp $(LP_HANDOFF)/$$view handoff/lp/$$view; done
	@ls -l handoff/lp

# Outline against release 1.1
# The die, rows, memory places and pins of the final layout must be
# release 1.1's line for line. A copy with one pin moved must then fail.
LP_OUTLINE := $(LP)/outline

lp-outline: lp-src $(RELEASED)/final/final.def
	@$(MAKE) --no-print-directory $(LP_MAKE) final
	@mkdir -p $(LP_OUTLINE)
	@$(GRADE_1G6_DIR)/outline.sh $(RELEASED)/final/final.def > $(LP_OUTLINE)/release_1_1.txt
	@$(GRADE_1G6_DIR)/outline.sh $(LP)/final/final.def > $(LP_OUTLINE)/lp.txt
	@echo "outline of the derivative against release 1.1: $$(grep -c '^DIEAREA' $(LP_OUTLINE)/lp.txt) die," \
		"$$(grep -c '^ROW ' $(LP_OUTLINE)/lp.txt) rows, $$(grep -c -E 'fakeregfile_|fakeram7_' $(LP_OUTLINE)/lp.txt) memories," \
		"$$(grep -c -E '^ *- .* \+ NET ' $(LP_OUTLINE)/lp.txt) pins"
	@diff $(LP_OUTLINE)/release_1_1.txt $(LP_OUTLINE)/lp.txt > $(LP_OUTLINE)/diff.txt \
		|| { head -20 $(LP_OUTLINE)/diff.txt; echo "the derivative's outline differs from release 1.1's"; exit 1; }
	@echo "bad case: tx_data[0] moved (must fail)"
	@awk '/^ *- tx_data\[0\] /{pin = 1} pin && /FIXED/ {sub(/FIXED \( [0-9-]+ [0-9-]+/, "&8"); pin = 0} {print}' \
		$(LP_OUTLINE)/lp.txt > $(LP_OUTLINE)/bad.txt
	@if cmp -s $(LP_OUTLINE)/lp.txt $(LP_OUTLINE)/bad.txt; then echo "the bad case moved no pin"; exit 1; fi
	@if diff -q $(LP_OUTLINE)/release_1_1.txt $(LP_OUTLINE)/bad.txt > /dev/null; then \
		echo "the outline comparison passed a moved pin"; exit 1; fi
	@echo "outline check: the derivative's die, rows, memories and pins are release 1.1's, and the bad case fails"

# Abstract check against release 1.1's abstract
LP_RELEASED_VIEWS := $(LP)/released_views

lp-check-released-abstract: lp-views
	@rm -rf $(LP_RELEASED_VIEWS) && mkdir -p $(LP_RELEASED_VIEWS)
	@cp $(LP_HANDOFF)/* $(LP_RELEASED_VIEWS)/
	@cp handoff/$(DESIGN).lef $(LP_RELEASED_VIEWS)/$(DESIGN).lef
	@$(MAKE) --no-print-directory $(LP_MAKE) ABSTRACT_VIEWS=$(LP_RELEASED_VIEWS) check-abstract

# Release 1.1's abstract as a cover for the derivative
LP_COVER := $(LP)/checks/cover
LP_ABSTRACT_COVER = $(PYTHON) scripts/abstract_cover.py --abstract handoff/$(DESIGN).lef \
	--gds $(LP)/final/final.gds --def $(LP)/final/final.def --platform $(PLATFORM_DIR)

lp-abstract-cover: lp-src
	@$(MAKE) --no-print-directory $(LP_MAKE) final
	@rm -rf $(LP_COVER) && mkdir -p $(LP_COVER)
	@$(LP_ABSTRACT_COVER) --report $(LP_COVER)/outside.csv > $(LP_COVER)/cover.log 2>&1; \
		status=$$?; grep -v '^Warning: DEF UNITS' $(LP_COVER)/cover.log; exit $$status
	@echo "bad case: tx_data[0] moved out of its pin shape (must fail)"
	@if $(LP_ABSTRACT_COVER) --report $(LP_COVER)/bad.csv --move 'tx_data[0]:M4:0:0.1' > $(LP_COVER)/bad.log 2>&1; then \
		echo "the cover check passed a moved shape"; exit 1; fi
	@grep -E '^M4,tx_data\[0\],.*outside the pin shapes$$' $(LP_COVER)/bad.csv && grep '^ABSTRACT COVER FAIL' $(LP_COVER)/bad.log

# Project checks on the derivative's layout
# The block's checks in the derivative's build folder, the path classes and
# memory gate enables of its final layout, and the checks against release
# 1.1's outline and abstract.
LP_CHECKS := check-floorplan area-report check-spares clock-report scan-sim equiv check-abstract hold-report ir path-classes \
	memory-gate-enables

# Release 1.1's final layout and views are built first, since the gate
# report's last bad case and the outline check read them.
lp-checks: lp-views
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory -k $(LP_MAKE) $(LP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory lp-check-released-abstract || status=1; \
	$(MAKE) --no-print-directory lp-outline || status=1; \
	$(MAKE) --no-print-directory lp-abstract-cover || status=1; \
	exit $$status

# Sign-off of the derivative
signoff-lp:
	$(MAKE) lp-final lp-views
	@status=0; \
	$(MAKE) -k lp-checks prove-mutants-lp || status=1; \
	signoff run signoff/$(DESIGN)_lp.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff-lp: every script passed; the SIGNOFF line above is the verdict"; \
	else echo "make signoff-lp: NOT signed off (see the lines above)"; fi; \
	exit $$status

# Proofs of the mutant survivors on the derivative's RTL
# The block's proofs run on a copy with the derivative's sources, and the
# proof levels that take units with new ports hold test_mode at 0.
LP_PROOF := $(LP)/proof

.PHONY: prove-mutants-lp
prove-mutants-lp: lp-src
	@rm -rf $(LP_PROOF) && mkdir -p $(LP_PROOF)/scripts $(LP_PROOF)/tools $(LP_PROOF)/tests/cases
	@cp scripts/prove_mutants scripts/proof_model.tcl $(LP_PROOF)/scripts/
	@cp tools/prove_mutant.sh $(LP_PROOF)/tools/
	@cp -r tests/cases/mutants $(LP_PROOF)/tests/cases/
	@cp -r $(LP_SRC)/rtl $(LP_PROOF)/
	@patch -s -p1 -d $(LP_PROOF) < tests/cases/lp_proof_levels.patch
	MUTANT_DIR=$(abspath $(LP))/mutants $(LP_PROOF)/scripts/prove_mutants
