R10: whole sign-off at 20 engines
=================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of the
frozen 20-engine RTL with the R9 layout. The flow rebuilt the same
database as R9 (the final DEF is identical at 8 threads).

First attempt (commit 99d542f). One check failed:

::

   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk_tx to clk_ring: no bound on the paths to u_ring.pipe_data_q[22]$_DFF_P_/SI

The 20-engine stitching starts chain 14 in the ring node, so scan_in[14]
reaches a clk_ring flop. Its input delay is taken against clk_tx, and the
func-mode false path on scan_in setup, which keeps the chain heads in the
lanes out of the sample budget, also overrode the one-period bound of the
clk_tx to clk_ring crossings. The false path now covers only the clk_tx
family. A first fix let the general crossing bound apply, and the flow then
reported -58.7 ps on that path, because the 340 ps sample budget is taken
from the mean clock arrival and the bound ignores the clock latency. Since
func mode never selects that pin, scan_in into clk_ring now has its own
bound of one clk_ring period, the budget of the ring ports, with its reason
in the constraints. The layout did not change.

Second attempt (commit aa9b734):

::

   PASS  constrained  19 of 19 items passed, 881 s
   PASS  clocks       19 of 19 items passed, 881 s
   PASS  ir           2 of 2 items passed, 1080 s
   OPEN  mutants      1 of 2 items passed, 1222 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 1383 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_engines=20 bench_estimate_cycles=3328 synth_cells=64446 die_area_um2=22341 ...
   SIGNOFF OPEN zenith_ical (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every script passed; the SIGNOFF line above is the verdict

The whole run took about 36 minutes with 8 threads, of which the flow took
6 and the sign-off command 23.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (16 engines)
     - R10 (20 engines)
   * - synthesized cells (sign-off count)
     - 58,650
     - 64,446
   * - die
     - 178.20 x 118.80 um
     - 183.06 x 122.04 um
   * - setup slack (worst mode and corner)
     - +17.1 ps
     - +37.4 ps
   * - hold slack
     - +5.3 ps
     - +6.6 ps
   * - worst slew at SS
     - 272 ps
     - 274 ps
   * - static IR drop VDD / VSS (estimate)
     - 2.33 / 1.77%
     - 2.43 / 2.28%
   * - power on the workload (estimate)
     - 95.2 mW
     - 98.8 mW
   * - estimate period
     - 4,096 cycles
     - 3,328 cycles
   * - mutants caught, all / control
     - 25 of 30 / 16 of 20
     - 24 of 30 / 17 of 20

Mutant bar. The draw over all modules catches 24 of 30 against 26. Of the
six survivors, five were traced at the RTL and change no output: the
measurement noise is also loaded in the cycle before its own load step and
then overwritten, the saturation compare cannot change when bit 16 flips,
the divider's step counter visits its states in another order and still
ends after 16 steps, the last flag of a transmit slot that never finishes
last comes early, and the write sequencer's busy flag drops one idle engine
clock edge after the last write. The sixth inverts the fold clock gate's
test pin, which lets the clock run and changes only power. The proof step
gives up on all six within its time limit, and three rounds of stronger
tests (R8 and two in this run's testbench) caught none, so the item stays
in signoff/pending. The control draw passes with 17 of 20.

``make handoff`` was run in the working build, whose final DEF is identical
to this run's, and wrote every view. The clean-clone CI run is not part of this record.
