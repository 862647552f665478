R22: release 1.4 close-out
==========================

R21 left three questions on the low-power derivative: why the flow read
its hold 5 ps better than the sign-off, how the 26 memory clock gate
enables time in a project report, and what the three worst paths of each
class are. This run traced the hold figure through both timers on the same
layout, fixed the flow's part of the difference, rebuilt the derivative and
the grade, and took the derivative's figures again. Every flow run was made
in the working tree at 8 threads on 25 December 2026.

Where the two hold figures part
-------------------------------

On R21's layout (commit f67f5c9) the sign-off's three worst hold paths are
sample inputs into lane x_q registers in shift mode at FF, at +3.4, +3.9 and
+4.1 ps. The flow's final report gave +8.1 ps for shift at FF, and its timer
gave the same three paths +12.4, +12.7 and +13.5 ps. Both timers read the
constraints' 5% derates (the flow's launch clock enters at 7.2 ps early and
8.2 ps late), the 8 ps hold uncertainty, the FF NLDM libraries and no
reconvergence credit on these paths. What differs is the input delay's
reference register and the parasitics.

The port budgets take their reference from ``at_mean_arrival``, which
picks the register whose clock arrival lies nearest the mean of the clock
at the moment the constraints are read. The flow's routed repairs, its
final report and ``make hold-report`` all read the constraints before the
routes' SPEF, so the pick was made on arrivals without wires and fell on
g_lane[0].u_lane.a2_carry_q[29], whose clock arrives at 160.3 ps. With the
parasitics read first it falls on u_tracker.u_ctrl.kalman_q[0][21] at
153.1 ps, and the sign-off, which reads its own parasitics first, picks
u_tracker.u_ctrl.meas_gain_q[3][20] at 153.0 ps. The early reference made
every input budget 7.3 ps longer in the flow, so the routed hold repair
padded the sample inputs to 8 ps against a clock 7.3 ps late.

First path, tx_data[33] to g_lane[2].u_lane.x_q[1] in shift at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Term
     - Flow as in R21
     - Flow, parasitics first
     - Flow timer, sign-off's SPEF
     - Sign-off
   * - reference clock arrival (input delay 0)
     - 160.3
     - 153.1
     - 154.0
     - 153.0
   * - input port to D
     - 43.2
     - 43.2
     - 42.9
     - 42.9
   * - capture clock at CLK
     - 176.8
     - 176.8
     - 177.8
     - 178.3
   * - uncertainty, library hold
     - 8.0, 6.3
     - 8.0, 6.3
     - 8.0, 6.2
     - 8.0, 6.2
   * - slack
     - +12.4
     - +5.2
     - +4.9
     - +3.4
   * - slack of the second and third paths
     - +12.7, +13.5
     - +5.5, +6.2
     - +5.4, +5.6
     - +3.9, +4.1

With the reference read on wires, 1.8 ps remain on this path. The sign-off
imports the final DEF and extracts it with its own extractor release; the
layout tool's extraction of the same DEF gives the flow's SPEF exactly, so
the difference is in the extractor. With the sign-off's SPEF in the flow's
timer the capture clock moves 1.0 ps later and the path lands 1.5 ps from
the sign-off's slack, of which about 0.5 ps is delay calculation and the
rest is the reference pick. The sign-off's SDC library gives the layout tool
its own version of ``at_mean_arrival`` built from ``report_arrival``, and
with identical parasitics it still picks a different register (0.9 ps
apart).

The fix
-------

For the derivative and the grade, whose routed hold repair works one corner
at a time (``timing_after_extraction`` in their settings), the routed
sessions and the final report read both modes' constraints again once the
routes are extracted (flow/closure.tcl, ``reread_constraints``), so the
repair judges input paths against the reference that the sign-off uses.
``make hold-report``, ``make path-classes``, ``make memory-paths`` and the
new gate report read the SPEF before the constraints for every
configuration. Release 1.1 keeps its flow as released, and ``make
trim-hold-base`` rebuilt it to its committed checksums (GDS 7cb50e75...,
final netlist 8b40bf59...) with the final form of the change in the tree.

Setting the cut layers' via resistances before extraction was tried as
well. The layout tool's extraction gives the same parasitics with and
without it (the clk_tx_main trunk: 21.94 fF and 62 resistors either way),
so it was taken out; the derivative and the grade rebuild without it to the
same checksums.

The derivative's repair then padded the sample inputs against the right
reference: 835 hold buffers (833 in R21), and the sign-off's worst hold rose
from +3.4 to +6.8 ps. The flow and the sign-off now agree within 1.4 ps on
each configuration's worst hold:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Flow, worst hold at FF
     - Sign-off, worst hold at FF
     - Remaining cause
   * - release 1.4, R21
     - +8.1 (final report), +8.4 (hold report, ports)
     - +3.4
     - reference pick (7.3 ps on the ports), extraction
   * - release 1.4, R22
     - +8.1
     - +6.8 (tx_data[79] to g_lane[4].u_lane.x_q[15])
     - extraction 0.7, delay calculation 0.4, reference pick 0.1 ps
   * - grade, R22
     - +8.0
     - +6.1 (u_fold.sum_q[7] to u_buf0_lo wdata_in[7])
     - extraction
   * - release 1.1 (unchanged)
     - +8.0
     - +7.4 (R20)
     - extraction

On the grade's worst path the flow's SPEF gives the two data nets 11 to 12%
more capacitance than the sign-off's (sum_q[7]'s QN net 5.12 fF against
4.56 fF) and the memory's clock 0.6 ps less delay, so the flow reads +9.9 ps
where the sign-off reads +6.1 ps. The flow's timer on the sign-off's SPEF
gives +6.07 ps. On the derivative the register path
g_lane[13].u_lane.staging_q[20] to staging_q[22] reads +8.8 ps in the flow,
+6.9 ps on the sign-off's SPEF and +6.9 ps in the sign-off, again the
extraction alone. The flow's margin of 8 ps covers this gap, so no
configuration comes near zero, but the 1 ps agreement that the fix aimed at
holds only where the two extractions agree.

The hold report failed, as it must, against a margin 0.5 ps above its worst
shift path (``HOLD REPORT FAIL (func, FF): 1 classes below 8.6 ps`` in the
derivative's checks), and it now writes the three worst paths of each mode
with their clocks expanded, laid out as the sign-off's report, for this
kind of comparison.

The derivative's figures
------------------------

``make signoff-lp`` on the rebuilt layout (working tree, bench as released)
ended ``SIGNOFF OPEN zenith_ical_lp (not signed off): 28 passed; open:
mutants, rebuilt``, the same two pending rows as R21, and every project
script passed. Its release run waits for the release run of the stronger
bench. The hand-off views and checksums in handoff/lp were renewed; the
abstract did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 (f67f5c9)
     - R22
   * - setup SS / TT / FF, func
     - +34.1 / +119.0 / +151.1
     - +34.0 / +119.2 / +151.3
   * - hold SS / TT / FF, func
     - +17.0 / +12.7 / +5.5
     - +17.1 / +13.8 / +6.9
   * - setup SS / TT / FF, shift
     - +523.3 / +576.3 / +604.8
     - +519.4 / +573.5 / +603.4
   * - hold SS / TT / FF, shift
     - +14.5 / +10.5 / +3.4
     - +17.1 / +13.8 / +6.8
   * - hold buffers (on the sample paths)
     - 833
     - 835 (244)
   * - power on the workload, seed 1 (estimate)
     - 72.77 mW
     - 72.81 mW
   * - static drop VDD / VSS (estimate)
     - 1.61% / 1.51%
     - 1.61% / 1.51%
   * - insertion clk_tx / clk_div2 / clk_div4 (SS)
     - 307.8 / 283.9 / 312.6 ps
     - 308.2 / 284.3 / 312.9 ps
   * - skew clk_tx / clk_div2 / clk_div4 (SS), crossings
     - 35.6 / 32.0 / 37.2, 36.7 ps
     - 35.5 / 32.0 / 37.2, 37.0 ps
   * - worst clock slew (sign-off)
     - 24.6 ps
     - 24.6 ps
   * - coverage lines / branches, mutants, gate simulation
     - 98.90% / 98.27%, 25 of 30, 24 of 24
     - 98.90% / 98.27%, 25 of 30, 24 of 24

Setup, hold, power and drop are the sign-off's; clock figures are from
``make lp-clock-report``. Power and drop rest on the memories'
typical-only views and are estimates. The grade's layout also changed (805
hold buffers against 807); its sign-off timing alone was run
(``--only slack``): func +28.3 / +6.1 ps, shift +543.6 / +6.1 ps setup at
SS and hold at FF, against R19's +27.5 / +6.1 and +543.6 / +6.1 ps. Its
views in handoff/grade_1g6 were renewed, and ``make grade-1g6-checks``
passed on it: the outline is release 1.1's line for line, 831 pieces of
metal reach release 1.1's open strips and none lies outside its pin shapes,
and the abstract check holds every port group within 5 ps of flat timing,
each with its bad case failing.

Memory gate enables
-------------------

``make lp-memory-gate-enables`` finds each memory clock gate from the
memory pin that it alone drives, times its enable at SS and FF in both
modes in a session each, and joins the four into one table
(``build/scripts/zenith_ical_lp/memory_gates/memory_gates.txt``). It fails
when told to expect a 27th gate, with a memory pin moved off its gate, with
an enable cut from its paths, and on release 1.1's layout, and each of the
four fails with its own message. Worst slack at the gates' ENA pins, in ps:

.. code-block:: text

   gate                   func SS setup/hold  func FF setup/hold  shift SS setup  shift FF hold
   g_acc[0].u_rd_gate       2043.6   333.4   2354.1   148.0   9113.1   148.0
   g_acc[0].u_wr_gate       1877.8   303.0   2281.4   126.4   8947.2   126.4
   g_acc[1].u_rd_gate       2068.3   281.1   2364.2   125.9   9137.8   125.9
   g_acc[1].u_wr_gate       1885.8   323.4   2281.3   132.2   8955.2   132.2
   g_acc[2].u_rd_gate       2077.5   292.0   2376.3   135.6   9147.0   135.6
   g_acc[2].u_wr_gate       1923.3   274.7   2299.5   118.0   8992.8   118.0
   g_acc[3].u_rd_gate       2108.6   274.0   2381.5   125.3   9178.1   125.3
   g_acc[3].u_wr_gate       1993.1   269.1   2327.7   115.8   9062.6   115.8
   g_acc[4].u_rd_gate       2139.3   244.3   2391.8   114.0   9208.8   114.0
   g_acc[4].u_wr_gate       2026.6   191.8   2338.9    83.6   9096.1    83.6
   g_acc[5].u_rd_gate       2049.1   302.6   2354.2   139.6   9118.6   139.6
   g_acc[5].u_wr_gate       1995.4   219.0   2326.6    96.0   9064.9    96.0
   g_acc[6].u_rd_gate       2029.2   336.1   2348.5   160.2   9098.7   160.2
   g_acc[6].u_wr_gate       1894.6   341.0   2278.5   150.5   8964.1   150.5
   g_acc[7].u_rd_gate       1979.0   455.4   2322.4   210.0   9048.5   210.0
   g_acc[7].u_wr_gate       1884.4   394.2   2276.0   180.3   8953.8   180.3
   u_buf0_hi.u_rd_gate       600.6   341.7    973.7   163.7   8985.3   163.7
   u_buf0_hi.u_wr_gate       840.9   335.8   1081.9   161.9   9225.7   161.9
   u_buf0_lo.u_rd_gate       600.1   342.2    973.2   164.4   8984.8   164.4
   u_buf0_lo.u_wr_gate       840.0   336.6   1080.7   162.7   9224.8   162.7
   u_buf1_hi.u_rd_gate       576.9   367.3    963.3   177.1   8961.7   177.1
   u_buf1_hi.u_wr_gate       734.5   359.0   1021.0   170.8   9119.3   170.8
   u_buf1_lo.u_rd_gate       576.8   367.3    963.2   177.1   8961.6   177.1
   u_buf1_lo.u_wr_gate       733.9   359.4   1020.3   171.2   9118.7   171.2
   u_cov_mem.u_gate         1784.2   239.8   2226.9   107.0   8853.7   107.0
   u_state_mem.u_gate        872.5   338.5   1785.3   156.0   7942.0   156.0

The worst setup is +576.8 ps (func SS, at u_fold.u_buf1_lo's read gate, from
u_fold.word_q[0]) and the worst hold +83.6 ps (FF, at g_acc[4]'s write
gate, from u_despread.u_writer.job_q[7]). The shift mode's hold at SS equals
the functional mode's and is left out. R21's ad-hoc figure (+579.1 ps) and this report's (+576.8 ps) differ by the
rebuilt layout.

Path classes
------------

``make path-classes`` now gives the three worst endpoints of each class,
the worst first, with the gate enables as a class of their own and the
memory pins as a class in shift mode too. The derivative, setup at SS and
hold at FF in functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - lane stages
     - +33.3, +39.9, +41.5
     - +10.5, +13.3, +13.8
   * - sample inputs
     - +79.6, +96.0, +107.2
     - +9.7, +9.9, +10.0
   * - DAC outputs
     - +54.7, +57.1, +58.5
     - +55.1, +56.3, +56.9
   * - north band into lanes
     - +35.9, +56.6, +61.2
     - +31.2, +31.8, +31.8
   * - other crossings into clk_tx
     - +56.7, +67.8, +74.7
     - +21.0, +22.0, +22.6
   * - clk_tx to divided clocks
     - +88.9, +98.1, +101.0
     - +48.5, +55.9, +56.1
   * - inside clk_div2
     - +86.5, +105.7, +148.6
     - +34.3, +35.9, +41.9
   * - inside clk_div4
     - +98.5, +269.2, +274.2
     - +19.2, +19.9, +20.2
   * - memory gate enables
     - +576.8, +576.9, +600.1
     - +83.6, +96.0, +107.0
   * - memory pins
     - +64.8, +101.3, +112.0
     - +9.1, +9.7, +9.8
   * - observation inputs
     - +436.1, +443.1, +445.5
     - +11.9, +13.2, +14.0
   * - trim and obs_select outputs
     - +991.4, +1028.0, +1036.0
     - +97.8, +110.7, +110.8
   * - scan links
     - +62.0, +66.0, +67.6
     - +8.1, +8.1, +8.2
   * - other
     - +52.4, +56.4, +58.2
     - +8.9, +9.1, +13.6

In shift mode:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - scan shift
     - +4268.1, +4355.9, +4402.9
     - +8.1, +8.1, +8.2
   * - scan ports
     - +4227.7, +4336.4, +4338.2
     - +11.1, +11.1, +11.6
   * - memory gate enables
     - +7942.0, +8853.7, +8947.2
     - +83.6, +96.0, +107.0
   * - memory pins
     - +7723.6, +7734.0, +7737.9
     - +9.1, +9.7, +9.8
   * - other
     - +522.9, +585.5, +4106.9
     - +8.1, +8.2, +8.4

The full tables, with startpoints and endpoints, are in
``build/scripts/zenith_ical_lp/path_classes_*.txt``. The class with no
path and the missing SPEF still fail.

Memory clock arrivals
---------------------

``make memory-paths`` on both final layouts gives each memory's clock
arrival. At FF the fold buffers' pins arrive 2.8 to 8.7 ps before release
1.1's, and the accumulators' and tracker memories' 13.5 to 25.2 ps after
(27 to 32 ps at SS). Their clocks come through the unit clock gates
(clk_desp, clk_trk), and the tap search for their gates reached those
gates' outputs. The cost is margin, not buffers: the worst hold into a
memory at FF is +9.1 ps against release 1.1's +10.5 ps, and 130 hold
buffers stand directly in front of memory inputs against release 1.1's
206, since release 1.1 also repairs hold before routing.

CI
--

On a clean clone of commit 77cd95c, which holds this run's changes and
R23's stronger bench, with an empty HOME and 8 threads, ``.ci/run`` passed
in 1,337 s (22.3 minutes).

Not done
--------

- The flow's worst hold lies 1.3 ps (derivative) and 1.9 ps (grade) above
  the sign-off's. The remainder lies in the sign-off's own extraction,
  which the flow cannot run, and is explained above path by path.
- The grade's whole sign-off and release run, and the derivative's release
  run, were left to the release run of the stronger bench, which R23 made
  on these layouts; R23's recorded sign-off also renewed runs/signoff.csv.
