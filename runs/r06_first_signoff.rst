R6: first whole sign-off run
============================

``signoff run signoff/zenith_ical.toml --record`` on the layout of R5
(commit 9807f6e for the layout, the frozen RTL), in func and shift at SS,
TT and FF. Excerpt of the report:

::

   PASS  lock, placement, size, grid, structure, design
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 74 crossings with no [[crossing]] entry
   PASS  bench        17 of 17 items passed
   PASS  parasitics, slack (36 of 36), macros, corners (11 of 11), coverage
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 11 pins over; worst g_lane[1].u_lane.gain_s1_q[6]/SE 0.3314 ns (at most 0.32)
           fail slew/shift/SS: the same 11 pins
           fail port_buffers: 211 ports meet logic with no buffer or pad between
   PASS  lvs, routing, power, gatesim (24 of 24), drc, equiv, ir
   PASS  constrained, exceptions, clocks (19 of 19), sdc (22 of 22)
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught

Setup and hold are met in both modes at every corner with extracted
parasitics and 5% OCV, and the port-register clock check passed, which is
the run that design review finding DR-7 asked for (dac_phase registers on
the balanced tree). Static IR drop passed on both rails with the bump map
of the specification as feed points (DR-8); the memories' power is the
specification's estimate, so the drop is an estimate too. The kit's DRC
deck, LVS by tracing, and both equivalence checks passed.

What failed and what follows:

- crossings: the ring handshake's synchronizers, its qualified data and
  the ring flops that end scan chains had no entry. The entries were
  written from the run's drafts after it, with reasons, and have not been
  through a run yet.
- electrical: the scan-enable tree leaves 11 enables 11 ps over the slew
  limit, and the flow inserts no port buffers. Both are flow changes for
  the next layout, and stand in signoff/pending.
- mutants: 25 of 30 caught against 26 needed; the survivors are listed in
  signoff/pending with the reasons found so far.

The run ended:

::

   PASS  rtl          7 of 7 items passed, 856 s
           note: not a full proof: 45 of 39429 compare points rest on 20000 random cycles
           (the tracker multiplier's product register)
   PASS  goals        1 of 1 items passed        (estimate_cycles_at_16_engines = 4096)
   N/A   record       16 figures were written to runs/signoff.csv
   figures: setup_slack_ns=0.006689 hold_slack_ns=0.006701 power_mw=94.553
            ir_drop_pct=2.715 clock_latency_ns=0.279 clock_slew_ps=59.2
   SIGNOFF FAIL zenith_ical (not signed off): 25 passed; failed: mutants, crossings, electrical

The verdict is FAIL rather than OPEN because the crossing entries were
written after the run started. Power is 94.6 mW, 55.7 mW of it in the
memories by their stated estimates, and the static drop 2.72% (19.0 mV),
an estimate for the same reason.

A second whole run (``make signoff``) after the crossing entries were added
passed crossings and ended ``SIGNOFF OPEN zenith_ical (not signed off): 27
passed; open: mutants, electrical``, with the record check at 18 of 18
against runs/signoff.csv. Both open items stand in signoff/pending.
