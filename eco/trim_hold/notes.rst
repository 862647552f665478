Trim hold change
================

The trim hold of release 1.2 (CONTROL bit 5, see *Zenith-ICAL interface*,
section *Trim hold*) is made as a change of the metal and via layers of the
release 1.1 layout, with its spare cells. These notes give the shape of the
change against the released netlist, the spares that it could use and the
ones it uses. The RTL patch is ``rtl.patch``, the model and testbench patch
``bench.patch``, and ``metal_change.tcl`` makes the change on the rebuilt
release 1.1 database.

Signals of the patch in the released netlist
--------------------------------------------

Every signal that the patch taps or cuts exists in the released netlist as a
register output, a port or a single net. The script finds each one from
register names and the pins of the cells around them, never from a generated
instance number, and fails when the structure differs from the one below.

.. list-table::
   :header-rows: 1

   * - Signal of the patch
     - In the released netlist
     - Tapped or cut
   * - CONTROL data bit 5 (``wdata_q[5]``)
     - output of the register u_config.wdata_q[5]
     - tapped
   * - CONTROL write enable or reset, and its complement
     - the two nets that the load muxes of the five CONTROL field registers
       (loop_write_q, pilot_en_shadow_q, pilot_exp_shadow_q[2:0]) share
     - tapped
   * - address 0 decode, bits 11:4 and 3:0
     - the two inputs of the write enable's cell whose cones hold only
       u_config.addr_q
     - tapped
   * - rst_div4 and its complement
     - the nearest net of the reset buffer tree; where the tree has no net
       of the polarity needed, a spare inverter makes it
     - tapped
   * - CONTROL read data bit 5
     - the data net of the u_config.rdata_q[5] load mux that the bit 4 mux
       does not share, in the complement where that mux inverts
     - cut: both mux pins move to the new read data
   * - read returns of a lane or the tracker
     - the B input of the AO21 that drives the read load select, whose cone
       holds lane_wait_q, rb_req_q and rb_ack_q
     - tapped
   * - tracker lag phase (``phase_q == PHASE_LAG``) and its complement
     - the phase decode on the u_tracker.u_ctrl.record_lag_q[0] load mux
       and the inverter after it
     - tapped
   * - update channel (``chan_q``)
     - outputs of the registers u_tracker.u_ctrl.chan_q[1:0]
     - tapped
   * - offset window flag (``window_ok_q``)
     - the register's output and its inverter
     - cut: the four loads that feed other registers than the flag itself
       move to the gated flag, the flag's own update keeps it
   * - trim load select and keep select
     - each trim register (128 skew, 32 delay bits) loads through an AO32
       cell, whose A1 pin takes the load select (commit or reset) and whose
       B2 pin takes its complement; the keep pins hang below one OR cell,
       and the load pins below it or a copy of it with the same inputs
     - cut: the 160 A1 pins and 160 B2 pins move to the gated selects
   * - clk_div4
     - the nearest leaf net of the ungated clk_div4 tree among the leaves of
       the configuration registers and the tracker's own set registers
     - tapped
   * - scan_en, scan chain
     - the nearest net of the scan enable tree, and the scan input net of
       the nearest flop on the same clock leaf
     - tapped, and that flop's scan input cut to the new flop's output

Spares within reach
-------------------

Free spares of each type within 20 um of the bounding box of each register
group, counted in run R17 on the first release 1.1 database (GDS 7cb50e75).
The spare grid is the same on every layout of the block. A group of ten cells stands every
22 um in x and 9 to 10 um in y over the north band.

.. list-table::
   :header-rows: 1

   * - Register group
     - NAND2
     - NOR2
     - INV
     - BUF
     - AO21
     - OA21
     - AO22
     - flop
   * - configuration (753 registers)
     - 50
     - 50
     - 50
     - 50
     - 50
     - 50
     - 50
     - 50
   * - trim registers (160)
     - 28
     - 27
     - 30
     - 29
     - 27
     - 27
     - 27
     - 29
   * - tracker phase, channel and window flag (13)
     - 4
     - 5
     - 4
     - 4
     - 5
     - 5
     - 4
     - 4

The lag select that the specification would take from the delay trim in
force needs an adder and a saturation on the delay state, which these
cells cannot make. The change therefore stops the offset measurements for
two sets after a held set, as *Zenith-ICAL specification*, section
*Tracker*, says.

Spares used
-----------

37 spares: 4 flops, 4 AO22, 10 inverters, 4 NAND2, 4 NOR2, 10 OA21 and
1 AO21. No buffer is used. The list with each spare's role is
written by the script to ``used_spares.csv`` in the change's build folder.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (role)
   * - CONTROL bit 5 and its write
     - spare_16_2_flop (hold bit), spare_16_2_inv (its true output),
       spare_17_1_nor2 (data and reset), spare_16_2_ao22 (load mux)
   * - CONTROL bit 5 read back
     - spare_16_2_nand2 (address 0), spare_16_1_nor2 (local read),
       spare_16_1_inv (its complement), spare_17_1_oa21 (read data bit 5,
       in the complement that the inverting load mux takes)
   * - start of a set's first update
     - spare_19_2_nand2 (channel 0), spare_18_2_nand2 (lag phase out of
       reset), spare_19_2_nor2 (load), spare_19_2_oa21 (keep),
       spare_18_2_inv (reset complement)
   * - hold values of the last three sets
     - spare_18_2_flop, spare_19_2_flop, spare_20_2_flop (held 0 to 2),
       spare_17_2_inv, spare_19_2_inv, spare_20_2_inv, spare_18_2_ao22,
       spare_19_2_ao22, spare_20_2_ao22
   * - offset measurement block
     - spare_20_2_nand2 (either earlier set held), spare_20_2_nor2 (window
       flag in use), spare_20_2_ao21 (its complement)
   * - trim selects, four clusters a polarity
     - spare_18_2_oa21, spare_17_3_oa21, spare_18_4_oa21, spare_18_3_oa21
       (load), spare_17_2_oa21, spare_16_4_oa21, spare_19_3_oa21,
       spare_20_4_oa21 (keep), spare_17_1_inv, spare_17_3_inv,
       spare_18_4_inv, spare_19_3_inv (reset complement of each cluster)

Each OA21x2 drives one cluster of 32 to 43 select pins, the delay trims
and three bands of skew trims, so no net carries more than 43 of the 320
moved pins.
