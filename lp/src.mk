# Low-power derivative, release 1.4
# The derivative is release 1.1 with a clock gate in front of every macro
# clock pin and the engines' fold buffer reads held to the mid-cycle
# clk_div2 edge. Its RTL is a set of patches on a copy of release 1.1's
# sources, so that release 1.1, the trim hold change and the 1.6 GHz grade
# build from the tree as before.

LP := build/$(DESIGN)_lp
LP_DIR := lp
LP_SRC := $(LP)/src
LP_KEYS := $(LP)/keys

# Both patches change the fold unit, so they apply in this order.
LP_PATCHES := $(LP_DIR)/clock_gates.patch $(LP_DIR)/read_phase.patch

.PHONY: lp-src

# Patched copy of the sources
# The released RTL, testbench, model and simulation models are copied and
# patched without fuzz, and the copy's design description names the copied
# files. A failed step removes the copy, so that the next call makes it again.
$(LP_KEYS)/src.key: FORCE
	$(call content_key,$(RELEASED_SOURCES) $(LP_PATCHES),)

$(LP_SRC)/design.json: $(LP_KEYS)/src.key
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp -r rtl tb model sim design.json $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
		echo "apply $$patch"; \
		patch -s -p1 --force --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || { rm -rf $(LP_SRC); exit 1; }; \
	done
	@sed -i -E 's#"(rtl|tb|model|sim)/#"$(LP_SRC)/\1/#g' $@
	@grep -q '"$(LP_SRC)/rtl/$(DESIGN).sv"' $@ \
		|| { rm -rf $(LP_SRC); echo "the patched design description names no patched top"; exit 1; }

lp-src: $(LP_SRC)/design.json
