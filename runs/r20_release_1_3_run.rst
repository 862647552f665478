R20: release run of every configuration on the changed workload
===============================================================

The lock now holds the bench of commit 5a4bc27, whose workload reads the
STATE words only while their channel holds still. Commit e36cc50 runs the
lock again in every sign-off and in CI (the LOCK_GROUP option of R19 is
gone) and adds the locked limits of the low-power derivative. Release 1.3,
the 1.6 GHz grade of R19, had no release run. This run makes it, and the
release runs of release 1.1 and of its trim hold change (release 1.2) on
the changed workload, all on commit e36cc50.

The run
-------

From a clean clone of e36cc50 with an empty build folder and an empty HOME,
on 24 December 2026 at 8 threads, ``make signoff SIGNOFF_ARGS=--record``
ran from 20:06 to 22:12 UTC. It builds and judges release 1.1, its trim
hold change and the grade one after the other, so it also ran the grade's
checks (``make grade-1g6-checks``, with the outline, the abstract check with
release 1.1's abstract, the abstract cover, the hold report, scan shift,
equivalence and the path classes) and its sign-off, which is what ``make
signoff-1g6`` runs. The release run of each configuration followed on the
same build (``signoff run signoff/NAME.toml -j 8 --release``), from 22:12 to
23:35 UTC, then ``make path-classes`` for release 1.1 (its worst setup
class is the sample inputs at +11.5 ps without derates, its worst hold the
scan links at +8.0 ps at FF).

.. code-block:: text

   SIGNOFF OPEN zenith_ical (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN zenith_ical_trim_hold (not signed off): 28 passed; open: mutants, rebuilt; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN zenith_ical_1g6 (not signed off): 27 passed; open: mutants, rebuilt; not applicable: frozen, antenna, levels, faults, record
   make signoff: NOT signed off (see the lines above)

   SIGNOFF FAIL zenith_ical (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL zenith_ical_trim_hold (not signed off): 29 passed; failed: mutants, rebuilt; not applicable: antenna, levels, faults
   SIGNOFF FAIL zenith_ical_1g6 (not signed off): 28 passed; failed: mutants, rebuilt; not applicable: frozen, antenna, levels, faults

Each configuration is open only on its rows of signoff/pending: the
mutant bar on each ('tool:'), the trim hold change's two chip constraint
files, and the grade's own abstract. Each release run fails on those items
alone. ``make signoff`` ends NOT signed off for one script, the trim hold
change's own equivalence (``make trim-hold-checks``), which ends without an
answer as its pending row says (``EQUIV FAIL: no answer``); the sign-off
command's equivalence of the same netlist passes. Every other script
passed, the bad cases failing as they must.

Checksums
---------

Every layout of this build equals the committed one.

.. list-table::
   :header-rows: 1

   * - Configuration
     - View
     - sha256
   * - release 1.1
     - GDS, final netlist, hand-off netlist
     - 7cb50e75...6ed290, 8b40bf59...54dee0, f134ddd6...aa7db12
       (``sha256sum -c eco/trim_hold/base.sha256``: OK)
   * - release 1.2
     - GDS, hand-off netlist
     - ae5afa42...aebc501345, c8c62cd9...b01dfbe51, as in R17
   * - release 1.3
     - netlist, GDS, SS and FF parasitics
     - 5154e967..., 555d0b06..., 7bc97d79..., adc2243d...
       (``handoff/grade_1g6/checksums.sha256``: OK)

The grade's layout is therefore R19's layout C to the byte, and its routed
picture is ``runs/r19_routed.png``.

Timing
------

Worst slack by mode and corner, setup / hold, in ps, from the sign-off.

.. list-table::
   :header-rows: 1

   * - Configuration
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - release 1.1
     - +9.0 / +22.6
     - +77.5 / +14.6
     - +102.7 / +7.4
     - +565.6 / +22.6
     - +604.8 / +14.6
     - +623.0 / +7.4
   * - release 1.2
     - +9.9 / +22.6
     - +77.5 / +14.6
     - +102.7 / +7.4
     - +565.6 / +22.6
     - +604.8 / +14.6
     - +623.0 / +7.4
   * - release 1.3 (625 ps)
     - +27.5 / +23.0
     - +116.6 / +13.5
     - +144.6 / +6.1
     - +543.6 / +23.8
     - +569.1 / +13.7
     - +578.9 / +6.1

The three worst paths of each configuration, from the sign-off's reports:

.. code-block:: text

   release 1.1, setup, func SS
     +9.0 ps   tx_data[3] -> g_lane[0].u_lane.x_q[3]
     +9.5 ps   tx_data[13] -> g_lane[0].u_lane.x_q[13]
     +10.6 ps  tx_data[5] -> g_lane[0].u_lane.x_q[5]
   release 1.1, hold, func FF
     +7.4 ps   u_despread.u_writer.hold_q[46] -> u_despread.g_acc[1].u_acc.u_macro
     +7.6 ps   g_lane[12].u_lane.gain_s1_q[14] -> g_lane[12].u_lane.pilot_row_q[5]
     +7.6 ps   g_lane[1].u_lane.b1_sum_q[25] -> g_lane[1].u_lane.a2_carry_q[24]
   release 1.2, setup, func SS
     +9.9 ps   tx_data[3] -> g_lane[0].u_lane.x_q[3]
     +10.5 ps  tx_data[13] -> g_lane[0].u_lane.x_q[13]
     +11.5 ps  tx_data[5] -> g_lane[0].u_lane.x_q[5]
   release 1.2, hold, func FF: release 1.1's three paths, at the same slack
   release 1.3, setup, func SS
     +27.5 ps  u_txsum.sum_q[26] -> u_txsum.sum_q[39]
     +36.1 ps  g_lane[15].u_lane.low_carry_q -> g_lane[15].u_lane.total_q[18]
     +39.2 ps  u_txsum.sum_q[52] -> u_txsum.sum_q[74]
   release 1.3, hold, func FF
     +6.1 ps   u_fold.sum_q[11] -> u_fold.u_buf1_lo.u_macro
     +6.2 ps   u_fold.sum_q[6] -> u_fold.u_buf0_lo.u_macro
     +6.2 ps   u_fold.sum_q[8] -> u_fold.u_buf0_lo.u_macro

In shift, the worst setup path of each is the reset port's synchronizer
(+543.6 to +582.1 ps), and the worst hold paths
are the functional ones above.

Clock trees and hold buffers
----------------------------

From ``make clock-report`` (the hand-off clock view) on the final layout,
latest arrival from the clock port without derates.

.. list-table::
   :header-rows: 1

   * - Figure (SS / FF, ps)
     - release 1.1
     - release 1.2
     - release 1.3
   * - insertion clk_tx
     - 306.8 / 187.0
     - 306.8 / 187.0
     - 306.7 / 177.1
   * - insertion clk_div2, clk_div4
     - 288.5, 299.7 / 162.9, 175.2
     - 288.5, 299.7 / 162.9, 175.2
     - 281.9, 302.7 / 161.6, 175.4
   * - skew clk_tx, clk_div2, clk_div4
     - 37.5, 30.4, 36.9 / 28.6, 18.4, 26.2
     - 37.5, 30.2, 36.8 / 28.6, 18.3, 26.1
     - 40.2, 13.8, 36.6 / 21.5, 9.6, 21.9
   * - crossing skew clk_tx>clk_div4, clk_div4>clk_tx
     - 32.2, 36.0 / 32.4, 31.6
     - 32.1, 35.9 / 32.4, 31.5
     - 31.7, 33.1 / 17.8, 19.9
   * - hold buffers
     - 3,290
     - 3,290
     - 807

The hold report (``make hold-report``, 8 ps margin at FF, without
derates) passes on each. In the functional mode, scan shift, memory input
pins and input ports come to 8.0, 10.5 and 9.8 ps on release 1.1 and on its
trim hold change, and to 8.0, 8.6 and 8.2 ps on the grade.

Function, power and drop
------------------------

The workload change moved only release 1.1's and release 1.2's power, by
0.07 mW. Their layouts are unchanged, so timing, clocks and the drop
figures' cells are R16's and R17's.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1, R16
     - release 1.1, R20
     - release 1.2, R17
     - release 1.2, R20
     - release 1.3, R20
   * - power on the workload, seed 1 (estimate)
     - 98.71 mW
     - 98.63 mW
     - 98.71 mW
     - 98.64 mW
     - 105.69 mW
   * - static drop VDD (estimate)
     - 2.44%
     - 2.43%
     - 2.44%
     - 2.43%
     - 2.62%
   * - line / branch coverage
     - 98.90 / 98.27%
     - 98.90 / 98.27%
     - 98.90 / 98.28%
     - 98.90 / 98.28%
     - 98.90 / 98.27%
   * - mutants, all / control
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
   * - gate simulation
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - 24 of 24

The record rewrote the power rows of release 1.1 and release 1.2 in
``runs/signoff.csv`` (98.7057 to 98.6337 mW and 98.7092 to 98.6373 mW); the
grade's rows and every other figure are unchanged. Power and drop rest on
the memories' typical-only views and are estimates.

Bench weaknesses still open
---------------------------

The bench is locked, and this run does not change it. The weaknesses that
R19 lists stand: the acquired-bit checks have no floor, the readback timing
is not checked, reads across a commit are dropped, the sweep margin at
625 ps is small, and a read longer than 30 clk_ring cycles is dropped
without a message.

CI
--

``.ci/run`` on a clean clone with an empty HOME and 8 threads passed in
1,923 s on commit a8a0384, over the 30 minutes allowed, once the lock,
the early run and the derivative's compare and wrapper proofs (R21) had
joined it. Commit 19b3f3c runs the function checks and the block's flow
side by side, and CI then passed in 1,638 s (27.3 minutes) on a clean clone
of 19b3f3c.
