# Trim hold change of release 1.2
# The change is a set of patches and a metal change script on the release
# 1.1 layout, which make rebuilds first from the released sources. Its own
# build folder holds the patched copy of the sources, their synthesis (the
# reference netlist), the changed layout, its checks and its views.

TRIM_HOLD := build/$(DESIGN)_trim_hold
TRIM_HOLD_DIR := eco/trim_hold
TRIM_HOLD_SRC := $(TRIM_HOLD)/src
TRIM_HOLD_KEYS := $(TRIM_HOLD)/keys
TRIM_HOLD_LOGS := $(TRIM_HOLD)/logs
TRIM_HOLD_PATCHES := $(sort $(wildcard $(TRIM_HOLD_DIR)/*.patch))
RELEASED := build/$(DESIGN)
RELEASED_SOURCES := $(sort $(wildcard rtl/*.sv rtl/lib/*.sv tb/* model/* sim/*)) design.json
TRIM_HOLD_RTL := $(addprefix $(TRIM_HOLD_SRC)/,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/lib/*.sv)))
TRIM_HOLD_FINAL := $(TRIM_HOLD)/final
TRIM_HOLD_LAYOUT = BUILD=$(TRIM_HOLD) FINAL_SOURCE=eco FLOORPLAN_DB=$(RELEASED)/2_floorplan.odb \
	HANDOFF_SCAN=$(TRIM_HOLD_DIR)/handoff_scan.tcl RTL_FILES="$(TRIM_HOLD_RTL)"
TRIM_HOLD_SCRIPTS := $(TRIM_HOLD_DIR)/final.tcl $(TRIM_HOLD_DIR)/trace_used_spares.tcl

.PHONY: trim-hold-src trim-hold-synth trim-hold-base trim-hold-layout trim-hold-checks trim-hold-handoff \
	trim-hold-handoff-commit trim-hold-pictures trim-hold trim-hold-function prove-mutants-trim-hold

# Patched copy of the sources
# The released RTL, testbench, model and simulation models are copied and
# patched, and the copy's design description names the copied files.
$(TRIM_HOLD_KEYS)/src.key: FORCE
	$(call content_key,$(RELEASED_SOURCES) $(TRIM_HOLD_PATCHES),)

$(TRIM_HOLD_SRC)/design.json: $(TRIM_HOLD_KEYS)/src.key
	@rm -rf $(TRIM_HOLD_SRC) && mkdir -p $(TRIM_HOLD_SRC)
	@cp -r rtl tb model sim design.json $(TRIM_HOLD_SRC)/
	@for patch in $(TRIM_HOLD_PATCHES); do \
		echo "apply $$patch"; \
		patch -s -p1 -d $(TRIM_HOLD_SRC) < $$patch || exit 1; \
	done
	@sed -i -E 's#"(rtl|tb|model|sim)/#"$(TRIM_HOLD_SRC)/\1/#g' $@
	@grep -q '"$(TRIM_HOLD_SRC)/rtl/$(DESIGN).sv"' $@ || { echo "the patched design description names no patched top"; exit 1; }

trim-hold-src: $(TRIM_HOLD_SRC)/design.json

# Reference netlist: synthesis of the patched RTL
# Inside the change's build folder the flow's own synthesis rule stands for
# it, with the patched files, and both rules key the netlist alike.
trim-hold-synth: trim-hold-src
	@$(MAKE) --no-print-directory $(TRIM_HOLD_LAYOUT) synth

# The rebuilt release 1.1 layout must be the released one
# The GDS, the final netlist and the hand-off netlist must have release
# 1.1's checksums, and the metal change checks the first two before it runs.
trim-hold-base: $(RELEASED)/final/final.gds handoff
	@echo "rebuilt release 1.1 layout against the released checksums"
	@sha256sum -c $(TRIM_HOLD_DIR)/base.sha256
	@echo "bad case: the final netlist with one line more (must fail)"
	@mkdir -p $(TRIM_HOLD)/base_bad/$(RELEASED)/final
	@{ cat $(RELEASED)/final/final.v; echo "// one line more"; } > $(TRIM_HOLD)/base_bad/$(RELEASED)/final/final.v
	@if grep ' $(RELEASED)/final/final.v' $(TRIM_HOLD_DIR)/base.sha256 | (cd $(TRIM_HOLD)/base_bad && sha256sum -c); then \
		echo "the checksum check passed a changed netlist"; exit 1; fi
	@echo "base check: release 1.1 rebuilt, and the bad case fails"

# Metal change on the rebuilt release 1.1 layout
# The script writes the connected database, then the routed one.
$(TRIM_HOLD_KEYS)/eco_2_route.key: $(RELEASED)/final/final.gds FORCE
	$(call content_key,$(RELEASED)/final/final.odb $(TRIM_HOLD_DIR)/metal_change.tcl $(CLOSURE_LIB),$(THREADS))

$(TRIM_HOLD)/eco_2_route.odb: $(TRIM_HOLD_KEYS)/eco_2_route.key
	@grep ' $(RELEASED)/final/' $(TRIM_HOLD_DIR)/base.sha256 | sha256sum -c
	@mkdir -p $(TRIM_HOLD_LOGS)
	@cp $(RELEASED)/spare_cells.csv $(TRIM_HOLD)/spare_cells.csv
	@date +"trim hold metal change started %T"
	BUILD_DIR=$(TRIM_HOLD) ECO_BASE_DB=$(RELEASED)/final/final.odb $(LAYOUT) $(TRIM_HOLD_DIR)/metal_change.tcl \
		> $(TRIM_HOLD_LOGS)/eco_2_route.log 2>&1 || { tail -20 $(TRIM_HOLD_LOGS)/eco_2_route.log; exit 1; }
	@grep -E '^(hold_bit|held[0-9]|Trim cluster|Used spares|Changed nets|Routing)' $(TRIM_HOLD_LOGS)/eco_2_route.log
	@date +"trim hold metal change finished %T"

$(TRIM_HOLD_KEYS)/final.key: $(TRIM_HOLD)/eco_2_route.odb FORCE
	$(call content_key,$(TRIM_HOLD)/eco_2_route.odb $(TRIM_HOLD_SCRIPTS) $(CLOSURE_LIB),$(THREADS))

$(TRIM_HOLD_FINAL)/final.def: $(TRIM_HOLD_KEYS)/final.key
	@mkdir -p $(TRIM_HOLD_LOGS) $(TRIM_HOLD_FINAL)
	BUILD_DIR=$(TRIM_HOLD) $(LAYOUT) $(TRIM_HOLD_DIR)/final.tcl > $(TRIM_HOLD_LOGS)/final.log 2>&1 \
		|| { tail -20 $(TRIM_HOLD_LOGS)/final.log; exit 1; }
	@grep -A4 '^mode' $(TRIM_HOLD)/reports/final_timing.txt | head -5

trim-hold-layout: $(TRIM_HOLD_FINAL)/final.def
	@$(MAKE) --no-print-directory $(TRIM_HOLD_LAYOUT) $(TRIM_HOLD_FINAL)/final.gds

# Placement picture with the used spares in a colour of their own
trim-hold-pictures: trim-hold-layout
	@$(MAKE) --no-print-directory $(TRIM_HOLD_LAYOUT) $(TRIM_HOLD)/pictures/shapes.csv
	$(PYTHON) $(TRIM_HOLD_DIR)/picture.py $(PLATFORM_DIR) $(TRIM_HOLD)/pictures/shapes.csv $(TRIM_HOLD_FINAL)/final.gds \
		$(RELEASED)/spare_cells.csv $(TRIM_HOLD)/used_spares.csv $(TRIM_HOLD)/pictures > $(TRIM_HOLD_LOGS)/pictures.log 2>&1 \
		|| { tail -20 $(TRIM_HOLD_LOGS)/pictures.log; exit 1; }
	@grep '^wrote' $(TRIM_HOLD_LOGS)/pictures.log

# Hand-off views of the changed layout
# The scan report comes from the flow's own script, with the used spare
# flops counted as the trace of the change does. The abstract and the chip
# constraints must equal release 1.1's. The timing models, and the chip
# constraints as this layout gives them, are kept in handoff/trim_hold.
trim-hold-handoff: trim-hold-layout
	@$(MAKE) --no-print-directory $(TRIM_HOLD_LAYOUT) handoff

trim-hold-handoff-commit: trim-hold-handoff
	@mkdir -p handoff/trim_hold
	@for corner in $(HANDOFF_CORNERS); do cp $(TRIM_HOLD)/handoff/$(DESIGN)_$$corner.lib handoff/trim_hold/; done
	@for entry in $(HANDOFF_MODES); do cp $(TRIM_HOLD)/handoff/$(DESIGN)_$${entry%%:*}.sdc handoff/trim_hold/; done
	@ls -l handoff/trim_hold

# Project checks on the changed layout
# The spare check takes the list of used spares, and must then fail with one
# of them deleted. Equivalence is against the patched RTL.
trim-hold-checks: trim-hold-handoff trim-hold-synth
	@status=0; \
	$(MAKE) --no-print-directory -k $(TRIM_HOLD_LAYOUT) clock-report area-report scan-sim hold-report check-abstract || status=1; \
	SPARE_USED=$(TRIM_HOLD)/used_spares.csv $(MAKE) --no-print-directory $(TRIM_HOLD_LAYOUT) check-spares || status=1; \
	$(MAKE) --no-print-directory $(TRIM_HOLD_LAYOUT) check-spares-used || status=1; \
	EQUIV_NAMES=$(TRIM_HOLD)/register_names.txt $(MAKE) --no-print-directory $(TRIM_HOLD_LAYOUT) equiv || status=1; \
	test $$status = 0

# The used-spare bad case
check-spares-used:
	$(need_layout)
	@mkdir -p $(CHECKS)
	@echo "bad case: the first used spare deleted (must fail)"
	@SPARE_USED=$(BUILD)/used_spares.csv SPARE_EDIT=tests/cases/spare_used_bad.tcl $(CHECK_SPARES) > $(CHECKS)/spares_used_bad.log 2>&1 \
		&& { cat $(CHECKS)/spares_used_bad.log; echo "spare check passed a layout without a used spare"; exit 1; } || true
	@name=$$(sed -n 2p $(BUILD)/used_spares.csv | cut -d, -f1); \
		grep -F "$$name is missing" $(CHECKS)/spares_used_bad.log && grep '^SPARE CHECK FAIL' $(CHECKS)/spares_used_bad.log \
		|| { cat $(CHECKS)/spares_used_bad.log; echo "spare check failed the bad case for another reason"; exit 1; }
	@echo "used spare check: the bad case fails"

# Function checks of the change, as CI runs them
trim-hold-function: trim-hold-src
	signoff run signoff/$(DESIGN)_trim_hold.toml -j $(THREADS) --out build/signoff/trim_hold_function --only lock,design,bench

# The whole change
trim-hold: trim-hold-base trim-hold-layout trim-hold-pictures trim-hold-checks

# Proofs of the mutant survivors on the patched RTL
# The sign-off command draws the same six survivors on the patched design
# as on release 1.1. The proofs run on a copy of the proof scripts and cases
# beside the patched RTL, so that every mutant patch meets the patched file.
# The noise load checker takes the tracker's two new inputs as free inputs.
TRIM_HOLD_PROOF := $(TRIM_HOLD)/proof

prove-mutants-trim-hold: trim-hold-src
	@rm -rf $(TRIM_HOLD_PROOF) && mkdir -p $(TRIM_HOLD_PROOF)/scripts $(TRIM_HOLD_PROOF)/tools $(TRIM_HOLD_PROOF)/tests/cases
	@cp scripts/prove_mutants scripts/proof_model.tcl $(TRIM_HOLD_PROOF)/scripts/
	@cp tools/prove_mutant.sh $(TRIM_HOLD_PROOF)/tools/
	@cp -r tests/cases/mutants $(TRIM_HOLD_PROOF)/tests/cases/
	@cp -r $(TRIM_HOLD_SRC)/rtl $(TRIM_HOLD_PROOF)/
	@patch -s -p1 -d $(TRIM_HOLD_PROOF) < tests/cases/trim_hold_noise_check.patch
	MUTANT_DIR=$(abspath $(TRIM_HOLD))/mutants $(TRIM_HOLD_PROOF)/scripts/prove_mutants

# Release 1.1 behaviour with bit 5 held at 0, and the stored bit 5 found
.PHONY: prove-trim-hold-base
prove-trim-hold-base:
	scripts/prove_trim_hold
