R21: the low-power derivative (release 1.4)
===========================================

Release 1.4 is release 1.1 with a clock gate in front of each of its 26
memory clock pins, enabled by the port's enable, and with the engines' fold
buffer reads held to the mid-cycle clk_div2 edge. This run measured where
release 1.1's power goes, built the derivative on release 1.1's outline,
and made its sign-off and release run from a clean checkout.

Where the power goes
--------------------

``make power-breakdown`` reads the sign-off's power table (its power check,
on the workload run with seed 1 at TT) with the stated memory power of the
limits, and gives the cells that synthesis named the unit that they feed in
the final netlist. Release 1.1 is R20's sign-off of commit e36cc50, the
derivative the sign-off of this run.

.. list-table::
   :header-rows: 1

   * - Cell class (mW)
     - Release 1.1
     - Release 1.4
     - Change
   * - memories: stated power
     - 26.00
     - 26.00
     - 0
   * - memories: leakage
     - 1.80
     - 1.80
     - 0
   * - memories: pins (internal and switching)
     - 29.78
     - 4.56
     - -25.22
   * - registers
     - 20.11
     - 20.43
     - +0.32
   * - combinational
     - 13.31
     - 12.81
     - -0.50
   * - clock network (tree, unit and memory clock gates)
     - 6.90
     - 6.92
     - +0.02
   * - hold buffers
     - 0.73
     - 0.25
     - -0.48
   * - total
     - 98.63
     - 72.77
     - -25.86

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Release 1.1
     - Release 1.4
   * - u_despread
     - 31.28
     - 16.01
   * - lanes
     - 26.91
     - 26.31
   * - u_fold
     - 26.37
     - 17.76
   * - clock tree
     - 6.88
     - 6.87
   * - u_tracker
     - 4.60
     - 3.21
   * - u_txsum
     - 1.34
     - 1.39
   * - port buffers and the rest
     - 1.25
     - 1.22

``make lp-activity`` counts every memory clock pin's edges on the same run
(91.078 us). The kit's views charge 1.345 pJ on each rising and falling
edge, so the counts price the clock pins alone:

.. list-table::
   :header-rows: 1

   * - Pins (mW)
     - Plan, today
     - Measured, release 1.1
     - Enabled edges only
     - Measured, release 1.4
   * - 8 accumulators, read and write
     - 15.9
     - 15.33
     - 0.16
     - 0.16
   * - 4 fold buffers, write
     - 5.0
     - 4.90
     - 1.21
     - 1.21
   * - 4 fold buffers, read
     - 7.94
     - 7.94
     - 4.81
     - 2.97
   * - 2 tracker memories
     - 1.0
     - 1.55
     - 0.14
     - 0.14
   * - all 26
     - 29.8
     - 29.73
     - 6.33
     - 4.49

No group moved the plan's budget by more than 3 mW. The gates save
23.4 mW at the pins and the read phase 1.8 mW more; the sign-off's memory
pin power fell by 25.2 mW, the rest being data pins. Every gate passes
exactly its port's enabled edges. The hold repair on the routed layout
saved 0.5 mW in hold buffers. No further measure was taken: what remains
is the stated memory power and leakage, which cannot fall, and the lanes
and registers, which the workload keeps busy.

The derivative
--------------

``lp/clock_gates.patch`` and ``lp/read_phase.patch`` change a copy of
release 1.1's wrappers, the fold, despread and tracker units and the top
(``lp/README.rst``). The read qualifier is ``word_q[0]`` low, which holds
before every mid-cycle clk_div2 edge. In the layout each gate takes its
memory pin's leaf buffer place, one row below the memory, with ICGx8DC for
the leaves' BUFx12f, and the tree step taps it as it taps release 1.1's
leaves, judged at the memory pin (commit d2b953f). The settings fix release
1.1's outline, block the pin strips and repair hold only on the routed
layout, as the grade's do.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make lp-compare``: release 1.1's RTL and the derivative's side by
       side on the twelve bench runs
     - every output equal at 1,584,461 clk_tx and 107,414 clk_ring cycles;
       a gate enabled one cycle late stops the workload run
       (``ring_out_data``), and so does a wrong read phase (``trim_delay``)
   * - ``make lp-prove-wrappers``
     - the three gated wrappers equal release 1.1's from any equal start
       state; a read gate on the write enable differs in frame 1
   * - ``make prove-mutants-lp``
     - all six of release 1.1's survivors settled on the derivative's RTL
   * - ``make lp-outline``, ``make lp-abstract-cover``
     - die, 328 rows, 14 memories and 833 pins line for line; 831 pieces
       of metal in release 1.1's open strips, none outside its pin shapes
   * - ``make lp-checks`` (floorplan, area, spares, clock report, scan
       shift, equivalence, abstract checks, hold report, drop, path
       classes)
     - pass
   * - release 1.1, 1.2 and 1.3 rebuilt with the derivative in the tree
     - GDS and netlists equal the committed checksums

Timing and clocks
-----------------

Sign-off, worst slack setup / hold in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - +34.1 / +17.0
     - +119.0 / +12.7
     - +151.1 / +5.5
   * - shift
     - +523.3 / +14.5
     - +576.3 / +10.5
     - +604.8 / +3.4

The worst setup paths are lane adders (g_lane[14].u_lane.low_carry_q to
total_q[18] and [17] at +34.1 and +42.9 ps, g_lane[12] carry_high_q[0] to
total_q[18] at +45.1 ps). The worst hold paths are sample inputs in shift
at FF (tx_data[33], [62], [39] into the lane x_q registers at +3.4, +3.9
and +4.1 ps). The flow's own report and ``make hold-report`` put the
input ports at 8.4 ps or more in both modes; the difference from the
sign-off's figure was not traced. The path classes
(``make lp-path-classes``) give the worst of each class: lane stages
+33.3 ps, sample inputs +79.8 ps, north band into the lanes +35.9 ps,
memory pins +64.3 ps setup at SS, and scan links +8.1 ps hold at FF.

Clock figures from ``make lp-clock-report`` (memory pins counted as sinks):
insertion 307.8 ps (clk_tx), 283.9 ps (clk_div2) and 312.6 ps (clk_div4,
at an accumulator read pin) at SS, skew 35.6, 32.0 and 37.2 ps, crossing
skew 36.7 ps at most; at FF 19.7, 19.5 and 27.3 ps of skew. The sign-off's
worst clock slew is 24.6 ps against release 1.1's 29.0 ps.

``make memory-paths`` puts each memory's clock arrival beside its launch
and capture paths. At FF the fold buffers' pins arrive 4 to 9 ps before
release 1.1's, and the accumulators' and tracker memories' 14 to 25 ps
after. Their clocks come from the unit clock gates (clk_desp, clk_trk), and
the tap search reached those gates' outputs without bringing the memory
pins back to release 1.1's arrival, so the plan's aim of keeping each
memory pin's arrival is not met there. Hold repair covers it: the worst
hold into a memory is 8.8 ps at FF (u_despread.u_writer.hold_q[42] to
g_acc[7]'s wdata_in[49]) against release 1.1's 10.5 ps, the hold report's
memory class passes at 8 ps in both modes, and 833 hold buffers stand
against release 1.1's 3,290. The 26 gate enables were also timed to their
gates' clock pins in a session on the final layout at SS with the
extracted parasitics (not a project script): the worst is +579.1 ps, from
u_fold.word_q[0] to u_fold.u_buf1_lo's read gate.

Sign-off and release run
------------------------

From a clean clone of commit f67f5c9 with an empty build folder and an
empty HOME, at 8 threads on 24 and 25 December 2026, ``make lp-final
lp-views`` ran from 22:43 to 22:55 UTC, then release 1.1, its trim hold
change and the grade were rebuilt in the same tree (``make final handoff
trim-hold-base``, ``make trim-hold-layout trim-hold-handoff``, ``make
grade-1g6-views``) with their committed checksums, and ``make signoff-lp
SIGNOFF_ARGS=--record`` ran from 23:35 to 00:04 UTC, then the release run
(``signoff run signoff/zenith_ical_lp.toml -j 8 --release``) to 00:29 UTC,
which fails on the two open items alone. The clean
build's netlist, GDS and parasitics equal the checksums committed in
handoff/lp from the working tree.

.. code-block:: text

   OPEN  rebuilt      6 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 248 s
   PASS  clocks       19 of 19 items passed, 886 s
   PASS  power        4 of 4 items passed, 1007 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   PASS  equiv        6 of 6 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1102 s
   OPEN  mutants      1 of 2 items passed, 1275 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=72.774 period_ns=0.67797 setup_slack_ns=0.03409 hold_slack_ns=0.003392 ...
   SIGNOFF OPEN zenith_ical_lp (not signed off): 27 passed; open: mutants, rebuilt; not applicable: frozen, antenna, levels, faults, record
   make signoff-lp: every script passed; the SIGNOFF line above is the verdict

   SIGNOFF FAIL zenith_ical_lp (not signed off): 28 passed; failed: mutants, rebuilt; not applicable: frozen, antenna, levels, faults

The power goal passes at 72.77 mW against 80 mW (release 1.1: 98.63 mW).
The two open items are the derivative's rows of signoff/pending: the
mutant bar at 25 of 30 (83.3%, control 17 of 20), whose five survivors are
release 1.1's and are settled by ``make prove-mutants-lp``, which ran in
``make signoff-lp``; no mutant of a memory clock gate survived, and the
fold clock gate's test pin, a survivor in release 1.1, is caught. And the
derivative's own abstract, which differs from release 1.1's at 305 of 831
pins, while release 1.1's abstract, which the chip uses, covers its metal.
Coverage is 98.90% of lines and 98.27% of branches, and gate simulation
passes all 24 runs.

Drop
----

The static drop fell with the memory pin power: 1.61% on VDD and 1.51% on
VSS (release 1.1: 2.43% and 2.28%), both at u_fold.u_buf1_lo. Power and drop
rest on the memories' typical-only views and are estimates.

CI
--

CI runs ``make lp-compare`` and ``make lp-prove-wrappers``. On a clean
clone of commit 19b3f3c with an empty HOME and 8 threads, ``.ci/run`` passed
in 1,638 s (27.3 minutes), with the function checks and the block's flow
side by side (1,923 s on a8a0384, when they ran one after the other).

Not done
--------

- The path classes report the worst path of each class, not the three
  worst.
- The despread and tracker memory pins arrive later than release 1.1's, as
  above.
- The derivative's function checks of the sign-off command (lock, design,
  bench) are not in CI; its flow is not either, as for the grade.
