name,figure,value
zenith_ical,bench_acquired_bits,28
zenith_ical,bench_busy_repeats,0
zenith_ical,bench_dropped_reads,0
zenith_ical,bench_engines,20
zenith_ical,bench_estimate_cycles,3328
zenith_ical,bench_state_words,293
zenith_ical,bench_sweep_margin_cycles,855
zenith_ical,cell_area_um2,11468.9
zenith_ical,core_area_um2,15637.9
zenith_ical,die_area_um2,22340.6
zenith_ical,excepted_endpoints,228
zenith_ical,exceptions,19
zenith_ical,hold_slack_ns,0.009154
zenith_ical,max_delays_ns,10.678
zenith_ical,period_ns,0.677966
zenith_ical,power_mw,98.1273
zenith_ical,setup_slack_ns,0.037845
zenith_ical,synth_cells,65191
zenith_ical,timed_endpoints,56084
zenith_ical,wire_length_um,599413
zenith_ical_1g6,bench_acquired_bits,33
zenith_ical_1g6,bench_busy_repeats,0
zenith_ical_1g6,bench_dropped_reads,0
zenith_ical_1g6,bench_engines,20
zenith_ical_1g6,bench_estimate_cycles,3328
zenith_ical_1g6,bench_state_words,294
zenith_ical_1g6,bench_sweep_margin_cycles,830
zenith_ical_1g6,cell_area_um2,11372.8
zenith_ical_1g6,core_area_um2,15637.9
zenith_ical_1g6,die_area_um2,22340.6
zenith_ical_1g6,excepted_endpoints,228
zenith_ical_1g6,exceptions,19
zenith_ical_1g6,hold_slack_ns,0.007266
zenith_ical_1g6,max_delays_ns,10.625
zenith_ical_1g6,period_ns,0.625
zenith_ical_1g6,power_mw,107.927
zenith_ical_1g6,setup_slack_ns,0.036216
zenith_ical_1g6,synth_cells,65251
zenith_ical_1g6,timed_endpoints,56083
zenith_ical_1g6,wire_length_um,640469
zenith_ical_lp,bench_acquired_bits,28
zenith_ical_lp,bench_busy_repeats,0
zenith_ical_lp,bench_dropped_reads,0
zenith_ical_lp,bench_engines,20
zenith_ical_lp,bench_estimate_cycles,3328
zenith_ical_lp,bench_state_words,293
zenith_ical_lp,bench_sweep_margin_cycles,855
zenith_ical_lp,cell_area_um2,11436.5
zenith_ical_lp,core_area_um2,15637.9
zenith_ical_lp,die_area_um2,22340.6
zenith_ical_lp,excepted_endpoints,228
zenith_ical_lp,exceptions,19
zenith_ical_lp,hold_slack_ns,0.007045
zenith_ical_lp,max_delays_ns,10.678
zenith_ical_lp,period_ns,0.677966
zenith_ical_lp,power_mw,74.1174
zenith_ical_lp,setup_slack_ns,0.046167
zenith_ical_lp,synth_cells,65016
zenith_ical_lp,timed_endpoints,56136
zenith_ical_lp,wire_length_um,627951
zenith_ical_trim_hold,bench_acquired_bits,28
zenith_ical_trim_hold,bench_busy_repeats,0
zenith_ical_trim_hold,bench_dropped_reads,0
zenith_ical_trim_hold,bench_engines,20
zenith_ical_trim_hold,bench_estimate_cycles,3328
zenith_ical_trim_hold,bench_state_words,293
zenith_ical_trim_hold,bench_sweep_margin_cycles,855
zenith_ical_trim_hold,cell_area_um2,11468.9
zenith_ical_trim_hold,core_area_um2,15637.9
zenith_ical_trim_hold,die_area_um2,22340.6
zenith_ical_trim_hold,excepted_endpoints,228
zenith_ical_trim_hold,exceptions,19
zenith_ical_trim_hold,hold_slack_ns,0.009154
zenith_ical_trim_hold,max_delays_ns,10.678
zenith_ical_trim_hold,period_ns,0.677966
zenith_ical_trim_hold,power_mw,98.1308
zenith_ical_trim_hold,setup_slack_ns,0.037935
zenith_ical_trim_hold,synth_cells,65021
zenith_ical_trim_hold,timed_endpoints,56100
zenith_ical_trim_hold,wire_length_um,600270
