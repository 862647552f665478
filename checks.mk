# Project checks and the sign-off run

SIM_MODELS := sim/ICGx2_ASAP7_75t_L.sv sim/AO22x2_ASAP7_75t_L.sv sim/fakeregfile_128x64.sv \
	sim/fakeregfile_64x64.sv sim/fakeram7_256x32.sv
ENGINE_LOG := build/checks/engines

.PHONY: check-engines model xcheck bench-misses signoff signoff-function signoff-early ci

# Design review finding DR-2: only 4 to 20 engines elaborate
check-engines:
	@mkdir -p $(ENGINE_LOG)
	@for count in 4 12 19 20; do \
		echo "elaborate with ENGINES=$$count (must pass)"; \
		$(ELABORATE) --top $(DESIGN) -G ENGINES=$$count $(RTL_FILES) $(SIM_MODELS) > $(ENGINE_LOG)/$$count.log 2>&1 \
			|| { tail -5 $(ENGINE_LOG)/$$count.log; echo "ENGINES=$$count failed"; exit 1; }; \
	done
	@for count in 3 21; do \
		echo "elaborate with ENGINES=$$count (must stop)"; \
		if $(ELABORATE) --top $(DESIGN) -G ENGINES=$$count $(RTL_FILES) $(SIM_MODELS) > $(ENGINE_LOG)/$$count.log 2>&1; then \
			echo "ENGINES=$$count elaborated"; exit 1; fi; \
		grep -q "ENGINES must be 4 to 20" $(ENGINE_LOG)/$$count.log \
			|| { tail -5 $(ENGINE_LOG)/$$count.log; echo "ENGINES=$$count stopped for another reason"; exit 1; }; \
	done
	@echo "engine count check: pass"

# Reference model alone: design review findings DR-5 and DR-6
model:
	scripts/run_model

# Four-state reset simulation: no control output unknown after reset
xcheck:
	scripts/run_xcheck

# Testbench cases that fail and stay listed in signoff/pending
bench-misses:
	scripts/run_bench_misses

# Function checks of the sign-off command, as CI runs them
signoff-function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/function --only lock,design,bench,coverage,mutants

# Whole sign-off from a clean build
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
# Every script runs even when one fails, then the sign-off command, and the
# verdict covers both.
signoff:
	$(MAKE) final
	@status=0; \
	$(MAKE) -k clock-report area-report scan-sim equiv xcheck model check-engines || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every script passed; the SIGNOFF line above is the verdict"; \
	else echo "make signoff: NOT signed off (see the lines above)"; fi; \
	exit $$status

# Early sign-off checks of constraints and taps on the placed layout, once
# the chains are stitched, so that the scan ports' constraints meet paths
signoff-early: $(BUILD)/8_scan_stitch.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/early --early $(BUILD)/8_scan_stitch.def

# What continuous integration runs, in order
ci: tools-check
	$(MAKE) signoff-function
	$(MAKE) check-engines model xcheck
	$(MAKE) final
	$(MAKE) check-floorplan
	$(MAKE) signoff-early
	$(MAKE) check-flow
	$(MAKE) equiv
	@echo "ci: pass"
