R4: first pass to GDS
=====================

The scan, clock-tree, routing, ECO and GDS stages were first run on the
placement of R1 (the netlist of commit 0d4c102, 54,700 cells). Timing from
the flow's own reports, with extracted parasitics after detailed routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS clk_tx / div2 / div4 / ring (ps)
     - Hold FF clk_tx / div2 / div4 / ring (ps)
   * - clock tree
     - +14.5 / +157.1 / +37.6 / +349.3
     - +6.4 / +5.1 / +5.1 / +7.7
   * - global route
     - +12.0 / +114.8 / +17.0 / +330.0
     - +5.7 / +6.5 / +5.4 / +7.6
   * - detailed route
     - +20.0 / +97.1 / +29.8 / +342.1
     - +5.9 / +6.9 / +5.7 / +8.8

Shift mode met setup by 614 ps and hold by 5.7 ps at FF. The router left 0
violations after starting from 14,758, with 0 unrouted nets. The ECO stage
found nothing to repair. 32 chains of 381 to 382 flops were stitched with
83 lockup latches, and the scan shift simulation passed on all of them.

The project's clock report on this layout, with extracted parasitics:

::

   insertion clk_tx      268.4 ps SS   161.4 ps FF   (limit 380)
   insertion clk_div2    310.4 ps SS   184.7 ps FF   (limit 450)
   insertion clk_div4    300.9 ps SS   177.8 ps FF   (limit 450)
   skew clk_div2          53.0 ps SS    37.2 ps FF   (limit 60, worst domain)
   crossing clk_tx->div4  41.1 ps SS    25.6 ps FF   (limit 60)

Two problems came out of it. The 64x64 memories are 28.0 um tall, which is
no whole number of M4 pitches, so with their tops flush with the core their
pins fell between the M4 tracks; an extra M4 track pattern through those
pins cured it. The flow's static IR estimate with the bump map of the
specification read 3.91% on VDD and 2.70% on VSS, worst at the fold
buffers in the north-east corner, against the 3% limit. That estimate uses
a default 10% activity and the memories' own Liberty power (35.7 of
64.9 mW), so it is an estimate; the sign-off IR check with the workload's
activity and the specification's memory power decides.
