# Memory gate enable without a timed path

set_false_path -to [get_pins u_fold.u_buf1_lo.u_rd_gate.u_cell/ENA]
