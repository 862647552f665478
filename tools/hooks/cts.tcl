# Tree builder options of the layout tool

# Bound the skew
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# 30 ps leaves the rest of the 60 ps budget to routing and the memories.
lappend tree_options -max_skew 30

# Keep the clock mux and the gates single
# Without -no_gate_clones the builder copies the scan clock mux at the
# clk_tx root and resizes the copies, which splits the root that the divider
# gates must share with the main tree.
lappend tree_options -no_gate_clones
