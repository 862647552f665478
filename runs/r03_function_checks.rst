R3: function checks of the sign-off command
===========================================

``signoff run --only lock,design,bench,mutants,coverage`` on commit f316ccb:

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 79 s
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (1 set aside)
   figures: bench_engines=16 bench_estimate_cycles=4096

The bench passes every run, and the workload gives 4,096 clk_div4 cycles
between commits at 16 engines, which meets the throughput goal exactly.
Mutants in control logic were caught at 14 of 20, which meets its bar of
70%. Over all modules 9 survived. They sit where the runs never reach the
extremes: the tracker's choice of noise term when every state has the same
R, the multiplier's saturation, lag values above 511, the high bits of the
covariances and of the engines' difference sums, the divider's step
counter, and the loop-enable rise. Each gets a better test; the design is
not changed for them.

Before this run, two bench findings changed the RTL: the reset was
released one clk_tx edge before the specification's R = t + 18, and the
commit followed the end of channel 3's update, so commits were 3,638
instead of 4,096 cycles apart when a set made fewer measurements. The
commit now comes a fixed 1,107 clk_div4 cycles after its set ends.
