Runs
====

One row per run that decided something. Stage is the last stage reached.
Slack figures are at SS for setup and at FF for hold, in ps, from the
flow's own reports unless the row names a sign-off run. Area is the
standard-cell area from the placer.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - R1 first placement
     - 0d4c102
     - detailed placement
     - +16.5 (clk_tx)
     - 0
     - -5.3 (before the tree)
     - not routed
     - not routed
     - 13,194
     - `R1 <r01_first_placement.rst>`_
   * - R2 early sign-off
     - 0d4c102
     - constraints on the placed DEF
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - 13,194
     - `R2 <r02_early_constraints.rst>`_
   * - R3 function checks
     - f316ccb
     - RTL and bench
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
     - `R3 <r03_function_checks.rst>`_
   * - R4 first pass to GDS
     - 0d4c102 netlist
     - GDS
     - +12.0 (global route), +20.0 routed
     - 0
     - +5.7
     - 445 edges over the router's reserve, none over capacity
     - 0
     - not recorded
     - `R4 <r04_first_route.rst>`_
   * - R5 frozen RTL to GDS
     - 9807f6e
     - GDS
     - +9.0
     - 0
     - +4.8
     - none over capacity
     - 0
     - 10,215
     - `R5 <r05_core_rows.rst>`_
   * - R6 first whole sign-off
     - 222cf7a
     - sign-off on the R5 layout
     - slack check passed, every mode and corner
     - 0
     - slack check passed
     - none over capacity
     - 0
     - 10,215
     - `R6 <r06_first_signoff.rst>`_
   * - R7 core at 63%
     - 2d46ce3
     - GDS
     - +10.4
     - 0
     - +6.2
     - none over capacity
     - 0 (389 before the pin phase fix)
     - 9,942
     - `R7 <r07_core_size.rst>`_
   * - R8 port buffers and second whole sign-off
     - 0044928
     - sign-off on the GDS
     - +17.1 (sign-off)
     - 0
     - +5.3 (sign-off)
     - none over capacity
     - 0
     - 10,461
     - `R8 <r08_port_buffers_signoff.rst>`_
   * - R9 20 engines, memory clock leaves, 4-row core step
     - d8c039c
     - GDS
     - +28.1
     - 0
     - +6.4
     - none over capacity
     - 0
     - 10,852
     - `R9 <r09_twenty_engines.rst>`_
   * - R10 whole sign-off at 20 engines
     - aa9b734
     - sign-off on the GDS, clean checkout
     - +37.4 (sign-off)
     - 0
     - +6.6 (sign-off)
     - none over capacity
     - 0
     - 10,852
     - `R10 <r10_twenty_engine_signoff.rst>`_
   * - R11 chain ends by design, 8 ps hold margin, hand-off views
     - 281ec75
     - GDS, sign-off timing and crossings
     - +20.9, +31.9 (sign-off)
     - 0
     - +8.3, +8.3 (sign-off)
     - none over capacity
     - 0
     - 11,324
     - `R11 <r11_chain_ends_views.rst>`_
   * - R12 release 1.0 sign-off
     - 17194ad
     - whole sign-off, clean checkout (release run not made)
     - +31.9 (sign-off)
     - 0
     - +8.3 (sign-off)
     - none over capacity
     - 0
     - 11,324
     - `R12 <r12_release_1_0.rst>`_
   * - R13 clock skew under 50 ps
     - 73f43d8 (tree step only)
     - final layout (no GDS), sign-off slack, electrical and clocks
     - +22.0, +34.0 (sign-off)
     - 0
     - +8.1, +8.1 (sign-off)
     - none over capacity
     - 0
     - 11,304
     - `R13 <r13_clock_skew.rst>`_
   * - R14 ring pins north, spare cells, new tree step on the new placement
     - e20e951
     - GDS
     - +10.6
     - 0
     - +8.0
     - none over capacity
     - 0
     - 11,623
     - `R14 <r14_ring_pins_spares.rst>`_
   * - R15 release 1.1 sign-off
     - e20e951
     - whole sign-off, clean checkout (release run not made)
     - +9.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - none over capacity
     - 0
     - 11,623
     - `R15 <r15_release_1_1.rst>`_
   * - R16 release 1.1 release run, setup cause
     - c893bc8
     - whole sign-off and release run, clean checkout
     - +9.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - none over capacity
     - 0
     - 11,623
     - `R16 <r16_release_1_1_run.rst>`_
   * - R17 release 1.2, trim hold as a metal change
     - 1fe0994
     - whole sign-off of both releases and the release run, clean checkout
     - +9.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - not run (metal change)
     - 0
     - 11,571 (sign-off cell area, no cell changed)
     - `R17 <r17_release_1_2.rst>`_
   * - R18 1.6 GHz grade, layouts A and B
     - b1eaf26 to b6dc775
     - grade flow and sign-off in the working tree, no release run
     - +24.0 (sign-off, layout B)
     - 0
     - +6.7 (sign-off, layout B)
     - not measured
     - 0
     - 11,239 (sign-off cell area)
     - `R18 <r18_grade_1g6.rst>`_
   * - R19 1.6 GHz grade, changed workload, layout C
     - 5a4bc27 to 44eb896
     - grade flow, checks and sign-off without the lock in the working tree, no release run
     - +27.5 (sign-off)
     - 0
     - +6.1 (sign-off)
     - not measured
     - 0
     - 11,239 (sign-off cell area)
     - `R19 <r19_grade_1g6.rst>`_
   * - R20 release run of releases 1.1, 1.2 and 1.3 on the changed workload
     - e36cc50
     - make signoff and the release run of each configuration from a clean checkout
     - +9.0, +9.9, +27.5 (sign-off)
     - 0
     - +7.4, +7.4, +6.1 (sign-off)
     - not measured
     - 0
     - 11,571, 11,571, 11,239 (sign-off cell area)
     - `R20 <r20_release_1_3_run.rst>`_
   * - R21 low-power derivative, release 1.4
     - f67f5c9
     - make signoff-lp and its release run from a clean checkout
     - +34.1 (sign-off)
     - 0
     - +3.4 (sign-off)
     - not measured
     - 0
     - 11,302 (sign-off cell area)
     - `R21 <r21_lp_derivative.rst>`_
   * - R22 release 1.4 close-out: hold read after extraction
     - the commit that adds R22
     - make signoff-lp in the working tree; the grade's sign-off timing
     - +34.0, grade +28.3 (sign-off)
     - 0
     - +6.8, grade +6.1 (sign-off)
     - not measured
     - 0
     - 11,305 (sign-off cell area)
     - `R22 <r22_lp_closeout.rst>`_
   * - R23 the stronger workload
     - the commit that adds R23
     - the bench's runs on every configuration and release 1.1's function sign-off
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - `R23 <r23_bench_strengthening.rst>`_
   * - R24 corrected RTL, every configuration laid out again
     - 320b1f3
     - sign-off of release 1.1, the trim hold change and the derivative
     - +37.8 (release 1.1, sign-off)
     - 0
     - +9.2 (release 1.1, sign-off)
     - 0
     - 0
     - 11,469 (release 1.1, sign-off cell area)
     - `R24 <r24_rtl_faults.rst>`_
   * - R25 abstract check port by port, release run of all four
       configurations
     - 7976682 (clean checkout)
     - sign-off sequence of release 1.1, the trim hold change, the grade and
       the derivative
     - +37.8 (release 1.1, sign-off)
     - 0
     - +9.2 (release 1.1, sign-off)
     - 0
     - 0
     - 11,469 (release 1.1, sign-off cell area)
     - `R25 <r25_release_run.rst>`_
