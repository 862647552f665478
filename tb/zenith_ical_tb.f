-f tb/design.f
model/zenith_model_pkg.sv
tb/bench_random.sv
tb/ring_bfm.sv
tb/dac_plant.sv
tb/zenith_ical_tb.sv
