R1: first synthesis and placement at full size
==============================================

The first synthesis of the full RTL at 677.966 ps gave 54,712 cells with
16 engines, 12,186 of them flops. 16 is the largest allowed engine count,
so it is also the nearest to the planned 82,000 cells, and ENGINES stays
at 16. The per-unit counts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - 16 lanes
     - 21,495
   * - tracker
     - 11,592
   * - 16 despread engines
     - 9,210
   * - despread write sequencer
     - 2,971
   * - fold unit
     - 4,004
   * - configuration registers
     - 2,706
   * - transmit slot sums
     - 1,323
   * - ring node
     - 640
   * - scheduler, clocks, chip counter and the rest
     - 771

The core came out at 168.48 x 112.32 um (62.7% at the floorplan, 70%
after the scan swap and repair). Placed timing at SS, with scan flops,
the 5% derates and the setup uncertainty, and ideal clocks:

::

   clock          wns_ps       tns_ps    failing
   clk_tx           16.5          0.0          0
   clk_div2        283.0          0.0          0
   clk_div4         85.5          0.0          0
   clk_ring        497.4          0.0          0

The worst clk_tx path runs through the transmit slot-sum adder
(``u_txsum.sum_q[78]`` to ``u_txsum.sum_q[97]``), followed by the lanes'
high add stage at +24 to +33 ps. Every clock meets the placement targets
(clk_tx -34, clk_div2 -68, clk_div4 -136 ps), so no RTL change was needed
for timing. Hold at FF before the tree was -5.3 ps on the observation
input registers, left to the repair after the clock tree.

Not checked in this run: routing, clock tree, sign-off timing.
