# Project checks and the sign-off run

SIM_MODELS := sim/ICGx2_ASAP7_75t_L.sv sim/AO22x2_ASAP7_75t_L.sv sim/fakeregfile_128x64.sv \
	sim/fakeregfile_64x64.sv sim/fakeram7_256x32.sv
ENGINE_LOG := build/checks/engines

.PHONY: check-engines model xcheck prove-mutants signoff signoff-function signoff-early ci

# Engine count (design review finding DR-2): 4 to 20 elaborate and 3 and
# 21 stop. A copy of the top with a default of 12 engines then runs the
# workload, since the testbench never overrides a parameter. ENGINE_TOP
# can name another top to check.
ENGINE_TOP ?= rtl/$(DESIGN).sv
ENGINE_RUN := $(ENGINE_LOG)/bench12

check-engines:
	@mkdir -p $(ENGINE_LOG)
	@for count in 4 12 19 20; do \
		echo "elaborate with ENGINES=$$count (must pass)"; \
		$(ELABORATE) --top $(DESIGN) -G ENGINES=$$count $(filter-out rtl/$(DESIGN).sv,$(RTL_FILES)) $(ENGINE_TOP) $(SIM_MODELS) \
			> $(ENGINE_LOG)/$$count.log 2>&1 \
			|| { tail -5 $(ENGINE_LOG)/$$count.log; echo "ENGINES=$$count failed"; exit 1; }; \
	done
	@for count in 3 21; do \
		echo "elaborate with ENGINES=$$count (must stop)"; \
		if $(ELABORATE) --top $(DESIGN) -G ENGINES=$$count $(filter-out rtl/$(DESIGN).sv,$(RTL_FILES)) $(ENGINE_TOP) $(SIM_MODELS) \
			> $(ENGINE_LOG)/$$count.log 2>&1; then \
			echo "ENGINES=$$count elaborated"; exit 1; fi; \
		grep -q "ENGINES must be 4 to 20" $(ENGINE_LOG)/$$count.log \
			|| { tail -5 $(ENGINE_LOG)/$$count.log; echo "ENGINES=$$count stopped for another reason"; exit 1; }; \
		grep -m 1 "ENGINES" $(ENGINE_LOG)/$$count.log; \
	done
	@mkdir -p $(ENGINE_RUN)
	@sed 's/parameter int ENGINES = [0-9]*/parameter int ENGINES = 12/' $(ENGINE_TOP) > $(ENGINE_RUN)/$(DESIGN).sv
	@grep -q "parameter int ENGINES = 12" $(ENGINE_RUN)/$(DESIGN).sv || { echo "no ENGINES default in $(ENGINE_TOP)"; exit 1; }
	@sed 's#^rtl/$(DESIGN).sv$$#$(ENGINE_RUN)/$(DESIGN).sv#' tb/design.f > $(ENGINE_RUN)/design.f
	@grep -v '^-f' tb/zenith_ical_tb.f > $(ENGINE_RUN)/bench.f
	@echo "build the testbench against a copy of the top with 12 engines"
	@bash -c '. tools/sim.sh && sim_build $(ENGINE_RUN)/obj zenith_ical_tb -f $(ENGINE_RUN)/design.f -f $(ENGINE_RUN)/bench.f'
	@echo "run the workload at 12 engines"
	@$(ENGINE_RUN)/obj/zenith_ical_tb +test=workload +seed=1 +period_ns=0.677966 > $(ENGINE_RUN)/workload.log 2>&1; \
		grep -E '^(FIGURE|BENCH)' $(ENGINE_RUN)/workload.log; \
		grep -q '^BENCH PASS' $(ENGINE_RUN)/workload.log || { grep -m 5 '^ERROR' $(ENGINE_RUN)/workload.log; echo "workload at 12 engines failed"; exit 1; }; \
		grep -q '^FIGURE engines 12$$' $(ENGINE_RUN)/workload.log || { echo "ENGINES does not read 12"; exit 1; }; \
		grep -q '^FIGURE estimate_cycles 5504$$' $(ENGINE_RUN)/workload.log || { echo "estimate period at 12 engines is not 5504 cycles"; exit 1; }
	@echo "engine count check: pass"

# Bad cases of the bench's read checks
# Each patch goes on a copy of the sources, and its run must fail with the
# message of the check that it aims at. It takes more than nine minutes, so
# CI leaves it out.
.PHONY: bench-bad-cases
bench-bad-cases:
	scripts/bench_bad_cases.sh $(CHECKS)

# Reference model alone: design review findings DR-5 and DR-6
model:
	scripts/run_model

# Four-state reset simulation: no control output unknown after reset
xcheck:
	scripts/run_xcheck

# Proofs of the mutants that the benches leave, and of one that the
# divider's output shows, which must be found
prove-mutants:
	scripts/prove_mutants

# Function checks of the sign-off command, as CI runs them
signoff-function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/function --only lock,design,bench,coverage,mutants

# Whole sign-off from a clean build
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures. The hand-off views are built first, because the sign-off
# command holds the committed ones equal to them. Release 1.1 and its trim
# hold change are built and judged one after the other, each with its own
# scripts and configuration, and so is the 1.6 GHz grade.
# Every script runs even when one fails, then the sign-off command, and the
# verdict covers both.
signoff:
	$(MAKE) final handoff
	$(MAKE) trim-hold-layout trim-hold-handoff trim-hold-synth
	$(MAKE) grade-1g6-final grade-1g6-views grade-1g6-design
	@status=0; \
	$(MAKE) -k clock-report area-report check-spares scan-sim equiv xcheck model check-engines check-abstract hold-report check-update-cycles prove-mutants || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k trim-hold-base trim-hold-pictures trim-hold-checks prove-mutants-trim-hold prove-trim-hold-base || status=1; \
	signoff run signoff/$(DESIGN)_trim_hold.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k grade-1g6-checks || status=1; \
	signoff run signoff/$(DESIGN)_1g6.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every script passed; the SIGNOFF lines above are the verdicts"; \
	else echo "make signoff: NOT signed off (see the lines above)"; fi; \
	exit $$status

# Early sign-off checks of constraints and taps on the placed layout, once
# the chains are stitched, so that the scan ports' constraints meet paths
signoff-early: $(BUILD)/8_scan_stitch.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/early --early $(BUILD)/8_scan_stitch.def

# What continuous integration runs
# The function checks and the block's flow share no files, so they run side
# by side, each in its own order, and the layout checks follow.
.PHONY: ci-function

ci: tools-check
	$(MAKE) -j 2 ci-function final
	$(MAKE) check-floorplan check-spares
	$(MAKE) signoff-early
	$(MAKE) check-flow
	$(MAKE) equiv
	$(MAKE) check-abstract hold-report
	@echo "ci: pass"

ci-function:
	$(MAKE) -j1 check-update-cycles lp-compare lp-prove-wrappers
	$(MAKE) -j1 signoff-function
	$(MAKE) -j1 trim-hold-function
	$(MAKE) -j1 grade-1g6-function
	$(MAKE) -j1 check-engines model xcheck prove-mutants

# Tracker update cycles
# A monitor bound into the tracker times every channel update of two bench
# runs against the specification's bound. The same logs are then checked
# against a bound one cycle below the worst update, which must fail.
UPDATE_BOUND ?= 768
UPDATE_LOG := build/checks/update_cycles
UPDATE_RUNS := workload:1 lag_search:11
UPDATE_LOGS := $(foreach run,$(UPDATE_RUNS),$(UPDATE_LOG)/$(firstword $(subst :, ,$(run))).log)

.PHONY: check-update-cycles

check-update-cycles:
	@mkdir -p $(UPDATE_LOG)
	@echo "build the testbench with the update monitor bound into the tracker"
	@bash -c '. tools/sim.sh && sim_build $(UPDATE_LOG)/obj zenith_ical_tb -j $(THREADS) -f tb/zenith_ical_tb.f tb/update_monitor.sv'
	@for run in $(UPDATE_RUNS); do \
		name=$${run%%:*}; seed=$${run##*:}; \
		echo "run $$name with seed $$seed"; \
		$(UPDATE_LOG)/obj/zenith_ical_tb +test=$$name +seed=$$seed +period_ns=0.677966 > $(UPDATE_LOG)/$$name.log 2>&1 \
			|| { tail -5 $(UPDATE_LOG)/$$name.log; echo "$$name stopped with an error"; exit 1; }; \
	done
	@echo "check every update against a bound of $(UPDATE_BOUND) cycles"
	@tclsh scripts/update_cycles.tcl $(UPDATE_BOUND) $(UPDATE_LOGS) > $(UPDATE_LOG)/summary.txt; \
		status=$$?; cat $(UPDATE_LOG)/summary.txt; exit $$status
	@worst=$$(sed -n 's/^FIGURE worst_update_cycles //p' $(UPDATE_LOG)/summary.txt | sort -n | tail -1); \
		below=$$((worst - 1)); \
		echo "check again against $$below cycles, below the worst update (must fail)"; \
		if tclsh scripts/update_cycles.tcl $$below $(UPDATE_LOGS) > $(UPDATE_LOG)/below.txt; then \
			echo "a bound of $$below cycles passed"; exit 1; fi; \
		grep -m 2 'over the bound' $(UPDATE_LOG)/below.txt \
			|| { tail -3 $(UPDATE_LOG)/below.txt; echo "the check failed for another reason"; exit 1; }; \
		grep '^update cycles' $(UPDATE_LOG)/below.txt
	@echo "update cycle check: pass"

# Hold margin by path class
# The worst hold path of each class (scan shift, memory pins, input ports,
# crossings, each clock) at FF, in each mode, held to the hold margin of the
# flow's settings. The same report must then fail against a margin above the
# worst slack.
HOLD_LOG = $(CHECKS)/hold

.PHONY: hold-report

hold-report: handoff
	@mkdir -p $(HOLD_LOG)
	@status=0; for mode in func shift; do \
		HOLD_MODE=$$mode HOLD_DB=$(FINAL)/final.odb HOLD_SPEF=$(HANDOFF)/$(DESIGN)_ff.spef \
			HOLD_REPORT=$(HOLD_LOG)/hold_$$mode.txt HOLD_PATHS_REPORT=$(HOLD_LOG)/hold_paths_$$mode.txt $(LAYOUT) scripts/hold_report.tcl > $(HOLD_LOG)/hold_$$mode.log 2>&1 || status=1; \
		grep -vE '^(read |generated-by|\[)' $(HOLD_LOG)/hold_$$mode.log; \
	done; test $$status = 0
	@worst=$$(sed -n 's/^scan shift[^0-9-]*\([-0-9.]*\).*/\1/p' $(HOLD_LOG)/hold_func.txt); \
		test -n "$$worst" || { echo "no scan shift line in $(HOLD_LOG)/hold_func.txt"; exit 1; }; \
		above=$$(awk -v worst=$$worst 'BEGIN {print worst + 0.5}'); \
		echo "report again against $$above ps, above the worst shift path (must fail)"; \
		if HOLD_MODE=func HOLD_DB=$(FINAL)/final.odb HOLD_SPEF=$(HANDOFF)/$(DESIGN)_ff.spef HOLD_MARGIN_PS=$$above \
			$(LAYOUT) scripts/hold_report.tcl > $(HOLD_LOG)/above.log 2>&1; then \
			echo "a margin of $$above ps passed"; exit 1; fi; \
		grep '^HOLD REPORT FAIL' $(HOLD_LOG)/above.log
	@echo "hold report: pass"

# Three worst endpoints of each class, by mode and corner
# Each session loads one corner. The final database is timed on the SPEF of
# that corner from its hand-off, where one is built, and any other database
# on its own SPEF, or on a placement estimate where it has none. Where the
# memory clock pins have gates of their own, their enables form a class.
# A class with fewer than three endpoints says so in its rows. The same
# session must then fail with a class that finds no path, and with its SPEF
# file missing.
PATH_CLASS_MODES := func shift
PATH_CLASS_CORNERS := ss ff
path_class_spef = $(or $(if $(filter $(abspath $(FINAL)/final.odb),$(abspath $(LAYOUT_DB))),$(wildcard $(HANDOFF)/$(DESIGN)_$(1).spef)),$(LAYOUT_SPEF))
PATH_CLASSES = CLASS_DB=$(LAYOUT_DB) $(LAYOUT) scripts/path_classes.tcl

define path_class_session
echo "$(1) mode at $(2), parasitics $(or $(call path_class_spef,$(2)),estimated from placement)"; \
rm -f $(CHECKS)/path_classes_$(1)_$(2).txt; \
CLASS_MODE=$(1) CLASS_CORNER=$(2) CLASS_SPEF=$(call path_class_spef,$(2)) CLASS_REPORT=$(CHECKS)/path_classes_$(1)_$(2).txt \
	$(PATH_CLASSES) > $(CHECKS)/path_classes_$(1)_$(2).log 2>&1 \
	&& grep '^PATH CLASSES DONE' $(CHECKS)/path_classes_$(1)_$(2).log \
	|| { status=1; tail -3 $(CHECKS)/path_classes_$(1)_$(2).log; };
endef

.PHONY: path-classes

path-classes:
	$(need_layout)
	@mkdir -p $(CHECKS)
	@echo "path classes of $(LAYOUT_DB)$(if $(TX_PERIOD_PS), with clk_tx at $(TX_PERIOD_PS) ps)"
	@status=0; \
	$(foreach mode,$(PATH_CLASS_MODES),$(foreach corner,$(PATH_CLASS_CORNERS),$(call path_class_session,$(mode),$(corner)))) \
	test $$status = 0
	@echo "bad case: a class of lane 16, which the block does not have (must fail)"
	@CLASS_MODE=func CLASS_CORNER=ss CLASS_SPEF=$(call path_class_spef,ss) CLASS_EXTRA=tests/cases/path_classes_no_lane.tcl \
		$(PATH_CLASSES) > $(CHECKS)/path_classes_no_lane.log 2>&1 \
		&& { tail -3 $(CHECKS)/path_classes_no_lane.log; echo "the path class report passed a class with no path"; exit 1; } || true
	@grep -F 'class lane 16 stages has no setup path' $(CHECKS)/path_classes_no_lane.log \
		&& grep '^PATH CLASSES FAIL' $(CHECKS)/path_classes_no_lane.log \
		|| { tail -5 $(CHECKS)/path_classes_no_lane.log; echo "the path class report failed for another reason"; exit 1; }
	@echo "bad case: a SPEF file that does not exist (must fail)"
	@CLASS_MODE=func CLASS_CORNER=ss CLASS_SPEF=$(CHECKS)/missing.spef \
		$(PATH_CLASSES) > $(CHECKS)/path_classes_no_spef.log 2>&1 \
		&& { tail -3 $(CHECKS)/path_classes_no_spef.log; echo "the path class report passed without its SPEF file"; exit 1; } || true
	@grep -F 'no file $(CHECKS)/missing.spef' $(CHECKS)/path_classes_no_spef.log \
		&& grep '^PATH CLASSES FAIL' $(CHECKS)/path_classes_no_spef.log \
		|| { tail -5 $(CHECKS)/path_classes_no_spef.log; echo "the path class report failed for another reason"; exit 1; }
	@echo "path classes: $(words $(foreach mode,$(PATH_CLASS_MODES),$(PATH_CLASS_CORNERS))) reports in $(CHECKS), and both bad cases fail"

# Power by unit and cell class
# From the power table of a sign-off run (POWER_RUN, its output folder) and
# the stated memory power of its limits. Cells that synthesis named itself
# take the unit that they feed in the final netlist. A table with a line cut
# short must then fail.
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml
POWER_LOG = $(CHECKS)/power

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(POWER_LOG)
	@echo "power of $(POWER_RUN) by unit and cell class"
	@$(PYTHON) scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_LIMITS) --netlist $(FINAL)/final.v \
		> $(POWER_LOG)/breakdown.txt 2>&1 || { cat $(POWER_LOG)/breakdown.txt; exit 1; }
	@cat $(POWER_LOG)/breakdown.txt
	@echo "bad case: a table with its last line cut short (must fail)"
	@head -n 1000 $(POWER_RUN)/power/instances.tsv | sed '$$ s/\t[^\t]*$$//' > $(POWER_LOG)/short.tsv
	@if $(PYTHON) scripts/power_breakdown.py $(POWER_LOG)/short.tsv $(POWER_LIMITS) > $(POWER_LOG)/short.log 2>&1; then \
		echo "the breakdown passed a table with a short line"; exit 1; fi
	@grep '^POWER BREAKDOWN FAIL' $(POWER_LOG)/short.log
	@echo "power breakdown: pass"

# Paths into and out of each memory
# For each memory, its clock arrivals and the worst setup and hold path
# into its input pins and out through its read data, in the functional mode
# at SS and at FF, on the final layout and its extracted parasitics. The
# report must then fail when it is told to expect one memory more.
MEMORY_LOG = $(CHECKS)/memory_paths

.PHONY: memory-paths

memory-paths: handoff
	@mkdir -p $(MEMORY_LOG)
	@status=0; for corner in ss ff; do \
		MEMORY_CORNER=$$corner MEMORY_DB=$(FINAL)/final.odb MEMORY_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
			MEMORY_REPORT=$(MEMORY_LOG)/memory_paths_$$corner.txt $(LAYOUT) scripts/memory_paths.tcl \
			> $(MEMORY_LOG)/memory_paths_$$corner.log 2>&1 || status=1; \
		grep -E '^MEMORY PATHS|^memory_paths: [^/]*$$' $(MEMORY_LOG)/memory_paths_$$corner.log; \
	done; test $$status = 0
	@echo "bad case: one memory more expected (must fail)"
	@if MEMORY_CORNER=ss MEMORY_COUNT=15 MEMORY_DB=$(FINAL)/final.odb MEMORY_SPEF=$(HANDOFF)/$(DESIGN)_ss.spef \
		$(LAYOUT) scripts/memory_paths.tcl > $(MEMORY_LOG)/bad.log 2>&1; then \
		echo "the memory path report passed with a memory missing"; exit 1; fi
	@grep -F '14 memories found, 15 expected' $(MEMORY_LOG)/bad.log && grep '^MEMORY PATHS FAIL' $(MEMORY_LOG)/bad.log
	@echo "memory paths: reports in $(MEMORY_LOG), and the bad case fails"

# Memory clock gate enables
# Every memory clock pin of the low-power derivative has a clock gate of its
# own, found from the pin. Each gate's enable is timed for setup and hold in
# both modes at SS and FF, one session each, on the final layout and its
# hand-off parasitics, and the four sessions are joined into one table. The
# derivative runs it as make lp-memory-gate-enables. Release 1.1 has no
# memory gates, so the target fails on its layout, which is also one of the
# bad cases, beside one gate more expected, a memory pin moved off its gate
# and an enable cut from its paths.
# The hand-off views are not a prerequisite, because their key holds the
# thread count and a run at other THREADS would lay the block out again.
# They must be built already (make handoff, or make lp-views).
MEMORY_GATES ?= 26
GATE_LOG = $(CHECKS)/memory_gates
GATE_SESSION = GATE_DB=$(FINAL)/final.odb GATE_COUNT=$(MEMORY_GATES) GATE_MODE=func GATE_CORNER=ss \
	GATE_SPEF=$(HANDOFF)/$(DESIGN)_ss.spef

define memory_gate_bad_case
@echo "bad case: $(1) (must fail)"
@if $(GATE_SESSION) $(2) $(LAYOUT) scripts/memory_gates.tcl > $(GATE_LOG)/$(3).log 2>&1; then \
	echo "the gate report passed $(1)"; exit 1; fi
@grep -F '$(4)' $(GATE_LOG)/$(3).log && grep '^MEMORY GATES FAIL' $(GATE_LOG)/$(3).log \
	|| { tail -3 $(GATE_LOG)/$(3).log; echo "the gate report failed $(1) for another reason"; exit 1; }
endef

.PHONY: memory-gate-enables

memory-gate-enables:
	@for file in $(FINAL)/final.odb $(HANDOFF)/$(DESIGN)_ss.spef $(HANDOFF)/$(DESIGN)_ff.spef; do \
		test -f $$file || { echo "no file $$file, which make handoff builds"; exit 1; }; \
	done
	@mkdir -p $(GATE_LOG) && rm -f $(GATE_LOG)/gates_*.txt
	@echo "memory clock gate enables of $(FINAL)/final.odb"
	@status=0; for mode in func shift; do for corner in ss ff; do \
		$(GATE_SESSION) GATE_MODE=$$mode GATE_CORNER=$$corner GATE_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
			GATE_REPORT=$(GATE_LOG)/gates_$${mode}_$$corner.txt $(LAYOUT) scripts/memory_gates.tcl \
			> $(GATE_LOG)/gates_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E '^(memory_gates|MEMORY GATES)' $(GATE_LOG)/gates_$${mode}_$$corner.log | grep -vE '^memory_gates: (setup|hold) '; \
	done; done; test $$status = 0
	@tclsh scripts/memory_gate_table.tcl $(GATE_LOG) $(GATE_LOG)/memory_gates.txt
	$(call memory_gate_bad_case,one gate more expected,GATE_COUNT=$$(($(MEMORY_GATES) + 1)),count,$(MEMORY_GATES) memory clock gates found)
	$(call memory_gate_bad_case,a memory clock pin moved off its gate,GATE_EDIT=tests/cases/memory_gate_bypassed.tcl,bypassed,1 of 26: u_fold.u_buf1_lo.u_macro/rclk)
	$(call memory_gate_bad_case,an enable with no timed path,GATE_SDC=tests/cases/memory_gate_false_path.sdc,false_path,u_fold.u_buf1_lo.u_rd_gate.u_cell/ENA has no setup path)
	@test -f $(RELEASED)/final/final.odb && test -f $(RELEASED)/handoff/$(DESIGN)_ss.spef \
		|| { echo "no final layout of release 1.1 in $(RELEASED) for the last bad case"; exit 1; }
	$(call memory_gate_bad_case,release 1.1's layout without memory gates,GATE_DB=$(RELEASED)/final/final.odb GATE_SPEF=$(RELEASED)/handoff/$(DESIGN)_ss.spef,release_1_1,memory clock pins with no clock gate of their own)
	@echo "memory gate enables: $(MEMORY_GATES) gates in $(GATE_LOG)/memory_gates.txt, and the four bad cases fail"
