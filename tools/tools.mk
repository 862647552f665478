# Zenith-ICAL tool commands

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis reads its settings from the environment (see tools/synth.tcl)
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# Place and route runs one flow script and exits
LAYOUT = $(LAYOUT_TOOL) -exit

# Four-state simulation of a file list, and a Verilator build of the same
SIMULATE = $(SIMULATION_TOOL) sim
VERILATE = $(SIMULATION_TOOL) verilate

# Equivalence of a netlist to the RTL from a job file
PROVE = $(EQUIVALENCE_TOOL) --config

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATION_TOOL) $(EQUIVALENCE_TOOL); do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTHESIS_TOOL) --version | grep -q '^gatesyn 0\.19\.' || { echo "gatesyn is not 0.19"; exit 1; }
	@$(LAYOUT_TOOL) -version 2>&1 | grep -q '^0\.25\.' || { echo "laypnr is not 0.25"; exit 1; }
	@echo "tools present: $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATION_TOOL) $(EQUIVALENCE_TOOL)"

# Elaboration alone, for the engine-count check
ELABORATE = $(SIMULATION_TOOL) elab
