R9: 20 engines, memory clock leaves and a 4-row core step
=========================================================

The block moved from 16 to 20 despread engines, the count in the accepted
range nearest to the planned size. Synthesis gives 64,460 cells (was
58,650), of which the engines take 16,055 and the write sequencer 3,920.
The flow ran from synthesis to GDS with 8 threads in about 6 minutes.

Memory clock leaves. R8 left 56.9 ps of skew within clk_div2 at SS against
the 60 ps limit. The latest sinks were the fold memories' read clocks
(``u_fold.u_buf1_lo.u_macro/rclk`` at 310.1 ps), whose leaf buffer stood by
the few ungated clk_div2 registers 40 to 75 um further west and drove the
25 fF pins over that distance. Each memory clock pin now gets a copy of the
driver of the leaf nearest its registers, placed where the tree level best
matches that leaf. The CTS estimate of the clk_div2 spread fell from 100.8
to 12.6 ps at SS on the 16-engine layout. Two variants were judged at CTS
and after routing and dropped: a buffer chain under every memory slowed
whole subtrees (clk_div4 skew 54.1 ps, crossing skew 59.8 ps), and aiming
each pin at the middle of its clock's arrivals gave 50.2 ps in clk_div2.

Core step. At 20 engines the nearest multiple of 8 rows is 432, which
starts at 64.2% with the taps (``make area-report`` fails, 63% +- 1), and
440 rows would start near 61.8%. The 8-row step kept the memory pins on the
M4 tracks with the memories flush with the core top (R5). A core of
8 k + 4 rows moves the top half an M4 pitch (0.024 um) off that phase, so
the memories now stand 0.024 um below the top at such sizes, and the row
count is rounded to a multiple of 4. The 436-row core starts at 63.06%,
and detailed routing found every memory pin (0 violations).

::

   Core 176.580 x 117.720 um, 436 rows of 3270 sites, utilization 62.8%
   Memories 0.024 um below the core top
   utilization                63.06%     63% +- 1  PASS
   [INFO GRT-9038] Overflow: 291 tracks on 289 gcell edges, 0 edges short of tracks.
   Routing: 0 router violations, 0 antenna violations, 0 unrouted nets
   CLOCK REPORT PASS (final, SS): 12 figures within their limits
   CLOCK REPORT PASS (final, FF): 12 figures within their limits
   ir drop/VDD pass 2.4346 % (at most 3), 17 mV at u_fold.u_buf1_lo.u_macro
   power total pass 98.81 mW on the run test=workload,seed=1

The IR and power lines come from a sign-off run of the ir, power,
electrical and crossings checks on this layout, and rest on the specified
memory power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (16 engines)
     - R9 (20 engines)
   * - synthesized cells
     - 58,650
     - 64,460
   * - core, rows, starting utilization
     - 171.72 x 114.48 um, 424, 62.9%
     - 176.58 x 117.72 um, 436, 63.1%
   * - setup SS / hold FF (flow, after ECO)
     - +2.3 / +5.4 ps
     - +28.1 / +6.4 ps
   * - skew within clk_tx / clk_div2 / clk_div4, SS
     - 35.8 / 56.9 / 47.7 ps
     - 43.0 / 30.0 / 44.4 ps
   * - worst crossing skew, SS / FF
     - 44.2 / 31.0 ps
     - 49.8 / 36.1 ps
   * - insertion clk_tx / clk_div2 / clk_div4, SS
     - 276 / 310 / 305 ps
     - 307 / 302 / 323 ps
   * - static IR drop VDD / VSS (estimate)
     - 2.33 / 1.77%
     - 2.43 / 2.28%

The closest clock margin is now the crossing from clk_tx into clk_div4 at
SS (49.8 ps, limit 60), set by the reset launch flop ``u_clocks.rst_div4_q``
on an early clk_tx leaf against the write sequencer's registers. The whole
sign-off of this layout is run R10.

Pictures: placement.png (cells by unit, memories with halos, pins by edge,
supply straps faint) and routed.png, both written by ``make pictures`` from
the final database.
