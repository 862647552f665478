# Synthesis options of the 1.6 GHz speed grade
# tools/synth.tcl sources this file after the constraints, when the grade's
# make file names it in GRADE_SYNTH.

# Flops on SLVT
# Every register's clock-to-output and setup time counts on every path, so
# the flops take the fastest threshold voltage, at the same footprint. The
# ~13,200 flops are about 20% of the cells, inside the 32% SLVT share.
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_R DFFLQN*_ASAP7_75t_L DFFLQN*_ASAP7_75t_R}

# Derate
# The constraints lengthen late paths by 5% in layout; the estimate counts
# that too, so that logic is sized for it.
set_layout_estimate -figures {derate 0.05}
