Zenith-ICAL integration notes
=============================

Zenith-ICAL is delivered as one hard block, ``zenith_ical``, placed and
routed on ASAP7 and timed at SS 0.63 V 100 C and FF. This note tells you
what the chip top needs to place it, connect it, time it and test it. The
behaviour at the ports and registers is in *Zenith-ICAL interface*, and the
derivation of the sizes below in *Zenith-ICAL specification*.

Views
-----

``make handoff`` builds every view from the final routed database into
``build/zenith_ical/handoff/``. Each view is rebuilt from the repository, so
none of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - layout
     - ``zenith_ical.gds``
     - the merged layout, with the memories' layouts
   * - abstract
     - ``zenith_ical.lef``
     - outline, pins and routing obstructions for the top's placement and
       routing
   * - timing models
     - ``zenith_ical_ss.lib``, ``zenith_ical_ff.lib``
     - the block's port timing at each corner, one corner a file
   * - netlist
     - ``zenith_ical.v``
     - the final gate-level netlist, with scan and clock trees
   * - parasitics
     - ``zenith_ical_ss.spef``, ``zenith_ical_ff.spef``
     - extracted at each corner, for flat timing of the top
   * - constraints
     - ``zenith_ical_func.sdc``, ``zenith_ical_shift.sdc``
     - the block's own constraints in each mode

Each timing model is written in a session that loads its corner alone,
because with several corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the top. The memories have typical
timing views only, so every figure that passes through a memory is an
estimate and carries the 10% derate that the block's own timing uses.

Placement and pins
------------------

The die is 183.06 x 122.04 um, 3:2 west to east. Samples (tx_data) enter on
the west edge. DAC data, dac_phase, trim words, obs_select and obs_data sit
on the east edge, next to the analog front end. Clocks, resets, the ring and
the scan ports sit on the north edge, with the ring pins at the north-west
corner. Lane i's tx_data and dac_data pins stand at the same height, in lane
order from south to north, so route the sample bus straight across. Every
digital port has a buffer next to its pin, and the interface document gives
each port's budget, counted from the mean clock arrival at the port
registers.

The block routes signals on M1 to M7, and its M8 and M9 carry the supply
straps, so treat the outline as a routing blockage on every layer and join
the block's supply on its M9 straps.

Supply and IR drop
------------------

VDD and VSS are M9 straps, 1.6 um wide at a 21.6 um pitch, over the whole
block. The block was judged with the chip's bumps as feed points: a 16 um
pad for each rail every 50 um in a checkerboard, each modelled as points on
the M8 and M9 straps under the pad (``make ir`` writes the map to
``build/zenith_ical/reports/bump_map.txt``). The specification allows 3%
static drop per rail in all. The block's own share, with that bump map, is
the figure of the latest sign-off run in the README. The chip's bumps,
package and any grid between the bumps and the block's M9 straps must stay
within what is left. The memories' power is the specification's estimate,
so the drop is an estimate.

Clocks
------

clk_tx comes from the DAC PLL at 1.475 GHz. clk_div2 and clk_div4 are made
inside the block by clock gates on the clk_tx root and are never seen at a
port. Their phase is given by dac_phase (0 in the clk_tx cycle after a
common rising edge). obs_data is sampled on clk_div2 edges, which are the
clk_tx edges at which dac_phase becomes 0 or 2, and the trim outputs and
obs_select change only on the clk_tx edges at which dac_phase becomes 0.
clk_ring (100 MHz) is asynchronous to all of them. clk_scan runs in scan
shift only.

The block's clock trees start at its clock pins. Their insertion delays at
SS and FF are in the clock report (``make clock-report``), and the timing
models carry them as latency. Balance the top's tree to the block's clock
pins with those figures.

Resets
------

rst_n and ring_rst_n are asynchronous, active low, and synchronized inside.
Hold rst_n low for at least 3 clk_tx cycles and ring_rst_n for at least 4
clk_ring cycles. After rst_n rises the block stays in reset for 18 more
clk_tx cycles. The interface document gives the output values during reset.

Test
----

Scan shift mode sets test_mode and scan_en to 1. Clock muxes at the clk_tx
and clk_ring roots then select clk_scan, every clock gate passes its clock,
and the internal resets are held inactive. There are 32 chains of 412 to
413 flops between scan_in[i] and scan_out[i], with lockup latches where a
chain changes clock tree. The flops of ASAP7 give an inverted output, so
a chain can invert between its ends. ``build/zenith_ical/final/scan_chains.csv`` lists
each chain's cells in shift order, with the inversions between them, for
the top's pattern generation. The block
has no test compression and no built-in memory test.

Ring
----

The block is one node of the chip's configuration ring, with node
identifier 0x5A. Every byte passes from ring_in to ring_out with a fixed
delay of 8 clk_ring cycles, so count 8 cycles for this node when you budget
the ring's loop.
