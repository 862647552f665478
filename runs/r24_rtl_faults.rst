R24: two RTL faults and a new layout of every configuration
===========================================================

Two faults gave wrong data at the ports from legal input, in the RTL that
every configuration builds from. An offset could be measured from a window
placed at a lag that the channel's samples did not have, and a STATE or COV
read lost at a ring reset could acknowledge the node's next access. This
run mended both, added a bench test for each, and laid out release 1.1, the
trim hold change of release 1.2, the 1.6 GHz grade and the low-power
derivative again. Every flow run was made in the working tree at 8 threads
on 25 December 2026.

Offsets measured at a stale lag
-------------------------------

The fold unit places each window at the lag base plus the lag that the last
commit put in force, and the tracker used a fresh window whenever the
channel was acquired. Nothing tied the window's lag to the lag at which the
update reads its accumulator words. A window placed while its channel's own
search ran, or after a search or a half-sample drift moved the lag but
before the next commit, was measured at the old lag, so slot p held another
sub-DAC's samples.

The fold unit now keeps each window's lag and the channel's delay trim in
force when obs_select changes. The tracker keeps both with the window's
sums and, at the measuring update, measures the offset only if the record's
lag base plus the lag from the current delay state and the window's trim
equals the window's lag. The window is used up either way. *Offset window*,
*Tracker*, *Lag search* and *Measurements* of the specification state the
rule.

The bench run ``window_lag`` puts channel 0 two channel samples early with
DAC offsets of up to 20 LSB, runs past acquisition, flips the offsets'
signs, moves the lag base by two and enables the loop again. It checks the
lanes' offset coefficients and the offset states against the model and
against the plant after the first commit that carries a measurement of the
channel (seed 13, 677.966 ps):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Telling lines
   * - before the mend (3503c9b)
     - BENCH FAIL, 179,997 errors
     - ``OFFSET[0] -3 after commit 5, the plant needs -19``;
       ``offset state of sub-DAC 0 3.03 LSB, the plant 19.08``;
       second run ``OFFSET[4] -20 after commit 5, the plant needs -7``
   * - after the mend
     - BENCH PASS
     - window 0 placed at lag 120 with the channel at 118, no offset
       measured; every OFFSET within 1 LSB of the plant's need after commit
       5; channel 1's window 8 at lag 122 with the channel at 120 refused in
       the second run

Seeds 1 to 16 pass at 677.966 and 625 ps. The model now fixes a window's lag
from the commits before its select edge and applies the same check.
``lag_search`` keeps its run: its window 0 keeps the enable's lag and is now
used up without a measurement.

A lost tracker read acknowledging the next access
-------------------------------------------------

A ring reset clears the node's request, and the node may launch its next
access as soon as request and acknowledge are low. A STATE or COV read
still waiting for the tracker on the clk_div4 side was answered later, and
that answer raised the acknowledge for whatever request was up, so the next
access left done with the lost read's data, or a write left done without
being made. The clk_div4 side now marks an access lost when its request
falls before the answer, on all three answer paths, and a lost access's
answer raises no acknowledge. *Resets* states it.

The bench run ``ring_lost`` resets the clk_tx family, sends a STATE read
that waits for the initialization, resets the ring for 4 clk_ring cycles
and sweeps a write to Q[0] or a read of ENGINES across the tracker's answer
(seed 14):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Telling lines
   * - before the mend (3503c9b)
     - BENCH FAIL, 7 errors
     - ``read of ENGINES left done at -3.6 clk_ring cycles from the answer
       with 000000, expected 000014``; ``write of 687bff to Q[0] left done
       at -3.2 clk_ring cycles from the answer but was not made``
   * - after the mend
     - BENCH PASS
     - writes 10 done, 11 busy (all 11 made later), reads 10 done, 11 busy,
       9 of each met the answer

Seeds 1 to 20 fail before the mend and pass after it.

Twelve bench entries
--------------------

The sign-off takes at most twelve bench runs, so an entry can now name
several tests (``+test=reset_ring,ring_lost``), which run one after the
other with a clk_tx reset between them. Running ``lag_search`` and
``window_lag`` together found a bench fault: two checking functions were
static, so STATUS reads of the first test were checked against the second
test's model. Both are automatic now.

Layouts
-------

Every configuration was laid out again from the corrected RTL. Four
problems showed on the way, and each has its own commit:

- The first layout sized the lane band from the new synthesized area
  (38.16 um against 38.36 um) and moved lane pins by up to 48 nm. The
  released outline, band and rows now live once in the block's settings,
  which the grade and the derivative read first.
- ``make hold-report`` found the input port class of release 1.1 at 7.5 ps
  against its 8 ps margin, because release 1.1's routed ECO still judged
  the port budgets on a reference register picked before extraction (R22
  fixed this for the grade and the derivative only). The ECO now reads the
  constraints again after extraction: 8.5 ps.
- The derivative's last setup round resized a launch flop and took a scan
  link to +3.4 ps at FF, and the grade's last hold round left a memory pin
  at 7.95 ps after its reroute. Both recipes now end with a hold round,
  whose padding aims 1 ps above the margin.
- Release 1.1's ECO left one new hold buffer at 325.7 ps of slew against
  320 ps. The design repair now runs again after the hold repair, with 10%
  of each limit in hand.

The trim hold metal change needed a new reading of the netlist: each trim
register now loads through an AND-OR cell whose keep select is the load
select's complement, the router's repair cloned the load select's OR cell
for 9 of the 160 load pins, and the reset tree has no inverted net. The
script takes both, and makes the reset's complement from spare inverters.
The read data register's load mux for bit 5 is now an OAI22, which takes
the data in the complement. The first run of the change ORed the hold bit
into that complement, so CONTROL bit 5 read 0 after a write of 1: the
sign-off's gate-level runs on the changed layout failed (``read of 000
returned 000018, expected 000038``) while its other checks passed. The
script now reads the mux's polarity and, for an inverting mux, clears the
complement with an OA21 and an inverter. It uses 37 spares (31 on the
first layout) and reroutes 103 nets with no router violation. Its held1 flop moved to spare_19_2_flop, which the
frozen table now lists. The first layout's script and patches are kept in
``eco/trim_hold/first_layout/``.

Flow figures of the final layouts (ps, setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Hold buffers
     - Cells
   * - release 1.1
     - +24.7
     - +8.5
     - 2,598
     - 76,955
   * - trim hold change
     - +24.7
     - +9.4
     - as release 1.1
     - as release 1.1, 37 spares used
   * - 1.6 GHz grade (625 ps)
     - +33.9
     - +9.0
     - 1,049
     - 75,528
   * - low-power derivative
     - +31.8
     - +9.0
     - 1,135
     - 75,811

Every configuration keeps release 1.1's die, rows, memories and pin
centres. Release 1.1's abstract differs from its first layout's at 265 pin
shapes, where the writer merges the new routes' access via outlines into
the pins, and the committed abstract was renewed. The grade's and the
derivative's own abstracts differ from release 1.1's at 347 and 338 of the
831 signal pins, which their pending rows give.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on commit 320b1f3 in the working
tree from 17:21 UTC. Every project script of release 1.1 passed (clock and
area reports, spare check, scan shift, equivalence, four-state reset,
model, engine counts, abstract check, hold report, update cycles, mutant
proofs), and its sign-off ended:

::

   OPEN  mutants      1 of 2 items passed, 2011 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
           equivalent, 1 set aside)
   SIGNOFF OPEN zenith_ical (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, levels, faults, record

The sequence was then stopped, and the other sign-off commands ran alone
at 14 jobs with ``--record``, one at a time. The derivative (18:12 to
18:40 UTC):

::

   OPEN  rebuilt      6 of 7 items passed, 3 s
   OPEN  mutants      1 of 2 items passed, 1325 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN zenith_ical_lp (not signed off): 27 passed; open: mutants,
   rebuilt; not applicable: frozen, antenna, levels, faults, record

The trim hold change, after the read mux fix (commit 75f3643, 19:23 to
20:00 UTC). Its first run, on the change before that fix, had failed its
gate-level runs on the CONTROL readback and was stopped:

::

   PASS  frozen       8 of 8 items passed
   PASS  gatesim      24 of 24 items passed, 1275 s
   PASS  equiv        6 of 6 items passed, 1450 s
   SIGNOFF OPEN zenith_ical_trim_hold (not signed off): 28 passed; open:
   mutants, rebuilt; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1
     - Trim hold change
     - Derivative
   * - setup / hold
     - +37.8 / +9.2 ps
     - +37.9 / +9.2 ps
     - +46.2 / +7.0 ps
   * - power on the workload (estimate)
     - 98.13 mW
     - 98.13 mW
     - 74.12 mW
   * - static drop, worst rail (estimate)
     - 2.43%
     - 2.43%
     - 1.73%
   * - mutants caught, all / control
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
   * - coverage, lines / branches
     - 98.91% / 98.28%
     - 
     - 98.91% / 98.28%

The bench's twelve entries took 40 s in all in the sign-off's bench check
(a note: over 40 s makes the gate-level and mutant runs slow). The
derivative's power rose from 73.05 mW (R23) with its 1,135 hold buffers.

Not run or not closed
---------------------

- The grade's sign-off on its new layout was not run in this session. Its
  flow timing (+33.9 / +9.0 ps), ``make hold-report``, outline, abstract
  cover (831 pieces, none outside) and released-abstract check were run.
  That check's bad case, a dac_data[0] arc 25% slower in the SS model,
  did not fail on the grade's new timing model (``abstract check passed a
  slowed arc``, dac_data slack 12.57 ps with and without the change), so
  ``make grade-1g6-checks`` fails on it; the cause is not found.
- No release run (``signoff run --release``) was made.
- ``make trim-hold-checks`` and ``make lp-checks`` were not run as wholes;
  their hold reports, outline and abstract-cover checks were.
- ring_lost covers a read waiting for the initialization, not one waiting
  for a channel update, and takes the answer's moment from the documents.
- window_lag relies on no commit falling inside a window, which the timing
  never allows and no run tries.

Release 1.1's routed layout is ``runs/r24_routed.png`` (make pictures).
