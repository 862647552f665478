R7: core at 63% and memory pin phases
=====================================

The configuration unit gained the APPLY register and the tracker the code
rule by class, and synthesis gave 58,664 cells (12,321 um2 with the
memories). With the row count floored to a multiple of 8, the core would
have stayed at 416 rows and started at 65.1%, against the specification's
63%. The row count is now the multiple of 8 nearest to the 63% height:
424 rows, a core of 171.72 x 114.48 um in a 178.20 x 118.80 um die, which
starts at 63.1%.

The first run at 424 rows ended detailed routing with 389 violations,
nearly all M4 corner, end-of-line and spacing markers between signal wires
and the memory's own supply pins, at two places:

::

   214 at x = 136.4 um   (pin edge of the first MY fold memory)
   134 at x = 160.8 um   (pin edge of the second MY fold memory)
   Violations left: 140 Metal Spacing on M4, 88 Lef58SpacingEndOfLine on M4,
   53 Lef58EolKeepOut on M4, 36 Short on M4, 18 Corner Spacing on M4

The wider core had widened the pin channels from 5.08 to 5.56 um, which
moved the fold memories' pin edges to new phases on the M3 and M5 tracks.
The tracker memory, whose pin edge kept the phase that it had in R5, routed
clean in both runs. The floorplan now builds the channels, the gaps between
the backs of two pairs and the gaps between groups from whole steps of
0.432 um, the smallest length that is a whole number of M3 pitches, M5
pitches and sites. Every memory pin edge then has the phase of the tracker
memory's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 416 rows (R5)
     - 424 rows, first try
     - 424 rows, pin edges on one phase
   * - floorplan utilization
     - 64.4%
     - 63.1%
     - 63.1%
   * - pin channels
     - 5.08 um
     - 5.56 um
     - 5.18 um
   * - router violations
     - 0
     - 389
     - 0
   * - setup WNS at SS (routed)
     - +9.0 ps
     - not judged
     - +10.4 ps
   * - hold WNS at FF (routed)
     - +4.8 ps
     - not judged
     - +6.2 ps

``make check-floorplan`` passes every item, among them the utilization
(63.1%) and the channel width (5.18 um). ``make check-flow`` passes on the
routed layout. Global routing reported 359 tracks over on 356 gcell edges
against the router's reserve and no edge short of tracks. The sign-off
command was not run on this layout; the whole run follows the electrical
fixes.
