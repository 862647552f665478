# Low-power derivative: activity, side-by-side runs and wrapper proofs

LP_VERIFY := build/lp_verify

.PHONY: lp-activity lp-compare lp-prove-wrappers

# Memory clock pin activity on the workload
# A monitor bound into the memory wrappers counts each pin's clock edges and
# enabled edges, on release 1.1 and on the derivative, and the report prices
# them against the planned figures. Two bad logs must fail it.
lp-activity: lp-src
	@ACTIVITY_DIR=$(LP_VERIFY)/activity LP_SRC=$(LP_SRC) lp/verify/run_activity

# Release 1.1 and the derivative side by side on every bench run
# Every output is compared in every cycle. A gate enabled one cycle late and
# a read qualifier of the wrong phase must each stop a run.
lp-compare: lp-src
	@COMPARE_DIR=$(LP_VERIFY)/compare LP_SRC=$(LP_SRC) lp/verify/run_compare


# Each gated wrapper against release 1.1's, from any equal start state
# A wrapper whose read gate takes the write enable must differ.
lp-prove-wrappers: lp-src
	@PROOF_DIR=$(LP_VERIFY)/wrappers LP_SRC=$(LP_SRC) lp/verify/run_wrapper_proofs
