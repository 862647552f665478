R11: chain ends by design, hold margin, hand-off views
=====================================================

Chain ends
----------

Up to R10 six scan chains ended on ring node flops, and the crossing check
needed a list of those tails, renewed by hand from the chain report after
every new placement. The stitching now keeps clk_ring flops out of chain
tails. Where a chain's ring node group would come last it goes first, and
the stitching stops with an error if a chain would still end on one
(specification, section Test). The rebuilt layout moves the ring group to
the head of six chains, with the same 32 chains of 412 to 413 flops and 99
lockup latches. The chain-end entry is gone from the configuration, and the
crossing check passes without it:

::

   PASS  crossings    7 of 7 items passed, 63 s
   PASS  constrained  19 of 19 items passed, 631 s
   PASS  exceptions   3 of 3 items passed, 631 s

Hold margin
-----------

The restitched layout, repaired to 5 ps of hold margin as before, ended at
+5.2 ps in the flow's FF report, on ring_in_data into the ring node's input
register. The release must keep the +6.6 ps that R10 measured, so hold is
now repaired to 8 ps, and the routed ECO round also runs when hold is below
that margin. The ECO's worst-slack helper started from zero and could never
report a positive slack, which is fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - restitched, 5 ps margin
     - R11, 8 ps margin
   * - flow setup at SS
     - +28.1 ps
     - +27.2 ps
     - +20.9 ps
   * - flow hold at FF
     - +6.4 ps
     - +5.2 ps
     - +8.3 ps
   * - sign-off setup / hold
     - +37.4 / +6.6 ps
     - not run
     - +31.9 / +8.3 ps

``make hold-report`` gives the worst FF hold path of each class in both
modes. The margin sits on the scan shift paths, the QN to SI links between
neighbouring flops, which the timer checks in both modes:

::

   class                                 slack  result  startpoint -> endpoint
   scan shift (SI and lockup inputs)       8.3  PASS    u_tracker.u_ctrl.u_div.divisor_q[4]$_DFFE_PP_/QN -> u_tracker.u_ctrl.u_div.bits_q[6]$_DFFE_PP_/SI
   memory input pins                      23.6  PASS    u_fold.sum_q[117]$_DFF_P_/QN -> u_fold.u_buf1_hi.u_macro/wdata_in[53]
   input ports to registers               11.2  PASS    obs_data[23] -> u_fold.obs_q[23]$_DFF_P_/D
   clk_tx to divided clocks               48.1  PASS    u_clocks.rst_div2_q$_DFF_P_/QN -> u_fold.wr_en_q$_DFF_P_/D
   divided clocks to clk_tx               57.7  PASS    g_lane[13].u_lane.staging_q[20]$_DFFE_PP_/QN -> g_lane[13].u_lane.gain_q[11]$_DFFE_PP_/D
   clk_tx to clk_tx                       16.3  PASS    g_lane[8].u_lane.booth_neg_q[5]$_DFF_P_/QN -> g_lane[8].u_lane.a2_sum_q[10]$_DFF_P_/D

Clock trees
-----------

The new stitching changed the tree. The clock report still passes at both
corners, with less room than R9 on clk_div2 and on the clk_tx and clk_div4
crossings:

.. list-table::
   :header-rows: 1

   * - Figure at SS (limit 60 ps)
     - R9
     - R11
   * - skew within clk_div2
     - 30.0 ps
     - 54.0 ps
   * - skew within clk_div4
     - 44.4 ps
     - 46.8 ps
   * - crossing skew clk_tx to clk_div4 / back
     - 49.8 / 49.7 ps
     - 57.4 / 58.7 ps

The clk_div2 spread comes from the fold memories' read clocks, which the
tree step now joins beside their leaf, because no buffer higher in the
tree stands nearer to the memories. A trial that also tried the row below
the memories from every tap brought clk_div2 to 32.2 ps, but the clk_tx to
clk_div4 crossings rose to 66.2 and 67.8 ps, over the limit, so it was not
kept.

Tracker update time
-------------------

``make check-update-cycles`` binds a monitor into the tracker for the
workload and lag_search runs and puts the update time on record: 718
cycles for an acquired channel with a window, 590 without, 260 for a
search, and 132 for a return to searching, against 768. It fails against a
bound one cycle below the worst.

Hand-off views
--------------

``make handoff`` now writes an abstract of 98 kB (pins by edge, M1 to M7
obstructed, the M8 and M9 straps as supply pins), timing models at SS and
FF (2.3 MB each, one corner a session, no port drivers), compact chip
constraints for each mode, the clock tree report and the scan report. The
abstract, both models and both constraint files are committed in handoff/
and held to the built ones by the sign-off command. ``make check-abstract``
times the port groups through the abstract and a model and compares them
with flat timing:

::

   tx_data      in   setup     55.57      55.5     +0.07       5.0  pass
   dac_data     out  setup     26.92     27.98     -1.06       5.0  pass
   obs_data     in   hold      11.35     11.59     -0.24       5.0  pass
   ABSTRACT CHECK PASS: 21 port group slacks within 5.0 ps of flat timing
   dac_data     out  setup      9.91     27.98    -18.07       5.0  FAIL
   check_abstract: pin tx_data[0] is on the east edge, planned west

The last two lines are the bad cases, a model with one arc 25% slower and
an abstract with one pin on the wrong edge. The models hold func mode only.

Mutant bar
----------

A mutants-only run of the sign-off command at patience 3, with its own
output folder, gave the same draw and result as R10: 24 of 30 (bar 26) and
17 of 20 (bar 14), in 390 s at 4 jobs. The proof logs of survivors 4, 5,
10, 12 and 15 are empty, since each proof is stopped by a CPU limit of 20 s
before it prints. The limit was 20 s at patience 3 and at 10. The log of
survivor 17 ends in a result, a satisfiable miter: that proof treats the
fold clock gate's output as an output, and the mutant changes it.

Mutant survivors by proof
-------------------------

``make prove-mutants`` settles each survivor on its own module, in 52 s on
4 threads. The equivalence tool proves a mutated module equal to the
unchanged one from reset where the registers may differ. Where it gave no
answer (the tracker sequencer, 554 s) or compared memory pins in every
cycle (the despread unit), a single-clock model of the unchanged RTL, with
each clock gate turned into an enable, carries assertions that ABC's PDR
proves.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Module
     - Method
     - Result
   * - 4, R noise loaded early
     - zenith_tracker_ctrl
     - assertions: the early value is never read before its own load
     - proved, 3 s
   * - 5, saturation bit 16
     - zenith_tracker_mul
     - module equivalence from reset
     - equal, 2 s
   * - 10, last flag of slot 3
     - zenith_tx_slot_sum
     - module equivalence with free inputs, then k-induction under the
       window sequencer's start chip rule, proved on zenith_fold_ctrl
     - differs with free inputs (slot 3 starting last), proved under the
       rule, 43 s in all
   * - 12, one idle engine clock edge
     - zenith_despread with its engine gates
     - assertions: the unit is idle at every edge the mutant drops
     - proved, under 1 s
   * - 15, divider count order
     - zenith_tracker_div
     - module equivalence from reset
     - equal, 3 s
   * - 17, fold gate test pin
     - zenith_fold with its gate
     - assertions: no register that holds state changes while the gate is
       shut, and every read follows open edges
     - proved, under 1 s
   * - 90, divider count bit 0 (a control case)
     - zenith_tracker_div
     - module equivalence from reset
     - differs, 1 s, as it must

What rests on argument rather than proof: the wiring that the start chip
rule needs (the arm rises only at chip 8, the phase equals chip[1:0], the
arm is low after reset) and the lag base limit of 960; for survivor 12, a
one-cycle reset at the dropped edge (the block holds its reset for many
cycles) and the word register that takes new data at that edge but is
reloaded before it is read. Registers without a reset start at zero in the
PDR models and free in the k-induction. The sign-off command still counts 24
of 30, so the bar stays open in signoff/pending with a reason that starts
with 'tool:'.
