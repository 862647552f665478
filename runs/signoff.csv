name,figure,value
zenith_ical,bench_engines,16
zenith_ical,bench_estimate_cycles,4096
zenith_ical,cell_area_um2,10460.8
zenith_ical,core_area_um2,14651.2
zenith_ical,die_area_um2,21170.2
zenith_ical,estimate_cycles_at_16_engines,4096
zenith_ical,excepted_endpoints,252
zenith_ical,exceptions,18
zenith_ical,hold_slack_ns,0.005325
zenith_ical,max_delays_ns,0.677966
zenith_ical,period_ns,0.677966
zenith_ical,power_mw,95.2446
zenith_ical,setup_slack_ns,0.01707
zenith_ical,synth_cells,58650
zenith_ical,timed_endpoints,52908
zenith_ical,wire_length_um,615172
