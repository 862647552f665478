R12: release 1.0 sign-off
=========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout
of commit 17194ad with an empty build folder, followed in the same build by
``signoff run signoff/zenith_ical.toml --release``. The flow rebuilt the
R11 layout (same clock, hold and abstract figures), and every project
script passed: clock report, area report, scan shift, equivalence,
four-state reset, model, engine count, abstract check, hold report, update
cycles and mutant proofs. The whole make signoff took 65 minutes, of which
the sign-off command took 23.

Verdict lines:

::

   make signoff SIGNOFF_ARGS=--record
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  crossings    7 of 7 items passed, 211 s
   PASS  slack        36 of 36 items passed, 354 s
   OPEN  mutants      1 of 2 items passed, 1224 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN zenith_ical (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   make signoff: every script passed; the SIGNOFF line above is the verdict

   signoff run signoff/zenith_ical.toml --release
   FAIL  mutants      1 of 2 items passed, 1070 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL zenith_ical (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

The release bars allow no open item, so the mutant bar, open with its
'tool:' reason in signoff/pending, fails there. Every other check passes in
both runs, among them the new rebuilt check on the committed abstract,
timing models and chip constraints, and record against the renewed
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R12 (release 1.0)
   * - synthesized cells (sign-off count)
     - 64,446
     - 64,446
   * - die
     - 183.06 x 122.04 um
     - 183.06 x 122.04 um (22,341 um2, the goal)
   * - setup slack (worst mode and corner)
     - +37.4 ps
     - +31.9 ps
   * - hold slack (FF, both modes)
     - +6.6 ps
     - +8.3 ps
   * - worst slew at SS
     - 274 ps
     - 268 ps (limit 320)
   * - static IR drop VDD / VSS (estimate)
     - 2.43 / 2.28%
     - 2.43 / 2.28%
   * - power on the workload (estimate)
     - 98.8 mW
     - 98.2 mW
   * - mutants caught, all / control
     - 24 of 30 / 17 of 20
     - 24 of 30 / 17 of 20, six survivors proved by make prove-mutants

Hold at FF sits on the scan shift links, in both modes, with the sign-off's
report and ``make hold-report`` in agreement:

::

   func  FF  +8.3 ps  u_tracker.u_ctrl.u_div.divisor_q[4] QN -> u_tracker.u_ctrl.u_div.bits_q[6] SI  (scan shift)
   shift FF  +8.3 ps  the same path
   input ports to registers      +11.2 ps  obs_data[23] -> u_fold.obs_q[23]
   clk_tx to divided clocks      +48.1 ps  u_clocks.rst_div2_q -> u_fold.wr_en_q
   divided clocks to clk_tx      +57.7 ps  g_lane[13].u_lane.staging_q[20] -> g_lane[13].u_lane.gain_q[11]
   memory input pins             +23.6 ps  u_fold.sum_q[117] -> u_fold.u_buf1_hi.u_macro/wdata_in[53]

The ten worst func-mode hold paths of the sign-off report all end on SI
pins; the first on a D pin is ring_in_data[5] into the ring node at
+12.4 ps.

Hand-off views of this run, rebuilt by ``make handoff``:

::

   4c269e8061026ea70a9d60eedca017c1b32ccd9d6d3d43352a96a203e380e94e  zenith_ical.gds
   9cc364f8c0810cc1f8ecf735daef36363de11c9942c5f0e28f36c6eeafbce21b  zenith_ical.v

The power and IR figures rest on the memories' typical-only views and the
specified memory power, so they are estimates. The layout pictures in
runs/ are this run's.
