# Zenith-ICAL low-power derivative
# Release 1.1's RTL with a clock gate at every memory clock pin, laid out
# again on release 1.1's outline and pins. The patched copy of the sources
# comes from lp/src.mk, and every target of the block's flow runs in the
# derivative's build folder as lp-TARGET.

LP_ECO := 12_1_hold:eco_hold 12_2_setup:eco_setup 12_3_hold:eco_hold 12_eco:eco_setup
LP_RTL ?= $(addprefix $(LP_SRC)/,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/lib/*.sv)))
LP_MAKE = BUILD=$(LP) GRADE_SETTINGS=$(LP_DIR)/settings.tcl RTL_FILES="$(LP_RTL)" ECO_STAGES="$(LP_ECO)"

.PHONY: signoff-lp

lp-%: lp-src
	@$(MAKE) --no-print-directory $(LP_MAKE) $*
