R13: clock skew back under 50 ps
================================

Release 1.0 (R12) closed the clock report with less room than R9: 54.0 ps
within clk_div2 and 57.4 and 58.7 ps at the clk_tx and clk_div4 crossings,
at SS. This run finds why and rebuilds the trees so that every skew figure
is under 50 ps at both corners. The tree step of commit 73f43d8, with the
hook of 5fbfb75, ran from scan stitching to the final layout with 4 threads
on the R12 placement.

Cause
-----

Two changes lie between R9 and R12, the chain ends in the ring node and the
8 ps hold margin. Each was run alone on the other's flow:

.. list-table::
   :header-rows: 1

   * - Run (SS, ps)
     - Stitching
     - Hold margin
     - clk_div2
     - clk_div4
     - clk_tx > clk_div4
     - clk_div4 > clk_tx
   * - R10
     - R10
     - 5
     - 30.0
     - 44.4
     - 49.8
     - 49.7
   * - R10 stitching, R12 closure
     - R10
     - 8
     - 29.3
     - 44.6
     - 52.3
     - 48.5
   * - R12 stitching, 5 ps margin
     - R12
     - 5
     - 50.2
     - 45.1
     - 55.9
     - 58.9
   * - R12
     - R12
     - 8
     - 54.0
     - 46.8
     - 57.4
     - 58.7

The hold margin moves the figures by 2 to 3 ps. The stitching decides
them, though it changes only the clock sinks: six lockup latches now sit on
clk_ring instead of the clk_tx family, and 32 others change place in
their chains. The tree
builder answers that with a different tree, and two weaknesses of the tree
step showed in it.

The fold read clocks came early. The clk_div2 tree outside the fold gate
drives only nine registers, and its level-2 buffer moved from x = 125.5 to
114.6 um, no nearer to the fold memories than the register leaf. The step
therefore tried no buffer below the memories and joined each read clock
beside the leaf at x = 112 um, 60 to 100 um of wire from its pin. The
placement estimate put those pins at 279 to 307 ps, among the registers,
but it prices such clock wires at about twice their extracted delay, and
after routing they came 25 to 42 ps earlier:

::

   u_fold.u_buf0_hi.u_macro/rclk   CTS estimate 278.5 ps   routed 253.1 ps (R10: 277.5)
   u_fold.u_buf1_lo.u_macro/rclk   CTS estimate 306.9 ps   routed 264.8 ps (R10: 282.4)
   u_fold.sum_q[39]/CLK            routed 307.1 ps, the latest clk_div2 register

The crossings follow the divided trees, which come later than the main
tree. The divider gates hang on the first stage, which the builder holds as
built, so it balances the main tree and the trees behind the divider gates
apart, and those pass one or two clock gates more. In R12 the clk_tx
registers arrive at 259 to 287 ps and the clk_div4 registers at 285 to
332 ps. The builder padded the clk_div4 branch of the lanes with three
buffers on one spot, so g_lane[14].u_lane.staging_q[11] came at 327.4 ps
(R10: 298.3) against 268.7 ps at its clk_tx partner gain_q[2], and
u_despread.u_writer.count_q[0] at 330.2 ps against 272.8 ps at the reset
flop u_clocks.rst_div4_q. In R10 the worst pairs were 8 to 9 ps narrower,
by the draw of the same builder.

Fix
---

The clock tree step (flow/cts.tcl) now does three things after the builder:

- Its estimates foretell extraction from the kit's rules, through a hook of
  the layout tool (tools/hooks/forecast_estimates.tcl). With it the CTS
  estimate of the R12 fold read clocks is within 3 ps of the routed one.
- The memory clock pins that came off one clock net are joined as a group,
  each through a leaf buffer in the row below its memory, fed from any
  buffer of the nearest leaf's branch up to the root, directly or through
  one branch buffer. A try costs the spread it leaves over the clock's
  sinks plus the most it delays the later half of them, so that the load of
  the new leaves on a tree net counts.
- A chain of tree buffers ahead of the main head delays the main tree by
  the difference between the middles of the clk_tx and the divided register
  arrivals (one BUFx8, 30.1 ps of 29.7 wanted at SS).

::

   Memory clock pins on _014027_: 4 leaves behind a branch buffer between the memories from clknet_2_0_0__014027_, clk_div2 sinks at 277.5 to 305.7 ps, 0.0 ps added to the later ones
   Memory clock pins on _014025_: 8 leaves behind a branch buffer beside the tap's driver from _014025_, clk_div4 sinks at 296.8 to 339.7 ps, 10.4 ps added to the later ones
   Main tree delayed by 30.1 ps with 1 BUFx8_ASAP7_75t_L, 29.7 ps wanted: clk_tx sinks at 266.9 to 291.0 ps, divided 277.5 to 339.7 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - R12 SS
     - R13 SS
     - R12 FF
     - R13 FF
   * - skew within clk_tx (60 ps)
     - 27.9
     - 26.4
     - 18.9
     - 17.8
   * - skew within clk_div2 (60 ps)
     - 54.0
     - 32.0
     - 26.0
     - 18.4
   * - skew within clk_div4 (60 ps)
     - 46.8
     - 40.9
     - 32.3
     - 25.6
   * - crossing skew clk_tx > clk_div2 (60 ps)
     - 9.7
     - 25.4
     - 1.9
     - 18.6
   * - crossing skew clk_tx > clk_div4 (60 ps)
     - 57.4
     - 31.7
     - 37.7
     - 19.9
   * - crossing skew clk_div4 > clk_tx (60 ps)
     - 58.7
     - 29.9
     - 32.8
     - 15.5
   * - insertion clk_tx (380 ps)
     - 287.1
     - 306.0
     - 169.6
     - 180.3
   * - insertion clk_div2 / clk_div4 (450 ps)
     - 307.1 / 332.2
     - 294.0 / 324.0
     - 175.7 / 196.9
     - 165.1 / 188.8

The skew figures come from ``make clock-report`` on the final layout. The
flow ends at +22.0 ps setup (SS) and +8.1 ps hold (FF), with 0 router
violations and 0 unrouted nets, 11,304 um2 of cells (R12: 11,324) and
3.9% SLVT. The sign-off command's slack, electrical and clocks checks pass
on this layout:

::

   PASS  electrical   13 of 13 items passed, 191 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  clocks       19 of 19 items passed, 745 s
   figures: period_ns=0.67797 setup_slack_ns=0.034005 hold_slack_ns=0.008055

Setup is +34.0 ps (R12: +31.9), on u_config.wait_code_q[12] to
g_lane[1].u_lane.code_q[4], and hold +8.1 ps (R12: +8.3) on a scan shift
link in lane 0.

Tried and dropped
-----------------

- Each memory pin joined alone, judged by its clock's spread: the eight
  despread write clocks all took the root buffer of the despread tree and
  delayed its 2,500 registers by about 12 ps, and clk_div4 ended at
  51.6 ps.
- Going back to the flow's own estimates for the repairs after the tree:
  the layout tool's plain estimates then priced the clock trunks by their
  wire values, hold repair saw the clk_tx registers 50 to 80 ps later at FF
  than before and put in about 4,000 hold buffers instead of 1,750, and
  sign-off setup fell to +16.2 ps, on four hold buffers in tx_data[165].
- The layout tool's own tree repair after the joins, judged by skew alone,
  widened clk_tx from 24 to 40 ps and clk_div2 from 28 to 45 ps.

Not checked
-----------

The whole sign-off was not run, only its slack, electrical and clocks
checks, and neither were ``make hold-report`` nor the hand-off views. The
new tree step runs on the R12 placement only. The clock tree stage takes
about 2.5 minutes.
