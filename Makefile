# Zenith-ICAL build

DESIGN := zenith_ical
ENGINES ?= 16
THREADS ?= 8
SYNTH_EFFORT ?= medium
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD := build/$(DESIGN)
KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs
RTL_FILES ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
FUNC_SDC := constraints/func.sdc
FLOW_LIB := flow/common.tcl flow/settings.tcl

include tools/tools.mk

export PLATFORM_DIR THREADS ENGINES SYNTH_EFFORT
export DESIGN_TOP := $(DESIGN)
export RTL_FILES
export SDC_FILE := $(FUNC_SDC)
export BUILD_DIR := $(BUILD)
export SYNTH_NETLIST := $(BUILD)/synth/synth.v
export SYNTH_REPORTS := $(BUILD)/synth
export NETLIST := $(SYNTH_NETLIST)

.PHONY: all synth floorplan place check-floorplan clean FORCE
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
	$(call content_key,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(ENGINES) $(SYNTH_EFFORT) $(RTL_FILES))

$(SYNTH_NETLIST): $(KEYS)/synth.key
	@mkdir -p $(LOGS)
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(SYNTH_REPORTS)/unit_cells.txt

synth: $(SYNTH_NETLIST)

# Layout stages, each from the database of the one before
LAYOUT_STAGES := 1_setup:setup 2_floorplan:floorplan 3_power_grid:power_grid 4_scan:scan \
	5_global_place:global_place 6_repair:repair 7_detail_place:detail_place

define layout_stage
$(KEYS)/$(1).key: $(2) FORCE
	$$(call content_key,$(2) flow/$(3).tcl $(FLOW_LIB) $(FUNC_SDC),$(THREADS))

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
	$(call content_key,$(BUILD)/7_detail_place.odb flow/report.tcl $(FLOW_LIB) $(FUNC_SDC),)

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

clean:
	rm -rf $(BUILD)
