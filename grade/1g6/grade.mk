# Zenith-ICAL 1.6 GHz speed grade
# The grade is release 1.1's RTL laid out again at clk_tx = 625 ps on release
# 1.1's outline and pins. Its build folder holds its design description,
# synthesis, layout, views and checks; every target of the block's flow runs
# there as grade-1g6-TARGET.

GRADE_1G6 := build/$(DESIGN)_1g6
GRADE_1G6_DIR := grade/1g6
GRADE_1G6_PERIOD_PS := 625
GRADE_1G6_ECO := 12_1_hold:eco_hold 12_2_setup:eco_setup 12_3_hold:eco_hold 12_eco:eco_setup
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
