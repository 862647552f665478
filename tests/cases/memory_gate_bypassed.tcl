# Memory clock pin without its gate

# Move the read clock of u_fold.u_buf1_lo from its gate to the gate's own clock
set memory [$block findInst u_fold.u_buf1_lo.u_macro]
set gate [$block findInst u_fold.u_buf1_lo.u_rd_gate.u_cell]
set clock_pin [$memory findITerm rclk]
$clock_pin disconnect
$clock_pin connect [[$gate findITerm CLK] getNet]
