name,figure,value
zenith_ical,bench_engines,16
zenith_ical,bench_estimate_cycles,4096
zenith_ical,cell_area_um2,10171.3
zenith_ical,core_area_um2,14010.8
zenith_ical,die_area_um2,20407.3
zenith_ical,estimate_cycles_at_16_engines,4096
zenith_ical,excepted_endpoints,224
zenith_ical,exceptions,17
zenith_ical,hold_slack_ns,0.006701
zenith_ical,max_delays_ns,0.677966
zenith_ical,period_ns,0.677966
zenith_ical,power_mw,94.5528
zenith_ical,setup_slack_ns,0.006689
zenith_ical,synth_cells,57129
zenith_ical,timed_endpoints,52384
zenith_ical,wire_length_um,578342
