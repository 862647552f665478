R23: the stronger workload
==========================

R19 left five places where the workload could miss a fault without saying
so. This run closed them in the testbench, measured the stronger bench on
every configuration, and made the recorded sign-off and the release run of
all four configurations on it from one clean checkout of commit 3255ec1.

The five weaknesses
-------------------

The workload now ends at commit 12 instead of commit 8, and each of its
four sweeps is split over three commit intervals (24, 20 and 20 words).
Every read is timed to a quiet window of its channel, and a read that no
check takes is an error of the workload run. The testbench states the
floors and bounds once, in the comment above ``test_workload``.

.. list-table::
   :header-rows: 1

   * - Weakness (R19)
     - Change and check
     - Bad input, and the line it fails with
   * - Acquired bits came only from random STATUS reads (seed 4 at
       677.966 ps compared none)
     - The last part of each sweep reads STATUS in quiet windows until
       every channel's acquired bit is compared. Floor of 16 acquired bits
       a run.
     - STATUS bit 6 stuck at 0 in the RTL: ``STATUS read at k 55777 shows
       channel 2 searching, the model after set 2 has it acquired``. No
       STATUS reads in the sweeps (bench copy): ``workload: only 5 acquired
       bits compared with the model, the floor is 16``
   * - Readback reads timed blindly, 0 to 7 dropped a run
     - Readback reads are scheduled with the sweep words by quiet window;
       a read not compared is an error
     - Reads timed without their own length (bench copy): ``read of 12b
       from k 33670 to 33862 not compared, because it met the update of
       channel 2 in set 1``
   * - Reads across a commit dropped
     - A STATE or COV read across a commit is compared when no update of
       its channel meets it, as the new row of *Where requests meet*
       (*Zenith-ICAL interface*) states; a COEF, OFFSET or trim read
       across a commit must return the whole old or the whole new value,
       and which one is counted. Every commit is met by one such read.
     - STATE and COV readback off by one LSB for 40 clk_div4 cycles after
       a commit (RTL): ``read of 1a2 across commit 0 returned 000001, the
       word of its last update is 000000``
   * - Sweep margin at 625 ps down to 8.4% of a set, and an overrun cost a
       set
     - Each part must end at least 10% of the 3,328-cycle commit interval
       before the next commit; an overrun fails the run
     - A 40-word part (bench copy): ``workload: sweep 0 part 1 ended 300
       clk_div4 cycles before commit 2, less than 10% of the 3328-cycle
       interval``
   * - A read over 30 clk_ring cycles dropped without a message
     - A busy frame is repeated and the repeats are counted; past the bound
       that the interface now states (four channel updates back to back,
       3,072 clk_div4 cycles, which is 42 repeats at 677.966 ps and 39 at
       625 ps) the run fails
     - STATE readback never served (RTL): ``read of 110 still busy after 42
       repeats, the most that the longest tracker activity allows``

``make bench-bad-cases`` applies each of the six patches in tests/cases to
a copy of the sources, builds and runs it, and requires the run to fail
with its check's own message. On the merged tree it ended ``bench bad
cases: all 6 fail with their own messages``, with the lines quoted above. Three bad inputs patch the testbench copy,
because no RTL mutant changes the bench's own read timing.

Before and after
----------------

The workload with seeds 1 to 7 at both periods, before (commit a07113b)
and after (the bench of this run), measured on the bench's branch before
it was merged, with the same testbench file. Words are STATE and COV words
compared; "not compared" is the reads dropped before and 0 after (now an
error); the margin before is against the two-set span that a sweep had,
after against the commit interval of a part. CPU is in seconds of one run.

.. list-table::
   :header-rows: 1

   * - Run
     - Reads
     - Words
     - Acquired bits
     - Not compared
     - Busy repeats
     - Smallest margin (cycles)
     - CPU
   * - 677.966 ps, seed 1
     - 296 / 317
     - 286 / 293
     - 3 / 28
     - 4 / 0
     - 0 / 0
     - 1,193 (17.9%) / 855 (25.7%)
     - 1.28 / 1.68
   * - seed 2
     - 296 / 317
     - 282 / 296
     - 9 / 24
     - 1 / 0
     - 0 / 1
     - 1,137 (17.1%) / 871 (26.2%)
     - 1.33 / 1.71
   * - seed 3
     - 296 / 317
     - 280 / 292
     - 6 / 31
     - 4 / 0
     - 2 / 0
     - 1,202 (18.1%) / 885 (26.6%)
     - 1.15 / 2.29
   * - seed 4
     - 296 / 317
     - 286 / 295
     - 0 / 28
     - 1 / 0
     - 0 / 0
     - 1,279 (19.2%) / 875 (26.3%)
     - 1.48 / 2.37
   * - seed 5
     - 296 / 317
     - 284 / 291
     - 9 / 33
     - 2 / 0
     - 0 / 0
     - 1,135 (17.1%) / 875 (26.3%)
     - 1.11 / 2.07
   * - seed 6
     - 296 / 317
     - 283 / 294
     - 9 / 27
     - 0 / 0
     - 0 / 0
     - 1,220 (18.3%) / 860 (25.8%)
     - 1.76 / 1.70
   * - seed 7
     - 296 / 317
     - 284 / 293
     - 3 / 24
     - 2 / 0
     - 0 / 0
     - 1,092 (16.4%) / 866 (26.0%)
     - 1.45 / 1.67
   * - 625 ps, seed 1
     - 296 / 317
     - 280 / 294
     - 8 / 33
     - 3 / 0
     - 0 / 0
     - 820 (12.3%) / 830 (24.9%)
     - 1.46 / 2.08
   * - seed 2
     - 296 / 317
     - 285 / 294
     - 3 / 38
     - 2 / 0
     - 0 / 0
     - 666 (10.0%) / 726 (21.8%)
     - 1.43 / 2.31
   * - seed 3
     - 296 / 317
     - 281 / 295
     - 3 / 33
     - 4 / 0
     - 0 / 0
     - 784 (11.8%) / 866 (26.0%)
     - 1.08 / 1.76
   * - seed 4
     - 296 / 317
     - 282 / 292
     - 3 / 29
     - 5 / 0
     - 0 / 0
     - 561 (8.4%) / 762 (22.9%)
     - 1.12 / 1.89
   * - seed 5
     - 296 / 317
     - 280 / 293
     - 3 / 31
     - 5 / 0
     - 0 / 0
     - 754 (11.3%) / 742 (22.3%)
     - 1.41 / 1.67
   * - seed 6
     - 296 / 317
     - 280 / 297
     - 6 / 26
     - 7 / 0
     - 0 / 0
     - 807 (12.1%) / 766 (23.0%)
     - 1.59 / 1.74
   * - seed 7
     - 296 / 317
     - 282 / 293
     - 3 / 29
     - 5 / 0
     - 0 / 0
     - 787 (11.8%) / 762 (22.9%)
     - 1.04 / 1.88

Every workload run now compares 7 STATE or COV words across a commit. The
eleven other runs of design.json compare exactly what they did before, and
their reads that meet an update stay counts, as before:

.. list-table::
   :header-rows: 1

   * - Run
     - Reads
     - Words
     - Acquired bits
     - Not compared
   * - lanes, reset_commit
     - 0
     - 0
     - 0
     - 0
   * - ring
     - 145
     - 54
     - 20
     - 0
   * - reset_tx
     - 34
     - 1
     - 7
     - 16
   * - reset_ring
     - 6
     - 2
     - 0
     - 0
   * - reset_min
     - 6
     - 1
     - 4
     - 0
   * - dr5
     - 165
     - 27
     - 26
     - 14
   * - dr6
     - 330
     - 166
     - 0
     - 4
   * - dr9
     - 248
     - 50
     - 12
     - 0
   * - lag_search
     - 293
     - 67
     - 52
     - 16
   * - restart
     - 237
     - 151
     - 36
     - 66

The ring run's busy frames (4 before) no longer count as repeats, because
its deliberate collisions bypass the repeat path; restart repeats 4 busy
reads. The twelve runs together
took 12.4 s of CPU before and 14.6 s after, and FIGURE estimate_cycles stays
3,328 at 20 engines.

The twelve runs pass on every configuration: release 1.1, the trim hold
change (its own twelve runs, with its own cases), the grade at 625 ps and
the derivative. The trim hold change's RTL, design and bench patches apply
to the stronger bench without fuzz. ``make check-engines`` passes with the
workload at 12 engines.

Function sign-off on release 1.1
--------------------------------

``make signoff-function`` (lock, design, bench, coverage and mutants of
release 1.1) on the working tree with the stronger bench:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 86 s
   OPEN  mutants      1 of 2 items passed, 372 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   figures: ... bench_state_words=293 bench_acquired_bits=28 bench_dropped_reads=0 bench_busy_repeats=0 bench_sweep_margin_cycles=855

Coverage is unchanged at 98.90% of lines and 98.27% of branches. The
mutant draw is R20's: 24 of 30 caught, with the same six survivors (4, 5,
10, 12, 15 and 17), and 17 of 20 in control. The stronger reads catch no
further mutant, because each survivor changes no output (``make
prove-mutants``, R11 and R15), and the sign-off's proof step again stopped
each at its CPU limit, so the mutant row of signoff/pending stands as it
was.

Sign-off on the stronger bench
------------------------------

From a clean clone of commit 3255ec1 with the lock's copy, an empty build
folder and an empty HOME, at 8 threads, ``make signoff
SIGNOFF_ARGS=--record`` ran from 04:14 to 05:59 UTC on 25 December 2026
and ``make signoff-lp SIGNOFF_ARGS=--record`` from 05:59 to 06:33 UTC.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1340 s
   SIGNOFF OPEN zenith_ical (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   OPEN  rebuilt      5 of 7 items passed, 2 s
   OPEN  mutants      1 of 2 items passed, 1302 s
   SIGNOFF OPEN zenith_ical_trim_hold (not signed off): 28 passed; open: mutants, rebuilt; not applicable: antenna, levels, faults, record
   OPEN  rebuilt      6 of 7 items passed, 2 s
   OPEN  mutants      1 of 2 items passed, 1295 s
   SIGNOFF OPEN zenith_ical_1g6 (not signed off): 27 passed; open: mutants, rebuilt; not applicable: frozen, antenna, levels, faults, record
   make signoff: NOT signed off (see the lines above)
   OPEN  rebuilt      6 of 7 items passed, 2 s
   OPEN  mutants      1 of 2 items passed, 1215 s
   SIGNOFF OPEN zenith_ical_lp (not signed off): 27 passed; open: mutants, rebuilt; not applicable: frozen, antenna, levels, faults, record
   make signoff-lp: every script passed; the SIGNOFF line above is the verdict

The release run of each configuration followed on the same build, one
at a time (``signoff run signoff/CONFIG.toml --release``), release 1.1 at
``-j 8`` until 06:51 UTC and the grade, the derivative and the trim hold
change at ``-j 14`` until 07:37 UTC:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1060 s
   SIGNOFF FAIL zenith_ical (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
   FAIL  rebuilt      6 of 7 items passed, 2 s
   FAIL  mutants      1 of 2 items passed, 723 s
   SIGNOFF FAIL zenith_ical_1g6 (not signed off): 28 passed; failed: mutants, rebuilt; not applicable: frozen, antenna, levels, faults
   FAIL  rebuilt      6 of 7 items passed, 2 s
   FAIL  mutants      1 of 2 items passed, 661 s
   SIGNOFF FAIL zenith_ical_lp (not signed off): 28 passed; failed: mutants, rebuilt; not applicable: frozen, antenna, levels, faults
   FAIL  rebuilt      5 of 7 items passed, 2 s
   FAIL  mutants      1 of 2 items passed, 710 s
   SIGNOFF FAIL zenith_ical_trim_hold (not signed off): 29 passed; failed: mutants, rebuilt; not applicable: antenna, levels, faults

Each configuration is open on its rows of signoff/pending alone, and each
release run fails on those rows alone. ``make
signoff`` ends "NOT signed off" for one project script, the trim hold
change's own equivalence (``EQUIV FAIL: no answer``), which is its
``trim_hold_equiv`` row; every other script passed and every bad case
failed. The bench compared 293 STATE or COV words and 28 acquired bits in
the workload run at 677.966 ps (294 and 33 at 625 ps), with no read left
uncompared, no busy repeat and a smallest margin of 855 cycles (830 at
625 ps).

The rebuilt layouts equal their committed checksums: release 1.1's GDS,
final netlist and hand-off netlist (``make trim-hold-base``), the trim hold
change's GDS and hand-off netlist (ae5afa42..., c8c62cd9..., as in R20),
the grade's netlist, GDS and both SPEFs (handoff/grade_1g6, R22's layout),
and the derivative's netlist, GDS and both SPEFs (handoff/lp, R22's
layout).

Power moves with the longer workload, which reads the memories more often.
Power and drop rest on the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Power, R20 / R21 / R22
     - Power, R23
     - Drop VDD / VSS, R23
     - Setup / hold, R23
   * - release 1.1
     - 98.63 mW (R20)
     - 99.14 mW
     - 2.43% / 2.28%
     - +9.0 / +7.4 ps
   * - release 1.2, trim hold
     - 98.64 mW (R20)
     - 99.15 mW
     - 2.43% / 2.28%
     - +9.9 / +7.4 ps
   * - release 1.3, grade
     - 105.7 mW (R19)
     - 106.28 mW
     - 2.63% / 2.47%
     - +28.3 / +6.1 ps
   * - release 1.4, derivative
     - 72.77 mW (R21), 72.81 mW (R22)
     - 73.05 mW
     - 1.61% / 1.52%
     - +34.0 / +6.8 ps

Coverage is 98.90% of lines and 98.27% of branches on release 1.1, the
grade and the derivative, and 98.90% and 98.28% on the trim hold change.
The mutant draws of release 1.1, the trim hold change and the grade stand
at 24 of 30 with release 1.1's six survivors, and the derivative's at 25
of 30 with five of them, as in R20 and R21, and the sign-off's
proof step again stopped each at its CPU limit, so each configuration's
mutant row of signoff/pending stands as it was. runs/signoff.csv takes the
figures recorded by these runs.

CI
--

CI runs the three function sign-offs, the derivative's side-by-side
compare and the engine-count check with the stronger bench. On a clean
clone of commit 77cd95c with an empty HOME and 8 threads, ``.ci/run``
passed in 1,337 s (22.3 minutes), against 1,638 s on 19b3f3c.

Not done
--------

- None of the four configurations is signed off: each release run fails
  on its rows of signoff/pending, as listed there.
- Weaknesses that remain: a STATE or COV word of channel 3 is not compared
  across a commit, because the documents say only that its update ends
  before the commit; STATUS's commit count and bits 2 and 3 are not
  compared across a commit, and an acquired-bit comparison deferred past
  two commits is dropped with only the floor to guard it; the busy bound
  (42 repeats) lies far above anything seen (one repeat); the other runs'
  reads that meet an update stay counts, not errors (reset_tx 16, dr5 14,
  dr6 4, lag_search 16, restart 66).
