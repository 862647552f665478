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
``build/zenith_ical/handoff/``. Only the hand-off step runs when the layout
is already built. The abstract, the two timing models and the two sets of
chip constraints are small text files, and they are also committed in
``handoff/`` at the top of the repository. ``make handoff-commit`` copies the
built ones there, and the sign-off command holds the committed ones equal to
the ones that it builds (timing figures within 1% or 0.5 ps). Every text
view names the script and the make target that wrote it in its first line.
Two runs of ``make handoff`` on one layout give identical files, and two
builds of one commit give the same bytes for every view, the GDS included,
whose header dates are written as zero (run R15).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Use
   * - layout
     - ``zenith_ical.gds``
     - copy of the final GDS
     - the merged layout, with the memories' layouts
   * - netlist
     - ``zenith_ical.v``
     - copy of the final netlist
     - the gate-level netlist, with scan and clock trees
   * - abstract
     - ``zenith_ical.lef`` (committed)
     - ``flow/handoff_abstract.tcl``
     - outline, pins, supply straps and routing obstructions
   * - timing models
     - ``zenith_ical_ss.lib``, ``zenith_ical_ff.lib`` (committed)
     - ``flow/handoff_timing.tcl``
     - the block's port timing in func mode, one corner a file
   * - parasitics
     - ``zenith_ical_ss.spef``, ``zenith_ical_ff.spef``
     - ``flow/handoff_timing.tcl``
     - extracted wires, for flat timing of the chip
   * - chip constraints
     - ``zenith_ical_func.sdc``, ``zenith_ical_shift.sdc`` (committed)
     - ``flow/handoff_sdc.tcl``
     - clocks, port budgets, case analysis and port exceptions of each mode
   * - clock trees
     - ``zenith_ical_clocks.txt``
     - ``scripts/clock_report.tcl``
     - insertion delay and skew of each domain at SS and FF
   * - scan chains
     - ``zenith_ical_scan.txt``, ``zenith_ical_scan_chains.csv``
     - ``flow/handoff_scan.tcl``
     - chains with their ports, lengths, ends and lockup latches, and each
       chain's cells in shift order

Each timing model is written in a session that loads its corner alone,
because with several corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the top. The models are written
without the ports' driving cells, which would otherwise count into every
arc. Their delay arcs are nominal, so derate the block by 5% as the rest of
the chip, as the block's own sign-off does. The memories have typical
timing views only, so every figure that passes through a memory is an
estimate.

The chip constraints hold what the chip needs at the block's ports. The
clocks and crossings inside the block are left out, because the timing model
holds them. A crossing's hold exception also holds for a port whose budget
counts from a clock on one side of it (scan_in into a chain head in the ring
node), so it is written again with the budget clocks. Budgets count from the
mean clock arrival at the block's port registers (see *Zenith-ICAL
interface*, section *Ports*). Each budget is set against a virtual clock
whose source latency is the late and early clock arrival at a register near
that mean, at the corner that the Tcl variable ``zenith_ical_corner`` names
(``ss`` or ``ff``, ``ss`` when you do not set it). The obs_data budget on
clk_div2 and the trim and obs_select budgets on clk_div4 count two and four
clk_tx cycles through multicycle paths, since the model relates every arc to
clk_tx.

``make check-abstract`` reads the abstract and a timing model into a small
top that holds the block, applies the func constraints, and compares the
setup slack at SS and hold slack at FF of every port with flat timing of the
final layout, so that an arc that is wrong on any one port shows, and not
only on the worst port of a group. The check allows 5 ps a port, and on the
layouts of run R25 every port agrees within 1.4 ps. The model carries no
clock reconvergence credit inside the block, so flat timing is compared
without it too. Setup of rst_n, ring_rst_n and scan_in is listed and not
compared, since those bounds ignore clock latency and the model's setup arcs
hold it. Through the model these bounds read later by the synchronizer's or
chain head's clock arrival. The check also holds the abstract's pins equal
to the netlist's ports, each on its planned edge, and shows that it fails on
a model with one arc slowed and on an abstract with one pin on the wrong
edge. The timing models hold func mode only, so time scan shift at the chip
flat, with the netlist, the parasitics and the shift constraints.

Placement and pins
------------------

The die is 183.06 x 122.04 um, 3:2 west to east, with its origin at the
lower left corner. Every pin stands on the die edge, 0.084 um deep on M4 and
M5 and 0.070 um on M6. Every digital port has a buffer next to its pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Span
   * - west
     - tx_data, lane 0 at the south
     - M4
     - y = 2.2 to 40.4 um
   * - east
     - dac_data, lane 0 at the south
     - M4
     - y = 2.3 to 40.4 um
   * - east
     - dac_phase, obs_select, trim_update, trim_delay, trim_skew, then
       obs_data beside the fold memories
     - M4 and M6 in turn
     - y = 41.1 to 85.1 um
   * - north
     - ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, at the
       west end of the gap between the tracker and engine memories
     - M5
     - x = 26.6 to 27.6 um
   * - north
     - test_mode, scan_en and scan_in, in the gaps between memory groups
     - M5
     - x = 27.7 to 128.6 um
   * - north
     - clk_scan, clk_tx, rst_n, clk_ring, ring_rst_n, over the gap between
       the backs of two engine memories
     - M5
     - x = 102.9 to 104.4 um
   * - north
     - scan_out
     - M5
     - x = 128.7 to 130.6 um

The edge of every port is set by the pin edge table of *Zenith-ICAL
specification*, section *Floorplan*. North pins stand only between
memories, never over a memory or a memory pin channel.

Lane i's tx_data and dac_data pins stand at the same height, so route the
sample bus straight across. The abstract gives each pin its shape on the
edge, with the enclosure of the block's own access via where it reaches out
of the pin. The block routes signals on M1 to M7. The abstract obstructs each
of these layers over the whole die, except for the strip along an edge that
carries pins on that layer, and the abstract writer stops if any other shape
of the block lies in such a strip. M8 and M9 hold only the supply straps.

Supply and IR drop
------------------

VDD and VSS are straps 1.6 um wide on M8 (west to east) and M9 (south to
north), at a 21.6 um pitch for each rail, and the abstract gives them as the
block's VDD and VSS pins. Join the chip's grid to the M9 straps. The block
was judged with the chip's bumps as feed points: a 16 um pad for each rail
every 50 um in a checkerboard, each modelled as points on the M8 and M9
straps under the pad (``make ir`` writes the map to
``build/zenith_ical/reports/bump_map.txt``). The specification allows 3%
static drop per rail in all. With that bump map the block's own drop is
2.43% on VDD and 2.28% on VSS, and its power on the testbench's workload is
98.13 mW (sign-off, run R25). Both are estimates, because the memories have typical
timing and power views only. The specification budgets 3 mW for each 128x64
register file, 1.5 mW for each 64x64 and 1 mW for each 256x32 memory. The chip's bumps, package and any grid between the bumps
and the block's M9 straps must stay within what is left.

Clocks
------

clk_tx comes from the DAC PLL at 1.475 GHz, or at 1.6 GHz for release 1.3
(see *Release 1.3*). clk_div2 and clk_div4 are made inside the block by
clock gates on the clk_tx root and are never seen at a port. Their phase is
given by dac_phase (0 in the clk_tx cycle after a common rising edge).
obs_data is sampled on clk_div2 edges, which are the clk_tx edges at which
dac_phase becomes 0 or 2, and the trim outputs and obs_select change only on
the clk_tx edges at which dac_phase becomes 0. clk_ring (100 MHz) is
asynchronous to all of them. clk_scan runs in scan shift only.

The block's clock trees start at its clock pins. Balance the chip's tree so
that the block's registers are clocked with the chip's registers that talk
to them, which means that the chip's clock reaches the block's pin earlier
by the block's insertion delay. The clock tree view gives the latest arrival
(insertion delay) and the skew of each domain, without derates, and the chip
constraints give the derated arrival at the reference register of each
budget. The timing models also carry the insertion delay as their clock
tree arcs. The figures of release 1.1 (run R15), in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay, SS
     - Skew, SS
     - Insertion delay, FF
     - Skew, FF
   * - clk_tx
     - 306.8
     - 37.5
     - 187.0
     - 28.6
   * - clk_div2
     - 288.5
     - 30.4
     - 162.9
     - 18.4
   * - clk_div4
     - 299.7
     - 36.9
     - 175.2
     - 26.2
   * - clk_ring
     - 142.3
     - 6.0
     - 83.8
     - 3.5

Skew between clk_tx and divided-clock registers at crossings is at most
36.0 ps at SS and 32.4 ps at FF.

Resets
------

rst_n and ring_rst_n are asynchronous, active low, and each enters through
a two-flop synchronizer, rst_n on clk_tx and ring_rst_n on clk_ring. Hold
rst_n low for at least 3 clk_tx cycles and ring_rst_n for at least 4
clk_ring cycles. After rst_n rises the block stays in reset for 18 more
clk_tx cycles. Inside the block, the wire from each reset port to its
synchronizer is bounded to one clk_tx period. The interface document gives
the output values during reset.

Test
----

Scan shift mode sets test_mode and scan_en to 1. Clock muxes at the clk_tx
and clk_ring roots then select clk_scan, every clock gate passes its clock,
and the internal resets are held inactive. There are 32 chains of 412 to
413 flops between scan_in[i] and scan_out[i], with lockup latches where a
chain changes clock tree. Every chain ends on a clk_tx family flop, and
six chains start in the ring node. Shift at 100 MHz, with budgets of 5 ns on
scan_in and scan_out. The flops of ASAP7 give an inverted output, so a chain can
invert between its ends. The scan view lists each chain's ports, length,
inversion, head and tail flops and lockup latches, and the chain file lists
each chain's cells in shift order, with the inversions between them, for the
chip's pattern generation. The block has no test compression and no
built-in memory test.

Spare cells
-----------

The block contains 1,080 spare cells for a change of the metal and via
layers alone, in 108 groups of ten cells in one row. Each group has one
NAND2x1, NOR2x1, INVx2, BUFx2, AO21x1, OA21x2, AO22x1 (the library has no
2:1 mux) and SDFHx1 scan flop, all LVT, and a TIELO and a TIEHI cell that
hold every input of the group. Every output is open. The spare flops have
their clock pins tied low, so they are no clock tree sinks, and they are
on no scan chain. The groups are fixed in the DEF and are ordinary
instances of the netlist.

.. list-table::
   :header-rows: 1

   * - Grid rows
     - Where
     - Groups
   * - 0 to 15
     - row i in lane i's strip, on its middle row (y = 3.2 to 39.2 um)
     - 4 a row, 64
   * - 16 to 19
     - above the lanes, every 9.6 um (y = 45.1 to 74.0 um)
     - 8 a row, 32
   * - 20 and 21
     - beside the tracker memories and below the accumulator memories
       (y = 83.4 and 90.5 um)
     - 7 and 5, 12

Each cell is named ``spare_<row>_<column>_<type>``, with the columns
counted from the west and the types ``nand2``, ``nor2``, ``inv``, ``buf``,
``ao21``, ``oa21``, ``ao22``, ``flop``, ``tielo`` and ``tiehi``. The tie
nets are ``spare_<row>_<column>_low`` and ``spare_<row>_<column>_high``.
For example, ``spare_3_1_flop`` is the flop of the second group in lane 3's
strip. The spare stage lists every spare with its master, location in um
and orientation in ``build/zenith_ical/spare_cells.csv``. In a layout
session, ``get_cells spare_*`` finds them all.

To use a spare, take its input pins off the tie net and connect them to the
change's nets, and connect its output. A spare flop needs its clock pin on
a leaf buffer of the clock tree of its domain, and its scan enable and scan
input on scan_en and a chain, or tied as before. ``make check-spares`` holds
a layout to the spare stage's list (each spare in place and fixed, every
input tied, every output open, no flop clocked or on a chain), so on the
database of such a change it lists exactly the spares that the change took.

Release 1.2
-----------

Release 1.2 adds the trim hold, CONTROL bit 5 (see *Zenith-ICAL interface*,
section *Trim hold*), as a change of the metal and via layers of release
1.1 made with 31 of its spare cells. Every cell, its place, the pins, the
outline and the abstract are release 1.1's. ``make trim-hold-handoff``
builds the views of the changed layout into
``build/zenith_ical_trim_hold/handoff/``, and its timing models and chip
constraints are committed in ``handoff/trim_hold/``. Use those with the
release 1.2 GDS and netlist. They differ from release 1.1's only in the
scan input arcs, whose chains now run through four more flops, and in the
reference arrivals of the chip constraints, by at most 2.1 ps on clk_div4
and 1.6 ps on clk_scan, because the reference register is the one nearest
the mean arrival of each clock's registers.

The trim hold changes what the analog timing interface sees in three ways:

- While a set is held, its commit leaves trim_skew and trim_delay as they
  are, and trim_update still rises for one clk_div4 cycle at every commit.
  A DAC timing circuit that loads the trims on trim_update therefore loads
  the same values again.
- The first commit of a set that is not held sends the trims of the
  current estimates, which can differ from the held ones by many codes at
  once (one code is 1/256 of a clk_tx period, 2.65 ps). The DAC timing
  circuit must accept a step of up to the full trim range at that
  trim_update.
- While either of the two sets before an update was held, the update
  measures no offset, so the offset coefficients stay as they are for two
  sets after the hold ends.

The used spares are listed by role in the change's notes
(``eco/trim_hold/notes.rst``), and ``make trim-hold-checks`` holds them to
the spare stage's list. They are no longer free for a later change. The
four used spare flops are clock tree sinks on clk_div4 leaves and sit on
scan chains 4, 5, 7 and 15, whose lengths grow by one.

Release 1.3
-----------

Release 1.3 is the 1.6 GHz speed grade of release 1.1. It is release 1.1's
RTL laid out again with clk_tx at 625 ps, on release 1.1's die, core,
memory places and pins, so it takes release 1.1's place on the chip and
uses the same abstract. Its function is release 1.1's, without the trim
hold (CONTROL bit 5 reads 0, see *Zenith-ICAL interface*, section
*Releases*). Its clocks and budgets are derived in *Zenith-ICAL
specification*, section *1.6 GHz speed grade*.

``make grade-1g6-handoff`` builds the grade's views into
``build/zenith_ical_1g6/handoff/``. Use the following with the grade.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - abstract
     - ``handoff/zenith_ical.lef``
     - release 1.1's abstract, which covers the grade's metal in the pin
       strips
   * - timing models
     - ``handoff/grade_1g6/zenith_ical_ss.lib``,
       ``handoff/grade_1g6/zenith_ical_ff.lib``
     - the grade's port timing with clk_tx at 625 ps
   * - chip constraints
     - ``handoff/grade_1g6/zenith_ical_func.sdc``,
       ``handoff/grade_1g6/zenith_ical_shift.sdc``
     - clk_tx at 625 ps, with the reference arrivals of the grade's own
       clock tree
   * - checksums
     - ``handoff/grade_1g6/checksums.sha256``
     - checksums of the grade's netlist, GDS and parasitics
   * - netlist, GDS, parasitics, clock trees, scan chains
     - ``build/zenith_ical_1g6/handoff/``
     - built by ``make grade-1g6-handoff`` and not committed. Check the
       first three against the committed checksums

Release 1.1's abstract leaves a strip of M4 to M6 open at each pin. The
grade's router is kept out of those strips outside the pins, so every shape
of the grade on M1 to M7 that lies in them lies inside a pin shape of the
same net in release 1.1's abstract, which ``make grade-1g6-abstract-cover``
checks on the grade's GDS. The grade's own abstract
(``handoff/grade_1g6/zenith_ical.lef``) still differs from release 1.1's,
because its writer merges each access via's outline on both of the via's
layers into the pin shapes, and the vias differ. Use release 1.1's.

The port budgets keep their values in picoseconds, so the chip's side of
each port has the same time as for release 1.1. The figures in *Clocks* and
*Supply and IR drop* are release 1.1's and do not hold for the grade. Its
clock tree view gives its own insertion delay and skew, and the
specification's section gives the memory power estimates of its IR analysis,
which rise with the clock. Its scan chains are stitched again from its own
placement, so the grade needs its own scan views for pattern generation. One
trim code is still 1/256 of a clk_tx period, which is 2.44 ps in the grade,
and the DAC's timing circuit must take that step size. The grade keeps its
spare cells, so the trim hold can be added to it later by the same change of
the metal and via layers.

Ring
----

The block is one node of the chip's configuration ring, with node
identifier 0x5A. Its ring pins stand on the north edge, at the west end of
the gap between the tracker and engine memories, and the ring node sits
right under them. Every byte passes from ring_in to ring_out with a fixed delay of
8 clk_ring cycles, so count 8 cycles for this node when you budget the
ring's loop. The ring ports have 5 ns budgets on clk_ring.

Sample stream and observation data
----------------------------------

The 256-bit sample stream crosses the block from west to east, while the
fold buffers and the engines need the observation ADC's data, which comes
from the analog front end on the east side. The floorplan keeps the two
apart. The 16 lanes fill the south band as west-to-east rows, each with its
tx_data pins on the west edge and its dac_data pins on the east edge at the
same height, so no sample wire leaves its lane's row. The fold unit and its
four buffer memories stand in the north-east corner, next to the obs_data
pins at the top of the east edge, and the engines lie between the fold unit
and the tracker under their accumulator memories. At the chip, bring
obs_data to the upper part of the east edge and keep the sample bus on the
west edge at the lanes' heights.

Release 1.4
-----------

Release 1.4 is the low-power derivative of release 1.1. Its function,
clocks, budgets, die, core, memory places and pins are release 1.1's, and
every output carries release 1.1's value in every cycle, so it takes release
1.1's place on the chip and uses the same abstract. CONTROL bit 5 reads 0,
as in release 1.1. Each memory clock pin has a clock gate of its own,
enabled by its port's enable (see *Zenith-ICAL specification*, section
*Low-power derivative*).

``make lp-views`` builds the derivative's views into
``build/zenith_ical_lp/handoff/``. Use the following with it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - abstract
     - ``handoff/zenith_ical.lef``
     - release 1.1's abstract, which covers the derivative's metal in the
       pin strips
   * - timing models
     - ``handoff/lp/zenith_ical_ss.lib``, ``handoff/lp/zenith_ical_ff.lib``
     - the derivative's port timing
   * - chip constraints
     - ``handoff/lp/zenith_ical_func.sdc``,
       ``handoff/lp/zenith_ical_shift.sdc``
     - the reference arrivals of the derivative's own clock tree
   * - checksums
     - ``handoff/lp/checksums.sha256``
     - checksums of the derivative's netlist, GDS and parasitics
   * - netlist, GDS, parasitics, clock trees, scan chains
     - ``build/zenith_ical_lp/handoff/``
     - built by ``make lp-views`` and not committed. Check the first three
       against the committed checksums

As in the grade, the router is kept out of release 1.1's open pin strips
outside the pins, and ``make lp-abstract-cover`` checks that every shape of
the derivative on M1 to M7 in those strips lies inside a pin shape of its
net in release 1.1's abstract. The derivative's own abstract
(``handoff/lp/zenith_ical.lef``) differs from release 1.1's in its access
via outlines. Use release 1.1's.

The derivative's scan chains are stitched from its own placement, so it
needs its own scan views for pattern generation. In shift, test_mode opens
every memory clock gate, so the memories are clocked on every clk_scan
edge as in release 1.1. The figures in *Supply and IR drop* are release
1.1's; the derivative's power and drop are lower (see the README, section
*Releases*).
