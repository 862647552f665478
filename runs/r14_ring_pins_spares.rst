R14: ring pins north, spare cells and the new tree step
=======================================================

Release 1.0 broke the floorplan requirement that puts the ring, the clocks
and the scan pins on the north edge. Its four ring ports (18 pins) stood on
the west edge below the tracker memories, and the floorplan check passed
them because its own pin rules said west. The check now takes each port's
edge from the specification's pin edge table and the ports from the
interface's port table. On the release 1.0 layout it fails:

::

   FAIL  every pin stands on its edge: ring_in_data (8 pins), ring_in_valid, ring_out_data (8 pins), ring_out_valid on the west edge, planned north
   FAIL  north pins stand between memories, clear of the pin channels: clk_ring stands in the pin channel east of u_despread.g_acc\[4\].u_acc.u_macro
   Floorplan check failed: 2 of the checks above

The second line is a fault that the old rules did not look for. The clock
pins were meant to stand over the back gap nearest the middle, but the
floorplan measured that gap from the west side of an R0 memory, which is
its pin side, so the five clock pins stood in the pin channel of the third
engine pair. They now stand over the back gap at x = 102.9 to 104.4 um.

The ring pins stand at the west end of the gap between the tracker and
engine memories (x = 26.6 to 27.6 um), ahead of the scan pins that share
the gap. With the pins alone moved, the placer left the ring node where the
configuration registers pull it, 60 um south of its pins. A placement
region under the tracker memory, sized for 40% of the area of the node's
192 registers (70 um2), holds them during global placement right under the
pins (x = 20 to 33 um, y = 63 to 77 um).
``make check-floorplan`` passes on the new layout and fails on a copy
with ring_in_valid moved back to the west edge, in CI.

Spare cells. A stage after global placement lays 108 groups of ten cells
(NAND2, NOR2, INV, BUF, AO21, OA21, AO22 as the 2:1 mux, a scan flop, and
a TIELO and TIEHI cell that hold every input) on a grid over the lane
strips and the north band. They are fixed, kept from repair, stitching and
the tree, and ``make check-spares`` holds the final layout to the stage's
list and fails on a copy with one spare deleted and one output connected.

Clock trees. Run R13 found the cause of R12's skew on the R12 placement
and changed the tree step: the main tree is delayed to meet the divided
trees, and the memory clock leaves are chosen on estimates that foretell
extraction. That step was taken onto this placement last.

Each step was judged after the ECO at 8 threads, with ``make clock-report``
(SS, worst of the domains and of the crossings):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold FF
     - Skew in a domain
     - Crossing skew
   * - R12 (release 1.0)
     - +20.9 (flow), +31.9 (sign-off)
     - +8.3
     - 54.0 (clk_div2)
     - 58.7
   * - pins moved
     - +12.5
     - +8.6
     - 37.4 (clk_div4)
     - 52.1
   * - ring node region
     - +20.2
     - +8.1
     - 43.2 (clk_div4)
     - 55.9
   * - spare cells
     - +12.6
     - +9.2
     - 49.0 (clk_div4)
     - 57.4
   * - trees rebalanced
     - +12.3
     - +9.3
     - 34.0 (clk_div2)
     - 29.2
   * - ring region: own registers, released after placement
     - +10.6
     - +8.0
     - 37.5 (clk_tx)
     - 36.0

The first release sign-off of this layout (commit 4f49832) failed its
electrical check: 57 pins over the 0.32 ns slew limit at SS, the worst
``load_slew18577/A`` at 0.399 ns and ``output7099/Y`` at 0.394 ns. The
output buffers of trim_skew and the input buffers of obs_data stood at
x = 31 to 35 um, inside the ring node's region, 150 um from their east-edge
pins. Repair adds every buffer that it inserts to the group of a cell that
the buffer serves, and the region had been filled with the node's whole
logic cone, which reaches through the read-back path into the trim and
configuration registers. The region now holds the node's 192 registers
only and is released once global placement is done, so repair and
detailed placement no longer see it. The flow's own reports had listed the
violations, but nothing read them, so the flow check now fails on any pin
over its slew or capacitance limit. It fails on the reports of that layout
with 65 pins and passes on the corrected one.

Every step kept 0 router violations. Without the new tree step, skew moved
by 6 to 17 ps from one placement to the next, and the crossings stayed
between 52 and 58 ps. With it every domain is under 38 ps and every
crossing under 37 ps at SS, and under 29 and 33 ps at FF.

The cost is setup, +10.6 ps in the flow against +20.9 ps in R12 (sign-off
figures are in R15). Output budgets count from the mean clk_tx arrival at
the port registers, and the new tree step delays the main tree to meet the
divided trees, so the DAC output registers, the latest clk_tx sinks, stand
about 45 ps after the reference register, and the coefficient transfers
from clk_div4 into the lanes keep what is left. Before the tree change
those transfers were the worst paths (``u_config.code_written_q`` to
``g_lane[4].u_lane.code_q``, +12.5 ps), with launch 50 ps after capture.
The release sign-off of this layout is run R15.

Correction (run R16): the paths of the sign-off do not bear the paragraph
above out. The DAC outputs and the clk_div4 transfers gain slack on this
layout against R13, which has the same tree step on the R12 placement. The
worst paths are sample inputs that carry surplus hold buffers.
