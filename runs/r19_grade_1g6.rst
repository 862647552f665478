R19: the 1.6 GHz grade on the changed workload, with the pin strips blocked
==========================================================================

Three changes close what R18 left open on the grade, all in the working
tree at 8 threads:

- The workload reads the STATE words by their channels' update windows
  (commit 5a4bc27), so the number that it compares no longer falls with
  the clk_tx period.
- ``make grade-1g6-abstract-cover`` checks release 1.1's abstract as a
  cover for the grade's GDS (commit ce9e574).
- The grade's detailed routing blocks the pin strips outside the pins
  (commit 97aa014). This gives layout C, which is layout B rerouted from
  its global route with the same placement, tree and ECO steps. It is the
  kept layout.

The sign-off runs took every check but the lock (``--only`` with the
other 33 checks), because the lock check fails on the changed bench until
the lock takes it, and it then stops every other check. The sign-off
command refuses a pending row for the lock. ``signoff run --only lock``
fails on each of the three configurations with
``1 of 14 locked files are missing or changed: tb/zenith_ical_tb.sv``.

Workload
--------

At 20 engines a set is 3,328 clk_div4 cycles, and each channel's words hold
still for 2,347 to 2,558 of them. A ring read takes 16 to 27 clk_ring
cycles, which is 59 to 98 clk_div4 cycles at 677.966 ps and 64 to 106 at
625 ps. The 70 reads after a commit therefore took about 4,700 and 5,100
cycles, more than a set, and in a fixed channel order more of them met an
update at the shorter period. The bench now reads a word only when a read
of 30 clk_ring cycles still ends before its channel's next update and the
next commit, and it reads first from the channel whose quiet time ends
first. It sweeps after commits 0, 2, 4 and 6 and waits for the commit after
the last sweep. The floor of 160 words, every other check, the runs and the
seeds are unchanged.

.. list-table:: STATE words compared by the workload run
   :header-rows: 1

   * - Seed
     - 677.966 ps, before
     - 677.966 ps, after
     - 625 ps, before
     - 625 ps, after
   * - 1
     - 192
     - 286
     - 159 (fails)
     - 280
   * - 2
     - 188
     - 282
     - 160
     - 285
   * - 3
     - 178
     - 280
     - 168
     - 281
   * - 4
     - 178
     - 286
     - 156 (fails)
     - 282
   * - 5
     - 179
     - 284
     - 163
     - 280
   * - 6
     - 185
     - 283
     - 160
     - 280
   * - 7
     - 182
     - 284
     - 161
     - 282

All 280 words of the four sweeps are compared in each of these runs. The
rest come from the random reads of the readback step. The twelve runs of
the design description pass at both periods (23.1 s and 22.6 s of CPU
together, four runs at a time on a loaded machine). A four-state run of the
workload with seed 1 passes too.

With the changed bench, the function checks of release 1.1 (``make
signoff-function LOCK_GROUP=``) pass design, bench and coverage. The mutant
draw catches 24 of 30, as before, with the same six survivors (numbers 4, 5,
10, 12, 15 and 17), and 17 of 20 in control. The function checks of the
trim hold change (``make trim-hold-function LOCK_GROUP=``) pass design and
bench.

Release 1.1's abstract as a cover
---------------------------------

The check takes each piece of metal on M1 to M7 within 1 um of the die
edge from the GDS, names its net from the routed DEF across the cuts, and
holds every piece that reaches an area outside release 1.1's obstructions
to the pin shapes of its net there.

.. list-table::
   :header-rows: 1

   * - Layout
     - Pieces in open areas
     - Outside the pin shapes
   * - release 1.1, rebuilt
     - 968
     - 0
   * - grade, layout B
     - 945
     - 58 on 57 nets: 50 M4 via landings under the east M6 pins, 8 M5 wire
       ends in the north strip
   * - grade, layout C (kept)
     - 831
     - 0

The bad case moves tx_data[0]'s metal 0.1 um along the west edge and fails
with ``M4,tx_data[0],0.0000,2.3080,0.0840,2.3320,2016 nm2 outside the pin
shapes``. Layout C carries 775 blockages during detailed routing, and routed
with no violation in every routed stage. The grade's own abstract still
differs from release 1.1's at 318 pins (signoff/pending). Its writer
merges each access via's outline on both of the via's layers, and 168 pins
differ by that 5 nm outline alone. The 126 east M6 pins lack release 1.1's
M4 landings, and 24 pins differ in further shapes.

Sign-off of layout C
--------------------

``make signoff-1g6 LOCK_GROUP=`` ran the same command as this run (the
option was taken out once the lock held the workload change, R20),
``signoff run signoff/zenith_ical_1g6.toml --only <every check but the
lock> --record``, which wrote the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   OPEN  rebuilt      6 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  bench        17 of 17 items passed, 378 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  power        4 of 4 items passed, 857 s
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 1069 s
   PASS  gatesim      24 of 24 items passed, 1128 s
   OPEN  mutants      1 of 2 items passed, 1356 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PARTIAL zenith_ical_1g6 (not signed off): 26 passed; open: mutants, rebuilt;
     not applicable: frozen, antenna, levels, faults, record; not run: lock

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst path
   * - func SS
     - +27.5 ps
     - +23.0 ps
     - u_txsum.sum_q[26] to sum_q[39] (setup)
   * - func TT
     - +116.6 ps
     - +13.5 ps
     - ring_in_data[6] to u_ring.in_data_q[6] (hold)
   * - func FF
     - +144.6 ps
     - +6.1 ps
     - u_fold.sum_q[11] to the u_fold.u_buf1_lo write data pin 11 (hold)
   * - shift SS
     - +543.6 ps
     - +23.8 ps
     - rst_n to u_clocks.u_rst_sync.meta_q (setup)
   * - shift TT
     - +569.1 ps
     - +13.7 ps
     - 
   * - shift FF
     - +578.9 ps
     - +6.1 ps
     - the same memory write data pin (hold)

The three worst setup classes at SS (``make path-classes`` in the grade's
build, on the hand-off parasitics):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Path
   * - other
     - +24.5 ps
     - u_txsum.sum_q[26] to u_txsum.sum_q[39]
   * - lane stages
     - +25.9 ps
     - g_lane[7] booth_one_q[5] to b1_sum_q[16]
   * - north band into lanes
     - +29.6 ps
     - u_config.wait_code_q[4] to g_lane[0] code_q[4]

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, changed workload
     - Grade, layout C
   * - power, workload with seed 1 (estimate)
     - 98.6 mW (clock 6.9, memories 57.6)
     - 105.7 mW (clock 7.5, memories 62.3)
   * - static drop VDD / VSS (estimate)
     - 2.43% / 2.28%
     - 2.62% / 2.46%, at u_fold.u_buf1_lo
   * - insertion clk_tx / clk_div4, SS
     - 
     - 306.7 / 302.7 ps
   * - skew clk_tx / clk_div4 / crossings, SS
     - 
     - 40.2 / 36.6 / 33.1 ps
   * - hold buffers, block / sample paths
     - 3,290 / 848 (R18)
     - 807 / 286
   * - coverage, lines / branches
     - 
     - 98.9% / 98.3%
   * - mutants, all / control
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20

Power rises by 7.1 mW at the shorter period. The clock network takes
0.6 mW of it, the memories 4.7 mW and the registers 2.2 mW. The energy of
the run falls slightly (8,918 against 8,983 nJ), because the run is 7.8%
shorter in time. Both power figures and both drops rest on the memories'
typical-only views. The drop stays under the 3.0% limit, and the flow's own
estimate was 2.88%, so no grid change was made.

Gate simulation passes the twelve runs on the synthesized and the final
netlist, and the estimate goal takes 3,328 clk_div4 cycles from the
workload run. The mutant draw leaves release 1.1's six survivors, which the
command's proof step stops at its 20 s CPU limit (empty proof logs), and
``make prove-mutants`` settles on the same RTL, so the row starts with
'tool:'. The grade's project checks (``make grade-1g6-checks``) pass on
layout C, among them the outline, the abstract check with release 1.1's
abstract, the hold report, scan shift and equivalence.

Release 1.1 rebuilds byte for byte with the changed flow scripts (``make
trim-hold-base``, same build):

.. code-block:: text

   build/zenith_ical/final/final.gds: OK  7cb50e7565227b825a51fbda98318f6d5a0179df488ba8a9699945faf36ed290
   build/zenith_ical/final/final.v: OK  8b40bf595c5327d264d175074bbc7dd76833ee129b1f4ebb99e65a32e254dee0
   build/zenith_ical/handoff/zenith_ical.v: OK  f134ddd62a8fab5dbe090baac7f41437ebd76c646a5449ac45bc4bdb0aa7db12

Weaknesses of the changed bench
-------------------------------

- The acquired bits come only from the random STATUS reads, so their number
  moves with timing (seed 4 at 677.966 ps went from 12 to 0) and no floor
  guards them.
- The readback step's STATE and COV reads are still timed blindly, and 0
  to 7 of them are dropped in a run.
- Every STATE or COV read that spans a commit is dropped, even for a
  channel whose words the commit does not change. The sweeps avoid such
  reads.
- At 625 ps a sweep and its readback take up to about 6,100 of the 6,656
  cycles before the next sweep's commit. One overrun costs a set, which the
  watchdog allows once.
- A read that takes more than 30 clk_ring cycles (a busy retry, never seen)
  is dropped rather than flagged.

CI (``.ci/run``) passed on a clean clone of commit 6a2d1fe with an empty
HOME in 1,407 s, without the lock group and the early run.

Not run. No clean-checkout release run of the grade was made, and the lock
check fails until the lock takes commit 5a4bc27. Layout picture:
``runs/r19_routed.png``.
