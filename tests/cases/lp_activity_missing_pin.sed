# Activity log with the write pin line of one accumulator left out
# expect: 0 macro pins found for zenith_ical_tb.dut.u_despread.g_acc[3].u_acc write
/^ACTIVITY pin zenith_ical_tb\.dut\.u_despread\.g_acc\[3\]\.u_acc\.u_macro\.u_write_pin /d
