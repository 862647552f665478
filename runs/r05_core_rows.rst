R5: core rows and memory pin access
===================================

After the RTL of the tracker, fold and clock units changed, synthesis gave
57,143 cells and the flow stopped twice before routing.

Detailed placement failed with DPL-0036 (49 sites short): each lane is a
placement region of its own, and the lane band had been sized from the
lanes' synthesized area alone, while the scan swap and repair grow the
lane cells more than the rest. The band now carries 15% of room.

With the new cell area the core came out at 420 rows, and detailed
routing stopped with DRT-0073: 2,066 memory pins without an access point.
The memories stand flush with the core top, and at 420 rows the core top
lies half an M4 pitch off the track grid, so the pins of the 128x64 and
256x32 memories fell between tracks. Three attempts followed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router result
   * - move one bottom margin row pair to the top, 420 rows
     - 695 markers, all at one fold memory's pin edge; the router stopped
   * - also snap every memory's x to the track grid (pins on M5 tracks)
     - 851 markers at the fold memories' pin edges (stacked vias short)
   * - pins halfway between M5 tracks, or 36 nm past a track
     - 15 to 369 markers, not converging after 25 passes

The layout that routed clean in R4 had 416 rows. The row count is now the
multiple of 8 at or below the 63% target, which puts the core top on the
M4 grid and the memories where R4 had them. Detailed routing then ended
with 0 violations. The cost is a floorplan utilization of 64.4% against
the specification's 63%, listed in signoff/pending.

Flow figures on this layout (commit of this record), extracted
parasitics:

::

   mode  corner  check  worst
   func  ss      setup   +9.0 ps   (clk_tx +19.9)
   func  ss      hold   +13.5 ps
   func  ff      setup +129.2 ps
   func  ff      hold    +4.8 ps
   shift ss      setup +620.9 ps
   shift ff      hold    +8.4 ps
   router violations 0, unrouted nets 0

The flow's IR estimate with the bump map read 3.92% on VDD and 2.96% on
VSS, an estimate with default activity and the memories' own Liberty
power.

The project's clock report on this layout, extracted parasitics, no
derates:

::

   figure                       SS       FF     limit
   insertion clk_tx           267.2    157.7     380
   insertion clk_div2         277.7    170.5     450
   insertion clk_div4         300.6    177.3     450
   skew clk_tx / div2 / div4  22.8 / 20.9 / 35.9   60
   crossing clk_tx>clk_div4    49.4     32.4      60
   crossing clk_div4>clk_tx    42.8     23.9      60

The area report read 73.5% utilization on the routed layout (10,215 um2
of cells, 66,308 logic cells) and 3.1% SLVT cells.
