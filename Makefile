# Zenith-ICAL build

DESIGN := zenith_ical
ENGINES ?= 20
THREADS ?= 8
SYNTH_EFFORT ?= medium
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD := build/$(DESIGN)
KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs
RTL_FILES ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
# A speed grade names its own flow settings, which the block's settings
# read last, its synthesis options and its clk_tx period in ps. All three are
# empty for the block itself.
GRADE_SETTINGS ?=
GRADE_SYNTH ?=
TX_PERIOD_PS ?=
FLOW_LIB := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS)
CLOSURE_LIB := $(FLOW_LIB) flow/closure.tcl flow/scan_trace.tcl $(FUNC_SDC) $(SHIFT_SDC) \
	$(wildcard tools/hooks/*.tcl)
FINAL := $(BUILD)/final
PYTHON ?= $(or $(PYTHON_EXE),python3)

include tools/tools.mk
include checks.mk
include eco/trim_hold/trim_hold.mk
include grade/1g6/grade.mk
include lp/src.mk
include lp/lp.mk
include lp/verify.mk

export PLATFORM_DIR THREADS ENGINES SYNTH_EFFORT
ifneq ($(strip $(TX_PERIOD_PS)),)
export TX_PERIOD_PS
endif
export GRADE_SETTINGS GRADE_SYNTH
export DESIGN_TOP := $(DESIGN)
export RTL_FILES
export SDC_FILE := $(FUNC_SDC)
export SHIFT_SDC_FILE := $(SHIFT_SDC)
export LAYOUT_HOOKS := tools/hooks
export BUILD_DIR := $(BUILD)
export SYNTH_NETLIST := $(BUILD)/synth/synth.v
export SYNTH_REPORTS := $(BUILD)/synth
export NETLIST := $(SYNTH_NETLIST)

.PHONY: all synth floorplan place check-floorplan scan cts route eco final pictures handoff handoff-commit check-abstract ir check-flow clean FORCE
all: place

# Content keys
# A stage runs again only when the hash of its inputs changes. Each key is
# rewritten only then, so make sees a new date on it only then.
define content_key
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(KEYS)/synth.key: FORCE
	$(call content_key,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(GRADE_SYNTH),$(ENGINES) $(SYNTH_EFFORT) $(RTL_FILES) $(TX_PERIOD_PS))

$(SYNTH_NETLIST): $(KEYS)/synth.key
	@mkdir -p $(LOGS)
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(SYNTH_REPORTS)/unit_cells.txt

synth: $(SYNTH_NETLIST)

# Layout stages, each from the database of the one before
LAYOUT_STAGES := 1_setup:setup 2_floorplan:floorplan 3_power_grid:power_grid 4_scan:scan \
	5_global_place:global_place 5_spare_cells:spare_cells 6_repair:repair 7_detail_place:detail_place

define layout_stage
$(KEYS)/$(1).key: $(2) FORCE
	$$(call content_key,$(2) flow/$(3).tcl $(FLOW_LIB) $(FUNC_SDC),$(THREADS) $(TX_PERIOD_PS))

$(BUILD)/$(1).odb: $(KEYS)/$(1).key
	@mkdir -p $(LOGS)
	$$(LAYOUT) flow/$(3).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

previous := $(SYNTH_NETLIST)
$(foreach stage,$(LAYOUT_STAGES),\
	$(eval $(call layout_stage,$(word 1,$(subst :, ,$(stage))),$(previous),$(word 2,$(subst :, ,$(stage)))))\
	$(eval previous := $(BUILD)/$(word 1,$(subst :, ,$(stage))).odb))

floorplan: $(BUILD)/4_scan.odb

# Placed design and its timing
$(KEYS)/report.key: $(BUILD)/7_detail_place.odb FORCE
	$(call content_key,$(BUILD)/7_detail_place.odb flow/report.tcl $(FLOW_LIB) $(FUNC_SDC),$(TX_PERIOD_PS))

$(BUILD)/reports/place_timing.txt: $(KEYS)/report.key
	$(LAYOUT) flow/report.tcl > $(LOGS)/report.log 2>&1 || { tail -20 $(LOGS)/report.log; exit 1; }
	@cat $@

$(BUILD)/place.def: $(BUILD)/7_detail_place.odb
	cp $(BUILD)/7_detail_place.odb $(BUILD)/place.odb
	cp $(BUILD)/7_detail_place.def $@

place: $(BUILD)/place.def $(BUILD)/reports/place_timing.txt

# Floorplan and scan targets
check-floorplan: $(BUILD)/place.def
	CHECK_INPUT=$(BUILD)/place.odb $(LAYOUT) scripts/check_floorplan.tcl
	@mkdir -p $(CHECKS)/floorplan
	@echo "check a copy with ring_in_valid on the west edge (must fail)"
	@CHECK_INPUT=$(BUILD)/place.odb BAD_OUTPUT=$(CHECKS)/floorplan/ring_west.odb $(LAYOUT) tests/cases/floorplan_ring_west.tcl \
		> $(CHECKS)/floorplan/ring_west_make.log 2>&1 || { tail -5 $(CHECKS)/floorplan/ring_west_make.log; exit 1; }
	@if CHECK_INPUT=$(CHECKS)/floorplan/ring_west.odb $(LAYOUT) scripts/check_floorplan.tcl > $(CHECKS)/floorplan/ring_west.log 2>&1; then \
		echo "the floorplan check passed a west ring pin"; exit 1; fi
	@grep 'FAIL  every pin stands on its edge: ring_in_valid on the west edge, planned north' $(CHECKS)/floorplan/ring_west.log

# Scan chains, clock trees, routing and ECO
# Each stage starts from the database of the one before it, and the shift
# constraints count from the clock tree on.
# A speed grade may end in routed stages of its own, the last named 12_eco.
ECO_STAGES ?= 12_eco:eco
CLOSURE_STAGES := 8_scan_stitch:scan_stitch 9_cts:cts 10_global_route:global_route \
	11_detail_route:detail_route $(ECO_STAGES)

define closure_stage
$(KEYS)/$(1).key: $(2) FORCE
	$$(call content_key,$(2) flow/$(3).tcl $(CLOSURE_LIB),$(THREADS) $(TX_PERIOD_PS))

$(BUILD)/$(1).odb: $(KEYS)/$(1).key
	@mkdir -p $(LOGS)
	@date +"$(1) started %T"
	STAGE_INPUT=$(notdir $(basename $(2))) STAGE_NAME=$(1) $$(LAYOUT) flow/$(3).tcl > $(LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(LOGS)/$(1).log; exit 1; }
	@date +"$(1) finished %T"
endef

$(foreach stage,$(CLOSURE_STAGES),\
	$(eval $(call closure_stage,$(word 1,$(subst :, ,$(stage))),$(previous),$(word 2,$(subst :, ,$(stage)))))\
	$(eval previous := $(BUILD)/$(word 1,$(subst :, ,$(stage))).odb))

scan: $(BUILD)/8_scan_stitch.odb
cts: $(BUILD)/9_cts.odb
route: $(BUILD)/11_detail_route.odb
eco: $(BUILD)/12_eco.odb

# Final database, netlist and GDS
# FINAL_SOURCE=eco takes the final database of a metal change instead, whose
# own rules build it, so that the views, pictures and checks below serve it.
FINAL_SOURCE ?= flow
ifeq ($(FINAL_SOURCE),flow)
$(KEYS)/final.key: $(BUILD)/12_eco.odb FORCE
	$(call content_key,$(BUILD)/12_eco.odb flow/final.tcl $(CLOSURE_LIB),$(THREADS) $(TX_PERIOD_PS))

$(FINAL)/final.def: $(KEYS)/final.key
	@mkdir -p $(LOGS) $(FINAL)
	$(LAYOUT) flow/final.tcl > $(LOGS)/final.log 2>&1 || { tail -20 $(LOGS)/final.log; exit 1; }
endif

$(FINAL)/final.gds: $(FINAL)/final.def flow/stream_gds.py
	$(PYTHON) flow/stream_gds.py $(PLATFORM_DIR) $< $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# Pictures of the final layout
# The placement picture colours the cells by unit and shows the memories,
# halos, lane strips and pins, and the routed picture the upper metals.
# Copy both into runs/ when a run is recorded.
PICTURES := $(BUILD)/pictures

$(PICTURES)/shapes.csv: $(FINAL)/final.def flow/picture_shapes.tcl
	@mkdir -p $(LOGS) $(PICTURES)
	$(LAYOUT) flow/picture_shapes.tcl > $(LOGS)/picture_shapes.log 2>&1 || { tail -20 $(LOGS)/picture_shapes.log; exit 1; }

$(PICTURES)/placement.png $(PICTURES)/routed.png &: $(PICTURES)/shapes.csv $(FINAL)/final.gds flow/pictures.py
	$(PYTHON) flow/pictures.py $(PLATFORM_DIR) $(PICTURES)/shapes.csv $(FINAL)/final.gds $(PICTURES) > $(LOGS)/pictures.log 2>&1 \
		|| { tail -20 $(LOGS)/pictures.log; exit 1; }
	@grep '^wrote' $(LOGS)/pictures.log

pictures: $(PICTURES)/placement.png $(PICTURES)/routed.png

final: $(FINAL)/final.gds pictures

# Hand-off views of the final database
# Each corner's SPEF and timing model come from a session that loads only
# that corner. The chip constraints of each mode are written from the mode's
# own constraints and the reference arrivals measured at both corners. The
# small text views are committed in handoff/, and the sign-off command holds
# them equal to the ones built here.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
HANDOFF_SCAN ?= flow/handoff_scan.tcl
HANDOFF_SCRIPTS := flow/handoff_abstract.tcl flow/handoff_timing.tcl flow/handoff_constraints.tcl flow/handoff_sdc.tcl \
	flow/handoff_scan.tcl flow/scan_trace.tcl scripts/clock_report.tcl $(filter-out flow/handoff_scan.tcl,$(HANDOFF_SCAN))
HANDOFF_COMMITTED := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(word 1,$(subst :, ,$(mode))).sdc)
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).v $(HANDOFF_COMMITTED) \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef) \
	$(DESIGN)_clocks.txt $(DESIGN)_scan.txt $(DESIGN)_scan_chains.csv
HANDOFF_LIBERTY_LIMIT := 4000000

$(KEYS)/handoff.key: $(FINAL)/final.gds FORCE
	$(call content_key,$(FINAL)/final.odb $(FINAL)/final.v $(FINAL)/final.gds $(HANDOFF_SCRIPTS) $(FLOW_LIB) $(FUNC_SDC) $(SHIFT_SDC),$(THREADS) $(TX_PERIOD_PS))

$(HANDOFF)/views.txt: $(KEYS)/handoff.key
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(LOGS) $(BUILD)/reports
	cp $(FINAL)/final.gds $(HANDOFF)/$(DESIGN).gds
	{ echo "// Zenith-ICAL final netlist, copied by make handoff from the final layout"; cat $(FINAL)/final.v; } \
		> $(HANDOFF)/$(DESIGN).v
	$(LAYOUT) flow/handoff_abstract.tcl > $(LOGS)/handoff_abstract.log 2>&1 || { tail -20 $(LOGS)/handoff_abstract.log; exit 1; }
	@grep '^Wrote ' $(LOGS)/handoff_abstract.log
	@for corner in $(HANDOFF_CORNERS); do \
		echo "timing views at $$corner"; \
		HANDOFF_CORNER=$$corner $(LAYOUT) flow/handoff_timing.tcl > $(LOGS)/handoff_$$corner.log 2>&1 \
			|| { tail -20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
		grep '^Wrote ' $(LOGS)/handoff_$$corner.log; \
	done
	@for entry in $(HANDOFF_MODES); do \
		mode=$${entry%%:*}; \
		for corner in $(HANDOFF_CORNERS); do \
			echo "reference arrivals of $$mode mode at $$corner"; \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner SDC_FILE=$${entry#*:} $(LAYOUT) flow/handoff_constraints.tcl \
				> $(LOGS)/handoff_$${mode}_$$corner.log 2>&1 || { tail -20 $(LOGS)/handoff_$${mode}_$$corner.log; exit 1; }; \
		done; \
		tclsh flow/handoff_sdc.tcl $$mode $${entry#*:} $(BUILD)/reports $(HANDOFF)/$(DESIGN)_$$mode.sdc || exit 1; \
	done
	@echo "clock trees"
	@for corner in $(HANDOFF_CORNERS); do \
		CLOCK_DB=$(FINAL)/final.odb CLOCK_CORNER=$$corner CLOCK_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
			CLOCK_REPORT=$(BUILD)/reports/handoff_clocks_$$corner.txt \
			$(LAYOUT) scripts/clock_report.tcl > $(LOGS)/handoff_clocks_$$corner.log 2>&1; \
		grep '^CLOCK REPORT' $(LOGS)/handoff_clocks_$$corner.log \
			&& test -s $(BUILD)/reports/handoff_clocks_$$corner.txt || { tail -20 $(LOGS)/handoff_clocks_$$corner.log; exit 1; }; \
	done
	@{ echo "Zenith-ICAL clock trees, generated by scripts/clock_report.tcl (make handoff) from the final layout"; \
		for corner in $(HANDOFF_CORNERS); do echo; cat $(BUILD)/reports/handoff_clocks_$$corner.txt; done; } \
		> $(HANDOFF)/$(DESIGN)_clocks.txt
	$(LAYOUT) $(HANDOFF_SCAN) > $(LOGS)/handoff_scan.log 2>&1 || { tail -20 $(LOGS)/handoff_scan.log; exit 1; }
	@grep '^Wrote ' $(LOGS)/handoff_scan.log
	@cd $(HANDOFF) && ls -l $(HANDOFF_VIEWS) > views.txt

# Check that every view is there, holds something and names no tool
# A failed check drops the list, so that the next call writes the views again.
handoff: $(HANDOFF)/views.txt
	@status=0; for view in $(HANDOFF_VIEWS); do \
		test -s $(HANDOFF)/$$view || { echo "hand-off view $$view is missing or empty"; status=1; }; \
	done; \
	for view in $(HANDOFF_VIEWS); do \
		! grep -q -a -i -E '$(SYNTHESIS_TOOL)|$(LAYOUT_TOOL)|$(SIMULATION_TOOL)|$(EQUIVALENCE_TOOL)' $(HANDOFF)/$$view \
			|| { echo "hand-off view $$view names a tool"; status=1; }; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
		test $$(stat -c %s $(HANDOFF)/$(DESIGN)_$$corner.lib) -le $(HANDOFF_LIBERTY_LIMIT) \
			|| { echo "timing model at $$corner is over $(HANDOFF_LIBERTY_LIMIT) bytes"; status=1; }; \
	done; \
	test $$status = 0 || { rm -f $<; exit 1; }
	@echo "hand-off views in $(HANDOFF):"
	@cat $<

# Hold the committed views to the ones just built
handoff-commit: handoff
	@mkdir -p handoff
	@for view in $(HANDOFF_COMMITTED); do cp $(HANDOFF)/$$view handoff/$$view; done
	@ls -l $(addprefix handoff/,$(HANDOFF_COMMITTED))

# Abstract views against flat timing
# The check reads the abstract and a timing model into a top of its own,
# times every port through the model at SS (setup) and FF (hold), and
# compares each with flat timing of the final layout. It must then fail on
# a model with one arc slowed and on an abstract with one pin moved.
ABSTRACT = $(CHECKS)/abstract
ABSTRACT_VIEWS ?= $(HANDOFF)
CHECK_ABSTRACT = ABSTRACT_VIEWS=$(1) ABSTRACT_OUT=$(2) ABSTRACT_DB=$(FINAL)/final.odb ABSTRACT_TOP=$(2)/chip.v \
	ABSTRACT_MODEL=$(2) ABSTRACT_FLAT=$(ABSTRACT)
define abstract_case
	$(CHECK_ABSTRACT) ABSTRACT_ROLE=structure tclsh scripts/check_abstract.tcl && \
	for corner in $(HANDOFF_CORNERS); do \
		$(CHECK_ABSTRACT) ABSTRACT_ROLE=model ABSTRACT_CORNER=$$corner $(LAYOUT) scripts/check_abstract.tcl \
			> $(2)/model_$$corner.log 2>&1 || { tail -5 $(2)/model_$$corner.log; exit 1; }; \
		grep '^check_abstract' $(2)/model_$$corner.log; \
	done && \
	$(CHECK_ABSTRACT) ABSTRACT_ROLE=compare tclsh scripts/check_abstract.tcl
endef

check-abstract: handoff
	@rm -rf $(ABSTRACT) && mkdir -p $(ABSTRACT)
	@echo "flat timing of the final layout"
	@for corner in $(HANDOFF_CORNERS); do \
		$(call CHECK_ABSTRACT,$(HANDOFF),$(ABSTRACT)) ABSTRACT_ROLE=flat ABSTRACT_CORNER=$$corner \
			$(LAYOUT) scripts/check_abstract.tcl > $(ABSTRACT)/flat_$$corner.log 2>&1 \
			|| { tail -5 $(ABSTRACT)/flat_$$corner.log; exit 1; }; \
		grep '^check_abstract' $(ABSTRACT)/flat_$$corner.log; \
	done
	@echo "hand-off views in $(ABSTRACT_VIEWS)"
	@$(call abstract_case,$(ABSTRACT_VIEWS),$(ABSTRACT))
	@tclsh tests/cases/abstract_bad_views.tcl $(ABSTRACT_VIEWS) $(ABSTRACT)/bad_arc $(ABSTRACT)/bad_edge
	@echo "bad case: the dac_data[0] arc 25% slower (must fail on dac_data)"
	@{ $(call abstract_case,$(ABSTRACT)/bad_arc,$(ABSTRACT)/bad_arc); } > $(ABSTRACT)/bad_arc.log 2>&1 \
		&& { cat $(ABSTRACT)/bad_arc.log; echo "abstract check passed a slowed arc"; exit 1; } || true
	@grep -E '^dac_data .*FAIL$$' $(ABSTRACT)/bad_arc.log && grep '^ABSTRACT CHECK FAIL' $(ABSTRACT)/bad_arc.log \
		|| { cat $(ABSTRACT)/bad_arc.log; echo "abstract check failed the slowed arc for another reason"; exit 1; }
	@echo "bad case: tx_data[0] on the east edge (must fail on its edge)"
	@{ $(call abstract_case,$(ABSTRACT)/bad_edge,$(ABSTRACT)/bad_edge); } > $(ABSTRACT)/bad_edge.log 2>&1 \
		&& { cat $(ABSTRACT)/bad_edge.log; echo "abstract check passed a moved pin"; exit 1; } || true
	@grep -F 'pin tx_data[0] is on the east edge, planned west' $(ABSTRACT)/bad_edge.log \
		&& grep '^ABSTRACT CHECK FAIL' $(ABSTRACT)/bad_edge.log \
		|| { cat $(ABSTRACT)/bad_edge.log; echo "abstract check failed the moved pin for another reason"; exit 1; }
	@echo "abstract check: pass, and both bad cases fail"

# Bump map and static drop of the final database
$(BUILD)/reports/ir_drop.txt: $(FINAL)/final.def flow/bump_map.tcl
	$(LAYOUT) flow/bump_map.tcl > $(LOGS)/bump_map.log 2>&1 || { tail -20 $(LOGS)/bump_map.log; exit 1; }
	@grep -E '^(==|Percentage)' $@

ir: $(BUILD)/reports/ir_drop.txt

# Hold the flow's own reports to the open-item list
check-flow:
	tclsh scripts/check_flow.tcl $(BUILD) signoff/pending

# Project checks on the layout
# They take the final database once the flow is through, and the newest
# stage's before that. A stage whose inputs kept their content keeps its
# old date, so the dates alone can rank an early stage above the final
# one. LAYOUT_DB=FILE names another.
CHECKS := build/scripts$(if $(filter-out build/$(DESIGN),$(BUILD)),/$(notdir $(BUILD)))
CHECK_KEYS := $(CHECKS)/keys
FLOORPLAN_DB := $(BUILD)/2_floorplan.odb
ifndef LAYOUT_DB
LAYOUT_DB := $(firstword $(wildcard $(BUILD)/final/final.odb) $(shell ls -t $(BUILD)/[0-9]*_*.odb 2>/dev/null))
endif
LAYOUT_STAGE := $(notdir $(basename $(LAYOUT_DB)))
LAYOUT_SPEF ?= $(firstword $(wildcard $(basename $(LAYOUT_DB)).spef $(dir $(LAYOUT_DB))../$(LAYOUT_STAGE).spef))
LAYOUT_CHAINS ?= $(dir $(LAYOUT_DB))scan_chains.csv
CLOCK_LIMITS = $(CLOCK_TX_INSERTION_PS) $(CLOCK_DIV_INSERTION_PS) $(CLOCK_SKEW_PS) $(CLOCK_CROSSING_SKEW_PS)
AREA_LIMITS = $(AREA_UTILIZATION_PCT) $(AREA_UTILIZATION_TOLERANCE_PCT) $(AREA_OUTLINE_TOLERANCE_PCT) $(AREA_SLVT_PCT)

define need_layout
@test -f "$(LAYOUT_DB)" || { echo "no layout database in $(BUILD)"; exit 1; }
endef

# Run a check, show its output, and keep it only if it passes
define keep_if_passed
@mkdir -p $(@D)
@{ $(1); echo $$? > $@.status; } 2>&1 | tee $@.new
@test "$$(cat $@.status)" = 0 && mv $@.new $@
endef

.PHONY: clock-report area-report check-spares scan-sim equiv

# Netlist of the layout
$(CHECK_KEYS)/netlist.key: FORCE
	$(need_layout)
	$(call content_key,$(LAYOUT_DB) scripts/write_netlist.tcl,$(LAYOUT_DB))

$(CHECKS)/netlist.v: $(CHECK_KEYS)/netlist.key
	NETLIST_DB=$(LAYOUT_DB) NETLIST_OUT=$@ $(LAYOUT) scripts/write_netlist.tcl > $(CHECKS)/netlist.log 2>&1 \
		|| { tail -20 $(CHECKS)/netlist.log; exit 1; }

# Clock tree figures, one corner a session
$(CHECK_KEYS)/clock_report.key: FORCE
	$(need_layout)
	$(call content_key,$(LAYOUT_DB) $(LAYOUT_SPEF) scripts/clock_report.tcl flow/settings.tcl $(FUNC_SDC),$(LAYOUT_DB) $(CLOCK_LIMITS))

$(CHECKS)/clock_report.txt: $(CHECK_KEYS)/clock_report.key
	$(call keep_if_passed,status=0; for corner in ss ff; do \
		CLOCK_DB=$(LAYOUT_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(LAYOUT_SPEF) CLOCK_REPORT=$(CHECKS)/clock_$$corner.txt \
			$(LAYOUT) scripts/clock_report.tcl > $(CHECKS)/clock_$$corner.log 2>&1 || status=1; \
		grep -vE '^(read |generated-by|\[INFO)' $(CHECKS)/clock_$$corner.log; \
	done; test $$status = 0)

clock-report: $(CHECKS)/clock_report.txt
	@grep -h '^CLOCK REPORT' $<

# Utilization at the floorplan and now, outline and SLVT share
$(CHECK_KEYS)/area_report.key: FORCE
	$(need_layout)
	$(call content_key,$(FLOORPLAN_DB) $(LAYOUT_DB) scripts/area_report.tcl flow/settings.tcl,$(LAYOUT_DB) $(AREA_LIMITS))

$(CHECKS)/area_report.txt: $(CHECK_KEYS)/area_report.key
	$(call keep_if_passed,status=0; for run in floorplan:$(FLOORPLAN_DB) final:$(LAYOUT_DB); do \
		AREA_ROLE=$${run%%:*} AREA_DB=$${run#*:} $(LAYOUT) scripts/area_report.tcl > $(CHECKS)/area_$${run%%:*}.log 2>&1 || status=1; \
		grep -vE '^(read |generated-by|\[INFO)' $(CHECKS)/area_$${run%%:*}.log; \
	done; test $$status = 0)

area-report: $(CHECKS)/area_report.txt
	@grep -h '^AREA REPORT' $<

# Spare cells against the record of the spare stage
# The same database must then fail with one spare deleted and another
# spare's output driving a working flop.
SPARE_RECORD := $(BUILD)/spare_cells.csv
CHECK_SPARES = SPARE_DB=$(LAYOUT_DB) SPARE_RECORD=$(SPARE_RECORD) SPARE_CHAINS=$(LAYOUT_CHAINS) $(LAYOUT) scripts/check_spares.tcl

check-spares:
	$(need_layout)
	@mkdir -p $(CHECKS)
	@$(CHECK_SPARES) > $(CHECKS)/spares.log 2>&1; status=$$?; \
		grep -E '^(check_spares|pass|FAIL|SPARE CHECK)' $(CHECKS)/spares.log; exit $$status
	@echo "bad case: one spare deleted and one spare output connected (must fail)"
	@SPARE_EDIT=tests/cases/spare_cells_bad.tcl $(CHECK_SPARES) > $(CHECKS)/spares_bad.log 2>&1 \
		&& { cat $(CHECKS)/spares_bad.log; echo "spare check passed a bad layout"; exit 1; } || true
	@grep -F 'spare_0_0_nand2 is missing' $(CHECKS)/spares_bad.log && grep -F 'spare_0_1_inv/Y drives' $(CHECKS)/spares_bad.log \
		&& grep '^SPARE CHECK FAIL' $(CHECKS)/spares_bad.log \
		|| { cat $(CHECKS)/spares_bad.log; echo "spare check failed the bad layout for another reason"; exit 1; }
	@echo "spare check: pass, and the bad case fails"

# Scan shift through every chain, and through a netlist with one link cut
$(CHECK_KEYS)/cut_link.key: FORCE
	$(need_layout)
	$(call content_key,$(LAYOUT_DB) $(LAYOUT_CHAINS) scripts/write_netlist.tcl tests/cases/scan_cut_link.tcl,$(LAYOUT_DB))

$(CHECKS)/cut_link.v: $(CHECK_KEYS)/cut_link.key
	NETLIST_DB=$(LAYOUT_DB) NETLIST_OUT=$@ NETLIST_EDIT=tests/cases/scan_cut_link.tcl SCAN_CHAINS=$(LAYOUT_CHAINS) \
		$(LAYOUT) scripts/write_netlist.tcl > $(CHECKS)/cut_link.log 2>&1 || { tail -20 $(CHECKS)/cut_link.log; exit 1; }

$(CHECK_KEYS)/scan_sim.key: $(CHECKS)/netlist.v $(CHECKS)/cut_link.v FORCE
	$(call content_key,$(CHECKS)/netlist.v $(CHECKS)/cut_link.v $(LAYOUT_CHAINS) scripts/run_scan_sim scripts/scan_shift_tb.sv tools/gate_sim.sh $(wildcard sim/fake*.sv),)

$(CHECKS)/scan_sim.txt: $(CHECK_KEYS)/scan_sim.key
	$(call keep_if_passed,scripts/run_scan_sim $(CHECKS)/netlist.v $(CHECKS)/cut_link.v $(LAYOUT_CHAINS) $(CHECKS)/scan_sim)

scan-sim: $(CHECKS)/scan_sim.txt
	@tail -1 $<

# Equivalence of the layout netlist to the RTL
$(CHECK_KEYS)/equiv.key: $(CHECKS)/netlist.v FORCE
	$(call content_key,$(CHECKS)/netlist.v $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/equiv_synth.tcl tools/equiv.sh,$(ENGINES) $(SYNTH_EFFORT))

$(CHECKS)/equiv.txt: $(CHECK_KEYS)/equiv.key
	$(call keep_if_passed,tools/equiv.sh $(CHECKS)/netlist.v $(CHECKS)/equiv)

equiv: $(CHECKS)/equiv.txt
	@tail -1 $<

clean:
	rm -rf $(BUILD)
