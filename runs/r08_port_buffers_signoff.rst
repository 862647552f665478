R8: port buffers, scan enable slew and the second whole sign-off
================================================================

R6 left two electrical items open. The scan enable tree drove 11 SE pins
in g_lane[1] at 0.331 ns of slew at SS (limit 0.32 ns), and 211 ports met
logic with no buffer between.

scan_en and test_mode are held by case analysis in both modes, so the
timer gave their nets no slew, and no repair after placement saw the tree.
The legalizer also keeps cells that belong to no lane out of the lane
strips, so the tree's last buffers stood above the strips and drove SE pins
35 um down. The repairs, the stage reports and the ECO trigger now lift
that case analysis, and new buffers join the lane of most of their loads.
Every port got a buffer beside its pin before placement repair (clk_scan a
clock root buffer, scan_en and test_mode inserted by hand because
buffer_ports passes ports under case analysis), and the buffers are locked
after legalization. In func mode the setup check from scan_in to the first
SI pin of each chain is false, with its reason in the constraints, because
that path is never selected there. Its hold check stays.

With the port buffers in, detailed routing left one M6 short where more nets
met than tracks, and extraction stops on a short. The stage now takes out
the wires of the nets of any marker that is left and routes them again from
the guides, up to twice; the second pass ended with 0 violations. The
crossing check then failed on three scan chain ends that the new stitching
put in the ring node, and the chain-end entry was renewed from the chain
report.

``make signoff SIGNOFF_ARGS=--record`` renewed runs/signoff.csv, and the
following ``make signoff`` gave:

::

   SIGNOFF OPEN zenith_ical (not signed off): 28 passed; open: mutants
   electrical slew/func/SS pass 0 pins over; worst ...code_q[7]/SE 0.2717 ns (at most 0.32)
   electrical port_buffers pass 0 ports meet logic with no buffer or pad between
   slack setup/func/SS pass 0.01707 ns, u_config.code_word_q[13] to g_lane[1].u_lane.code_q[5]
   ir drop/VDD pass 2.3281 % (at most 3), drop/VSS pass 1.7669 %
   power total pass 95.24 mW on the run test=workload,seed=1
   mutants all fail 83.333 % (at least 85), 25 of 30 caught
   make signoff: every script passed; the SIGNOFF line above is the verdict

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R8
   * - synthesized cells
     - 57,143
     - 58,650
   * - setup slack (sign-off, worst mode and corner)
     - +6.7 ps
     - +17.1 ps
   * - hold slack (sign-off)
     - +6.7 ps
     - +5.3 ps
   * - worst SE slew at SS
     - 331 ps (11 pins over)
     - 272 ps
   * - ports without a buffer
     - 211
     - 0
   * - static IR drop VDD / VSS (estimate)
     - 2.72% / not recorded
     - 2.33% / 1.77%
   * - power (workload, TT, estimate)
     - 94.6 mW
     - 95.2 mW
   * - clock report, worst crossing skew SS / FF
     - 49.4 / 32.4 ps
     - 44.2 / 31.0 ps
   * - area report, SLVT share of the routed cells
     - 3.1%
     - 3.9%

The project's scripts in the same run passed: clock report at SS and FF
(insertion 276 / 310 / 305 ps for clk_tx, clk_div2 and clk_div4 at SS, skew
within a domain at most 56.9 ps on clk_div2), area report (62.92% at the
floorplan), scan shift of all 32 chains (and the cut-link netlist fails),
equivalence, the four-state reset check, the reference model and the engine
count check. ``make handoff`` wrote every view from this layout.

Open: the mutant bar (25 of 30, needing 26). Of the five survivors, the
multiplier saturation bit 16 cannot change the comparison that it feeds, and
the measurement-noise selection, divider count, transmit slot-sum last flag
and writer busy flag change nothing that a run has shown at an output. The
DR-32 case (``make bench-misses``) was run and fails, as listed. The DRC
deck ran on 44 of the die's 216 windows, as the command draws them.
