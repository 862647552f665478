-f tb/design.f
tb/bench_random.sv
tb/ring_bfm.sv
tb/xcheck_tb.sv
