R2: early sign-off on the placed DEF
====================================

``signoff run --early`` on the placed DEF of R1 judged the constraints and
taps:

::

   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  exceptions   1 of 17 exceptions match no path in any mode: set_false_path at constraints/func.sdc:91
   FAIL  sdc          input_delay/shift: obs_data[0] ... and 358 more: no [[timing.port]] gives input_ns
                      output_delay/shift: dac_data[0] ... and 396 more: no [[timing.port]] gives output_ns

The shift-mode SDC gave the functional ports the scan ports' 5 ns budget,
which no limit states for that mode. In shift the tester drives only the
scan ports, so the functional ports now carry a false path with a written
reason instead. The false path to scan_out in func matched nothing because
the chains were not stitched in R1; after stitching it matches the chain
ends.
