rtl/lib/clock_gate.sv
rtl/lib/clock_mux.sv
rtl/lib/sync_2ff.sv
rtl/lib/mem_tp128x64.sv
rtl/lib/mem_tp64x64.sv
rtl/lib/mem_sp256x32.sv
sim/AO22x2_ASAP7_75t_L.sv
sim/ICGx2_ASAP7_75t_L.sv
sim/fakeregfile_128x64.sv
sim/fakeregfile_64x64.sv
sim/fakeram7_256x32.sv
rtl/zenith_chip_counter.sv
rtl/zenith_clocks.sv
rtl/zenith_config.sv
rtl/zenith_dac_phase.sv
rtl/zenith_despread.sv
rtl/zenith_despread_engine.sv
rtl/zenith_despread_sched.sv
rtl/zenith_despread_writer.sv
rtl/zenith_fold.sv
rtl/zenith_fold_ctrl.sv
rtl/zenith_lane.sv
rtl/zenith_ring_node.sv
rtl/zenith_tracker.sv
rtl/zenith_tracker_ctrl.sv
rtl/zenith_tracker_div.sv
rtl/zenith_tracker_init.sv
rtl/zenith_tracker_mul.sv
rtl/zenith_tx_slot_sum.sv
rtl/zenith_ical.sv
