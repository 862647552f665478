R16: release 1.1 release run, and the cause of its setup figure
===============================================================

Release 1.1's layout and sign-off are R15 (commit e20e951). This run makes
the release run that R15 left out, on commit c893bc8, and finds why setup
fell from +31.9 ps (R12) to +9.0 ps.

The run
-------

The lock check fails on a checkout of e20e951 once the lock holds the trim
hold limits, so the run is on c893bc8, which adds the project's copy of
them. Its design, constraint, flow and sign-off files are those of
e20e951: ``git diff --stat e20e951 c893bc8`` lists only the README, the
design review, the integration notes, the specification's text, the run
records and pictures, runs/signoff.csv, the reason text of the mutant row
in signoff/pending and the new limits file (13 files, 475 insertions, 41
deletions).

From a clean checkout with an empty build folder, on 24 December 2026,
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from 03:18 to 03:53
UTC, then ``signoff run signoff/zenith_ical.toml -j 8 --release`` on the
same build from 03:53 to 04:16 UTC:

::

   SIGNOFF OPEN zenith_ical (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   make signoff: every script passed; the SIGNOFF line above is the verdict
   FAIL  mutants      1 of 2 items passed, 1388 s
   SIGNOFF FAIL zenith_ical (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The record left runs/signoff.csv unchanged, and the GDS (sha256
7cb50e7565227b825a51fbda98318f6d5a0179df488ba8a9699945faf36ed290) and the
hand-off netlist (sha256
f134ddd62a8fab5dbe090baac7f41437ebd76c646a5449ac45bc4bdb0aa7db12) equal
R15's. The README's table of release 1.1 had the netlist's checksum ending
in ...0170521cd, which matches no build: it ends in ...aa7db12.

The cause of the setup figure
-----------------------------

R15 put the loss on the tree step that delays the main tree by about 30 ps
to meet the divided trees. R13 ran that same step on the release 1.0
placement and signed off at +34.0 ps, so the paths were compared. R13 was
rebuilt (the placement of 17194ad at 8 threads, then the closure stages of
5fbfb75 at 4 threads), and its slack check gave the figures of its record to
the last digit (setup 0.034005 ns, hold 0.008055 ns).

.. list-table::
   :header-rows: 1

   * - Path (func, SS)
     - R13
     - Release 1.1
   * - u_config.wait_code_q[12] to g_lane[1].u_lane.code_q[4]
     - +34.0 ps, worst
     - +79.0 ps
   * - g_lane[15].u_lane.low_carry_q to g_lane[15].u_lane.total_q[18]
     - +40.9 ps, second
     - +21.4 ps
   * - tx_data[3] to g_lane[0].u_lane.x_q[3]
     - +60.5 ps
     - +9.0 ps, worst
   * - tx_data[13] to g_lane[0].u_lane.x_q[13]
     - +58.6 ps
     - +9.5 ps, second

The two worst release paths are sample inputs. Each carries four BUFx4 hold
buffers worth 162 ps at SS, 35 ps more than the same paths in R13, and
their capture clock comes 11 ps earlier against the reference register,
yet they keep +50 to +56 ps of hold at FF against the 8 ps margin. Over all
256 sample paths the mean slack fell by 21.9 ps (3.31 hold buffers a path
against 2.63), while the 226 DAC outputs gained 20.6 ps and the 600
clk_div4 transfers into the lanes 9.4 ps on average, so the tree step costs
nothing. The hold repair after the tree sized that padding on the global
route estimate, which puts the clock of the west-edge sample registers
18 ps later at FF than extraction does (11 ps in R13), and no later step
takes it out. No spare group stands between a sample pin and its register.

Proposed next step, not made: in the ECO stage, take the largest hold
buffer behind the AND gate out of each of the 77 sample paths under
+40 ps. Tried in memory on the release database with the sign-off's
parasitics, the worst sample path went from +11.5 to +40.8 ps and the
least hold on the sample paths stayed at +27.7 ps (func) and +23.2 ps
(shift) at FF. The block's setup is then expected at about +21 ps, set by
g_lane[15].u_lane.total_q[18], whose loss from R13 (and those of
g_lane[3].u_lane.code_q[0] and u_txsum.count_q[18]) was measured but not
traced.

Not checked
-----------

The proposed fix was not routed or judged by the sign-off command. Setup
was compared at SS in the functional mode only, and hold on the sample
paths only.

CI
--

``.ci/run`` on a clean clone of commit 06cf4e7 with an empty HOME and 8
threads, after both releases were recorded, passed in 1,287 s (21.5
minutes), with the lock, design and bench checks of both configurations.
The commits that close this issue add only records and documents to it.
An earlier try on the same commit, beside the release run, lost two
compiler processes to memory exhaustion and stopped in the model build.
