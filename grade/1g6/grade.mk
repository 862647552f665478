# Zenith-ICAL 1.6 GHz speed grade
# The grade is release 1.1's RTL laid out again at clk_tx = 625 ps on release
# 1.1's outline and pins. Its build folder holds its design description,
# synthesis, layout, views and checks; every target of the block's flow runs
# there as grade-1g6-TARGET.

GRADE_1G6 := build/$(DESIGN)_1g6
GRADE_1G6_DIR := grade/1g6
GRADE_1G6_PERIOD_PS := 625
# The routed rounds end with hold, so that no setup round's resizing is
# left to take a hold end under the margin.
GRADE_1G6_ECO := 12_1_hold:eco_hold 12_2_setup:eco_setup 12_3_hold:eco_hold 12_4_setup:eco_setup 12_eco:eco_hold
GRADE_1G6_MAKE = BUILD=$(GRADE_1G6) TX_PERIOD_PS=$(GRADE_1G6_PERIOD_PS) \
	GRADE_SETTINGS=$(GRADE_1G6_DIR)/settings.tcl GRADE_SYNTH=tools/grade_1g6_synth.tcl \
	ECO_STAGES="$(GRADE_1G6_ECO)"

.PHONY: grade-1g6-design

# Design description
# The block's, with clk_tx at the grade's period: the same RTL files and
# the same bench runs, which the sign-off command runs at that period.
$(GRADE_1G6)/design.json: design.json $(GRADE_1G6_DIR)/design.py
	@mkdir -p $(@D)
	$(PYTHON) $(GRADE_1G6_DIR)/design.py $< $@ $(GRADE_1G6_PERIOD_PS)

grade-1g6-design: $(GRADE_1G6)/design.json

grade-1g6-%:
	@$(MAKE) --no-print-directory $(GRADE_1G6_MAKE) $*

# Function checks of the sign-off command on the grade
# The bench runs at the grade's period, from its design description.
.PHONY: grade-1g6-function
grade-1g6-function: $(GRADE_1G6)/design.json
	signoff run signoff/$(DESIGN)_1g6.toml -j $(THREADS) --out build/signoff/grade_1g6_function --only lock,design,bench

# Hand-off views of the grade
# The abstract must be release 1.1's, byte for byte. The timing models and
# chip constraints are committed in handoff/grade_1g6, and the netlist, GDS
# and parasitics by their checksums.
GRADE_1G6_HANDOFF := $(GRADE_1G6)/handoff
GRADE_1G6_SUMS := $(DESIGN).v $(DESIGN).gds $(DESIGN)_ss.spef $(DESIGN)_ff.spef
GRADE_1G6_VIEWS := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc checksums.sha256

.PHONY: grade-1g6-views grade-1g6-views-commit grade-1g6-checks signoff-1g6

grade-1g6-views:
	@$(MAKE) --no-print-directory $(GRADE_1G6_MAKE) handoff
	@cd $(GRADE_1G6_HANDOFF) && { \
		echo "# Zenith-ICAL 1.6 GHz grade, checksums of the hand-off views, written by make grade-1g6-views"; \
		sha256sum $(GRADE_1G6_SUMS); } > checksums.sha256
	@cat $(GRADE_1G6_HANDOFF)/checksums.sha256

grade-1g6-views-commit: grade-1g6-views
	@mkdir -p handoff/grade_1g6
	@for view in $(GRADE_1G6_VIEWS); do cp $(GRADE_1G6_HANDOFF)/$$view handoff/grade_1g6/$$view; done
	@ls -l handoff/grade_1g6

# Outline against release 1.1
# The die, rows, memory places and pins of the grade's final layout must
# be release 1.1's line for line. A copy with one pin moved must then fail.
GRADE_1G6_OUTLINE := $(GRADE_1G6)/outline

.PHONY: grade-1g6-outline
grade-1g6-outline: $(RELEASED)/final/final.def
	@$(MAKE) --no-print-directory $(GRADE_1G6_MAKE) final
	@mkdir -p $(GRADE_1G6_OUTLINE)
	@$(GRADE_1G6_DIR)/outline.sh $(RELEASED)/final/final.def > $(GRADE_1G6_OUTLINE)/release_1_1.txt
	@$(GRADE_1G6_DIR)/outline.sh $(GRADE_1G6)/final/final.def > $(GRADE_1G6_OUTLINE)/grade.txt
	@echo "outline of the grade against release 1.1: $$(grep -c '^DIEAREA' $(GRADE_1G6_OUTLINE)/grade.txt) die," \
		"$$(grep -c '^ROW ' $(GRADE_1G6_OUTLINE)/grade.txt) rows, $$(grep -c -E 'fakeregfile_|fakeram7_' $(GRADE_1G6_OUTLINE)/grade.txt) memories," \
		"$$(grep -c -E '^ *- .* \+ NET ' $(GRADE_1G6_OUTLINE)/grade.txt) pins"
	@diff $(GRADE_1G6_OUTLINE)/release_1_1.txt $(GRADE_1G6_OUTLINE)/grade.txt > $(GRADE_1G6_OUTLINE)/diff.txt \
		|| { head -20 $(GRADE_1G6_OUTLINE)/diff.txt; echo "the grade's outline differs from release 1.1's"; exit 1; }
	@echo "bad case: tx_data[0] moved (must fail)"
	@awk '/^ *- tx_data\[0\] /{pin = 1} pin && /FIXED/ {sub(/FIXED \( [0-9-]+ [0-9-]+/, "&8"); pin = 0} {print}' \
		$(GRADE_1G6_OUTLINE)/grade.txt > $(GRADE_1G6_OUTLINE)/bad.txt
	@if cmp -s $(GRADE_1G6_OUTLINE)/grade.txt $(GRADE_1G6_OUTLINE)/bad.txt; then echo "the bad case moved no pin"; exit 1; fi
	@if diff -q $(GRADE_1G6_OUTLINE)/release_1_1.txt $(GRADE_1G6_OUTLINE)/bad.txt > /dev/null; then \
		echo "the outline comparison passed a moved pin"; exit 1; fi
	@echo "outline check: the grade's die, rows, memories and pins are release 1.1's, and the bad case fails"

# Abstract check against release 1.1's abstract
# The grade's timing models and final layout are checked with the committed
# release 1.1 abstract in place of the grade's own.
GRADE_1G6_RELEASED_VIEWS := $(GRADE_1G6)/released_views

.PHONY: grade-1g6-check-released-abstract
grade-1g6-check-released-abstract: grade-1g6-views
	@rm -rf $(GRADE_1G6_RELEASED_VIEWS) && mkdir -p $(GRADE_1G6_RELEASED_VIEWS)
	@cp $(GRADE_1G6_HANDOFF)/* $(GRADE_1G6_RELEASED_VIEWS)/
	@cp handoff/$(DESIGN).lef $(GRADE_1G6_RELEASED_VIEWS)/$(DESIGN).lef
	@$(MAKE) --no-print-directory $(GRADE_1G6_MAKE) ABSTRACT_VIEWS=$(GRADE_1G6_RELEASED_VIEWS) check-abstract

# Project checks on the grade's layout
# The same checks as the block's, run in the grade's build folder, and the
# path classes of its final layout.
GRADE_1G6_CHECKS := check-floorplan area-report check-spares clock-report scan-sim equiv check-abstract hold-report ir path-classes

grade-1g6-checks: grade-1g6-views
	@status=0; \
	$(MAKE) --no-print-directory -k $(GRADE_1G6_MAKE) $(GRADE_1G6_CHECKS) || status=1; \
	$(MAKE) --no-print-directory grade-1g6-check-released-abstract || status=1; \
	$(MAKE) --no-print-directory grade-1g6-outline || status=1; \
	$(MAKE) --no-print-directory grade-1g6-abstract-cover || status=1; \
	exit $$status

# Sign-off of the grade alone
# Its flow, views and checks, then the sign-off command, whose verdict
# stands beside the scripts' own.
signoff-1g6:
	$(MAKE) grade-1g6-final grade-1g6-views grade-1g6-design
	@status=0; \
	$(MAKE) -k grade-1g6-checks prove-mutants || status=1; \
	signoff run signoff/$(DESIGN)_1g6.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff-1g6: every script passed; the SIGNOFF line above is the verdict"; \
	else echo "make signoff-1g6: NOT signed off (see the lines above)"; fi; \
	exit $$status

# Release 1.1's abstract as a cover for the grade
# Every shape of the grade's GDS on M1 to M7 that lies where release 1.1's
# abstract has no obstruction must lie inside a pin shape of the same net in
# that abstract. The bad case moves tx_data[0]'s metal in its strip by
# 0.1 um along the edge, out of its pin shape.
GRADE_1G6_COVER := $(GRADE_1G6)/checks/cover
ABSTRACT_COVER = $(PYTHON) scripts/abstract_cover.py --abstract handoff/$(DESIGN).lef \
	--gds $(GRADE_1G6)/final/final.gds --def $(GRADE_1G6)/final/final.def --platform $(PLATFORM_DIR)

.PHONY: grade-1g6-abstract-cover
grade-1g6-abstract-cover:
	@$(MAKE) --no-print-directory $(GRADE_1G6_MAKE) final
	@rm -rf $(GRADE_1G6_COVER) && mkdir -p $(GRADE_1G6_COVER)
	@$(ABSTRACT_COVER) --report $(GRADE_1G6_COVER)/outside.csv > $(GRADE_1G6_COVER)/cover.log 2>&1; \
		status=$$?; grep -v '^Warning: DEF UNITS' $(GRADE_1G6_COVER)/cover.log; exit $$status
	@echo "bad case: tx_data[0] moved out of its pin shape (must fail)"
	@if $(ABSTRACT_COVER) --report $(GRADE_1G6_COVER)/bad.csv --move 'tx_data[0]:M4:0:0.1' > $(GRADE_1G6_COVER)/bad.log 2>&1; then \
		echo "the cover check passed a moved shape"; exit 1; fi
	@grep -E '^M4,tx_data\[0\],.*outside the pin shapes$$' $(GRADE_1G6_COVER)/bad.csv && grep '^ABSTRACT COVER FAIL' $(GRADE_1G6_COVER)/bad.log
