R25: the abstract check port by port, and the release run of all four configurations
=====================================================================================

This run finished the layout round of the corrected RTL (R24). It found why
the released-abstract check passed its own bad case on the 1.6 GHz grade,
mended the check, mended the chip constraints where the stronger check
then showed a difference, and made the project's sign-off sequence of all
four configurations from one clean checkout. Work on 25 December 2026, at 8
threads.

Why the bad case passed on the grade
------------------------------------

``make check-abstract`` times the block's ports through its timing model in
a small top and compares the result with flat timing of the final layout.
It must fail on a copy of the SS model whose clk_tx to dac_data[0] arc is
25% slower. In R24 it passed that copy on the grade's new model, which made
``make grade-1g6-checks`` fail.

The bad case was made as intended: every delay table of dac_data[0]'s
two clk_tx timing groups was scaled, and the model read them. A session with the
check's own settings (the grade's released views, SS, func) gives:

.. list-table::
   :header-rows: 1

   * - Model
     - dac_data[0]: arc delay, slack
     - worst dac_data port
   * - the grade's
     - 447.12 ps, +127.68 ps
     - dac_data[134], +12.57 ps
   * - with the slowed arc
     - 558.90 ps, +15.90 ps
     - dac_data[134], +12.57 ps

The check took only the worst slack of each port group on each side. On
release 1.1, dac_data[0] is near its group's worst, so the slowed arc
became the worst (-97.93 ps) and failed. On the grade, dac_data[0] has
115 ps more slack than dac_data[134], the slowed arc left it above the
group's worst, and the group's line read ``dac_data out setup 12.57 13.54
-0.97 5.0 pass``. The cause lies in the check, not in the bad case or the
model: a model that is wrong on any port other than its group's worst
passed.

Mend (commit fcd8811). Each side now writes the slack of every port, taken
as the worst path through it, and the comparison is port by port. A group
fails if any of its ports differs from flat timing by more than 5 ps, or is
timed on one side only. Its line gives the worst slack on each side and the
port whose two slacks differ most. The bad case and its expected message
are unchanged.

What the stronger check found
-----------------------------

On the grade's views as they stood, the check now failed on a good case:

::

    scan_in      in   hold      12.42     11.91         - scan_in[4]               5.0  FAIL

scan_in[4], [5] and [7] reach chain heads in the ring node, clocked by
clk_ring. Their budget counts from clk_tx, so in the block the crossing's
``set_false_path -hold -from {clk_tx clk_div2 clk_div4} -to clk_ring``
covers them and flat timing has no hold check on them. The chip
constraints left every crossing out, so through the model the chip timed
their hold (+78.6 to +80.8 ps at FF). No slack was wrong, but the chip
would time checks that the block declares false.

Mend (commit 7976682). The chip constraint writer writes each crossing's
hold exception again with the budget clocks on its sides: inputs from the
launching side's budget clocks, outputs to the capturing side's. The func
constraints of all four configurations gained four lines each; the shift
constraints changed only in their heading, and the timing models,
abstracts and checksums did not change. *Zenith-ICAL integration notes*
states the rule.

Check results
-------------

In the working tree, with the renewed constraints:

.. list-table::
   :header-rows: 1

   * - Configuration and views
     - Good case
     - Bad case: dac_data[0] arc 25% slower
   * - release 1.1, own views
     - PASS, 1,550 port slacks, largest difference 1.19 ps (trim_delay[24])
     - FAIL on dac_data, -142.87 ps at dac_data[0]
   * - trim hold change, own models with release 1.1's abstract
     - PASS, 1,550 port slacks, largest difference 1.18 ps (trim_delay[24])
     - FAIL on dac_data, -142.88 ps at dac_data[0]
   * - grade, models with release 1.1's abstract
     - PASS, 1,549 port slacks, largest difference 1.39 ps (obs_data[41])
     - FAIL on dac_data, -112.42 ps at dac_data[0]
   * - derivative, models with release 1.1's abstract
     - PASS, 1,550 port slacks, largest difference 1.14 ps (trim_delay[28])
     - FAIL on dac_data, -131.28 ps at dac_data[0]

The bad case with tx_data[0] on the east edge fails on each with ``pin
tx_data[0] is on the east edge, planned west``. Before the mend, the
derivative's bad case already failed (its slowed dac_data[0] fell below the
group's worst), so only the grade's check had passed a wrong model. The
release run below gave the same lines from the clean checkout.

The grade's released-abstract check, good case and bad case:

::

    group        dir  check     model      flat      diff port               tolerance  result
    tx_data      in   setup     46.00     45.93     +0.11 tx_data[142]             5.0  pass
    obs_data     in   setup    317.45    317.38     -1.39 obs_data[41]             5.0  pass
    ring_in      in   setup   4253.56   4254.11     -0.66 ring_in_data[0]          5.0  pass
    scan_in      in   setup   9668.25   9257.83   +411.56 scan_in[5]               5.0  bound, listed
    rst_n        in   setup    753.76    521.65   +232.11 rst_n                    5.0  bound, listed
    ring_rst_n   in   setup    645.72    533.82   +111.90 ring_rst_n               5.0  bound, listed
    dac_data     out  setup     12.57     13.54     -1.06 dac_data[100]            5.0  pass
    dac_phase    out  setup     94.46     95.11     -0.65 dac_phase[0]             5.0  pass
    obs_select   out  setup    940.25    940.88     -1.06 obs_select[1]            5.0  pass
    trim_skew    out  setup    696.29    697.45     -1.23 trim_skew[21]            5.0  pass
    trim_delay   out  setup    799.70    800.79     -1.17 trim_delay[10]           5.0  pass
    trim_update  out  setup   1047.26   1048.33     -1.07 trim_update              5.0  pass
    ring_out     out  setup   4332.19   4332.92     -0.73 ring_out_data[0]         5.0  pass
    scan_out     out  setup      none      none         - -                        5.0  untimed in both
    tx_data      in   hold      12.11     12.32     -0.22 tx_data[142]             5.0  pass
    obs_data     in   hold      13.48     13.69     +1.03 obs_data[33]             5.0  pass
    ring_in      in   hold      10.02      9.70     +0.47 ring_in_data[1]          5.0  pass
    scan_in      in   hold      12.42     11.91     +0.59 scan_in[30]              5.0  pass
    rst_n        in   hold       none      none         - -                        5.0  untimed in both
    ring_rst_n   in   hold       none      none         - -                        5.0  untimed in both
    dac_data     out  hold      34.67     34.48     -0.25 dac_data[195]            5.0  pass
    dac_phase    out  hold      32.53     32.44     +0.09 dac_phase[0]             5.0  pass
    obs_select   out  hold      84.11     84.28     -0.26 obs_select[1]            5.0  pass
    trim_skew    out  hold      86.38     86.61     -0.31 trim_skew[83]            5.0  pass
    trim_delay   out  hold      95.23     95.43     -0.30 trim_delay[25]           5.0  pass
    trim_update  out  hold      83.63     83.87     -0.24 trim_update              5.0  pass
    ring_out     out  hold     104.45    104.37     +0.09 ring_out_data[3]         5.0  pass
    scan_out     out  hold       none      none         - -                        5.0  untimed in both
    ABSTRACT CHECK PASS: 1549 port slacks within 5.0 ps of flat timing

    bad case:
    dac_data     out  setup     12.57     13.54   -112.42 dac_data[0]              5.0  FAIL
    dac_data     out  hold      34.67     34.48     -0.25 dac_data[195]            5.0  pass
    ABSTRACT CHECK FAIL

Release run
-----------

The sequence ran from a clone of commit 7976682 with the lock's copy
committed, an empty build folder and 8 threads, on 25 and 26 December 2026
(UTC), with the session's HOME:

- ``make THREADS=8 signoff SIGNOFF_ARGS=--record``, 21:28 to 00:48:
  release 1.1's flow, views and scripts and its sign-off, then the trim
  hold change's, then the grade's (``make grade-1g6-checks`` and its
  sign-off).
- The derivative's flow and views (``make lp-final lp-views``) beside it,
  21:28 to 21:45, since they share no file with it.
- ``make THREADS=8 signoff-lp SIGNOFF_ARGS=--record``, 00:48 to
  01:38: the derivative's checks, including release 1.1's views and the
  checks against release 1.1's outline and abstract, its mutant proofs and
  its sign-off.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - release 1.1
     - ``SIGNOFF OPEN zenith_ical (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record``
   * - trim hold change
     - ``SIGNOFF OPEN zenith_ical_trim_hold (not signed off): 28 passed; open: mutants, rebuilt; not applicable: antenna, levels, faults, record``
   * - 1.6 GHz grade
     - ``SIGNOFF OPEN zenith_ical_1g6 (not signed off): 27 passed; open: mutants, rebuilt; not applicable: frozen, antenna, levels, faults, record``
   * - low-power derivative
     - ``SIGNOFF OPEN zenith_ical_lp (not signed off): 27 passed; open: mutants, rebuilt; not applicable: frozen, antenna, levels, faults, record``

Each configuration is open on its own rows of signoff/pending alone: the
mutant bar everywhere, the trim hold change's two chip constraint files,
and the grade's and the derivative's own abstracts. Sign-off report
excerpts:

::

    zenith_ical      OPEN  mutants  1 of 2 items passed, 2241 s
                       fail all: 80 % (at least 85), 24 of 30 caught (1 set aside)
    zenith_ical_trim_hold
                     OPEN  rebuilt  5 of 7 items passed
                       fail handoff/zenith_ical_func.sdc: differs from build/zenith_ical_trim_hold/handoff/zenith_ical_func.sdc [open: ...]
                       fail handoff/zenith_ical_shift.sdc: differs from build/zenith_ical_trim_hold/handoff/zenith_ical_shift.sdc [open: ...]
                     OPEN  mutants  1 of 2 items passed, 2632 s
    zenith_ical_1g6  OPEN  rebuilt  6 of 7 items passed
                       fail handoff/zenith_ical.lef: differs from build/zenith_ical_1g6/handoff/zenith_ical.lef [open: ...]
                     OPEN  mutants  1 of 2 items passed, 2290 s
    zenith_ical_lp   OPEN  rebuilt  6 of 7 items passed
                       fail handoff/zenith_ical.lef: differs from build/zenith_ical_lp/handoff/zenith_ical.lef [open: ...]
                     OPEN  mutants  1 of 2 items passed, 2218 s
                       fail all: 83.333 % (at least 85), 25 of 30 caught (1 set aside)

Figures (power and drop are estimates on the memories' typical-only
views):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trim hold change
     - 1.6 GHz grade
     - Derivative
   * - setup / hold, sign-off (ps)
     - +37.8 / +9.2
     - +37.9 / +9.2
     - +36.2 / +7.3
     - +46.2 / +7.0
   * - synthesized / placed cells
     - 65,191 / 76,942
     - 65,021 / 76,942
     - 65,251 / 75,514
     - 65,016 / 75,797
   * - power, workload seed 1
     - 98.13 mW
     - 98.13 mW
     - 107.93 mW
     - 74.12 mW (goal at most 80 mW)
   * - drop VDD / VSS
     - 2.43% / 2.28%
     - 2.43% / 2.28%
     - 2.63% / 2.47%
     - 1.62% / 1.73%
   * - mutants, all / control
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
   * - equivalence, gate-level runs
     - 6 of 6, 24 of 24
     - 6 of 6, 24 of 24 (frozen 8 of 8)
     - 6 of 6, 24 of 24
     - 6 of 6, 24 of 24
   * - coverage, lines / branches
     - 98.91% / 98.28%
     - 98.91% / 98.30%
     - 98.91% / 98.28%
     - 98.91% / 98.28%
   * - bench check, twelve runs
     - 35 s
     - 46 s (note: over 40 s slows gate-level runs and mutants)
     - 31.5 s
     - 31.3 s

The grade's sign-off is its first on the corrected RTL's layout: setup
+36.2 ps (its flow read +33.9 ps), hold +7.3 ps (its flow and ``make
hold-report`` read +9.0 ps, the gap that R22 traces to the sign-off's own
extraction), 107.93 mW against 106.28 mW on its first layout (R23). Its
scripts in the run: clock report (insertion 314.2 ps for clk_tx at SS,
clk_div4 skew 34.6 ps), area (63.59% at the start, 22.57% SLVT at
synthesis and 6.10% routed), spare check, scan shift of 32 chains and its
cut-link bad case, equivalence, the abstract check with its own and with
release 1.1's abstract, hold report (worst class 9.0 ps, scan shift),
drop, path classes, outline and abstract cover (831 pieces, none outside).

Project scripts. Every script of the sequence passed but two, both in the
trim hold change's part, so ``make signoff`` ended ``NOT signed off``:

- ``make trim-hold-checks``: its equivalence ends without an answer
  (``EQUIV FAIL: no answer``, 226 s), which is the change's row
  trim_hold_equiv; the sign-off command's equivalence of the same netlist
  passes 6 of 6.
- ``make prove-trim-hold-base`` stopped on its tracker proof
  (``there is no 'set_lag_base' here to connect``): its two tracker
  wrappers lacked the three inputs that the corrected RTL gave the tracker.
  Commit 48b750a declares them, and on a clean checkout of 48b750a the
  proof passes: ``prove-trim-hold-base: PASS, release 1.1 kept with bit 5
  at 0, and the stored bit 5 found`` (tracker equal from any start, 26 s).
  The sign-off commands do not read these files, so the verdicts above
  stand for 48b750a too.

``make signoff-lp`` ended ``every script passed``: release 1.1's views, then
the derivative's floorplan, area, spare, clock and scan shift checks,
equivalence, the abstract check with its own and with release 1.1's
abstract, hold report, drop, path classes, the memory gate enables with
their four bad cases, outline, abstract cover (831 pieces, none outside) and
``make prove-mutants-lp``.

Views. ``make trim-hold-base`` found release 1.1's final GDS, final
netlist and hand-off netlist equal to the released checksums, and failed
its bad case. The grade's and the derivative's netlists, GDS and
parasitics equal the checksums in handoff/grade_1g6 and handoff/lp, and
every committed abstract, timing model and chip constraint file equals the
built one, but for the rows above. The trim hold change's GDS (sha256
5ee50db7...840edcaa7) and final netlist (93ace140...2cfe92d) equal those
of its R24 layout in the working tree. Every layout is therefore R24's, and
R24's flow figures (hold buffers, cell counts) stand for it.

The grade's routed layout from the clean checkout is
``runs/r25_grade_routed.png``; release 1.1's equals ``runs/r24_routed.png``
byte for byte.

Not run or not closed
---------------------

- No configuration is signed off: each is open on its rows of
  signoff/pending, renewed from this run.
- Only release 1.1's release run (``signoff run --release``) was made, 01:38
  to 02:21 on the same build: ``SIGNOFF FAIL zenith_ical (not signed off):
  29 passed; failed: mutants; not applicable: frozen, antenna, levels,
  faults``, failed on its mutant row alone, as a release run must with a row
  open. The release runs of the other three were not made, for lack of time
  in the session; each would fail on its open rows by the same rule.
- The release run was made on 7976682; commit 48b750a, which mends the two
  proof wrappers of ``make prove-trim-hold-base``, was checked by that
  script alone on a clean checkout, not by the whole sequence again.
- The run used the session's HOME, not an empty one.
- The project's own drop analysis (``make ir``, the layout tool's static
  analysis at SS with an activity of 0.1 on every net, which holds no
  limit of its own) reads 2.89% on VDD and 3.42% on VSS on the grade and
  2.66% and 3.44% on the derivative, against the sign-off's 2.63% and
  2.47%, and 1.62% and 1.73%, on the workload at TT. The sign-off's
  figure is the one judged; both rest on the memories' typical-only views,
  and the VSS figures above 3% are not explained in this run.
- The bench weaknesses that R23 and R24 list stand: a channel 3 word
  across a commit, STATUS's commit count and bits 2 and 3 across a commit,
  the busy bound far above the repeats seen, the other runs' reads that
  meet an update kept as counts, ring_lost covering only a read that waits
  for the initialization, and window_lag relying on no commit inside a
  window.
- The chip constraints carry the crossings' hold exceptions, not their
  setup bounds: scan_in, the one port group that reaches a register across
  a crossing, has its own bound, and the port-by-port comparison shows no
  setup difference on any other port. The abstract check times func mode
  only.
