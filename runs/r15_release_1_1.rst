R15: release 1.1 sign-off
=========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout
of commit e20e951 with an empty build folder, in 35 minutes. Every project
script passed: clock report, area report, spare check, scan shift,
equivalence, four-state reset, model, engine count, abstract check, hold
report, update cycles and mutant proofs. The release run
(``signoff run signoff/zenith_ical.toml --release``) was not made in this
session, so release 1.1 has no release verdict.

::

   PASS  electrical   13 of 13 items passed, 354 s
   PASS  slack        36 of 36 items passed, 359 s
   OPEN  mutants      1 of 2 items passed, 1180 s
   SIGNOFF OPEN zenith_ical (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   make signoff: every script passed; the SIGNOFF line above is the verdict
   HOLD REPORT PASS (func, FF): every class at 8.0 ps or more
   SPARE CHECK PASS (final)
   AREA REPORT PASS (final): utilization 73.70%, 73.14% without spare cells

An earlier sign-off of commit 4f49832 failed its electrical check
(57 pins over the slew limit, run R14), which the region fix answered.

Figures: setup +9.0 ps, hold +7.4 ps at sign-off (+8.0 ps in make
hold-report, which has no derates), 0 router violations, IR drop 2.44% on
VDD and power 98.7 mW (both estimates). Setup and hold are smaller than in
R12 (+31.9 and +8.3 ps). Setup was first put on the tree step that delays
the main tree to meet the divided trees, but the paths show otherwise (run
R16): the tree step costs nothing on the R12 placement (R13, +34.0 ps), and
the loss is surplus hold padding on the sample inputs, tx_data[3] to
g_lane[0].u_lane.x_q[3] being the worst path. Skew is at most 37.5 ps in a domain and 36.0 ps
at crossings at SS, 28.6 and 32.4 ps at FF.

Hand-off checksums (sha256), equal in this build and in an incremental
build of the same commit, as were every other hand-off view and both
pictures:

::

   zenith_ical.gds  7cb50e7565227b825a51fbda98318f6d5a0179df488ba8a9699945faf36ed290
   zenith_ical.v    f134ddd62a8fab5dbe090baac7f41437ebd76c646a5449ac45bc4bdb0aa7db12

The pictures in runs/ were drawn from this layout by the picture script of
the records commit, which adds the spare cells and the ring node colours.
Not run here: the release run, which run R16 made on the lock copy's
commit, and CI on the records commit.
