# Activity log in which the covariance memory's port is never enabled
# expect: u_tracker.u_cov_mem clock has a zero count
s/^\(ACTIVITY port zenith_ical_tb\.dut\.u_tracker\.u_cov_mem\.u_activity .* enabled \)[0-9]*/\10/
