# Zenith-ICAL 1.6 GHz speed grade: layout settings
# The flow reads the block's settings first and these last. clk_tx is
# 625 ps, set by the grade's make file through TX_PERIOD_PS.

# Hold repair
# Hold is repaired only on the routed layout, one corner a session, so
# padding is sized on extracted wires at FF and taken back where it costs
# setup at SS.
set hold_repair_unrouted 0

# Direct transfers into the lanes
# These north-band registers load lane clk_tx registers without staging
# (codes and pilot settings, commit, phase 0, chip index), one clk_tx
# period apart. Global placement holds them in a strip along the north
# edge of the lane band.
set lane_edge_registers {
    height 5.0
    patterns {
        u_config.code_q* u_config.wait_code_q* u_config.code_written_q* u_config.applied_q*
        u_config.waiting_q* u_config.pilot_en_q* u_config.pilot_en_shadow_q* u_config.pilot_exp_shadow_q*
        u_config.wait_pilot_en_q* u_config.wait_pilot_exp_q* u_chip.chip_q* u_clocks.phase0_q*
        u_tracker.u_ctrl.commit_q*
    }
}

# Pin strips
# The chip may use release 1.1's abstract, which leaves a strip of M4 to M6
# open at each pin. The router is kept out of the strips outside the pins,
# so that the grade's metal there lies inside release 1.1's pin shapes.
set pin_strip_blockages 1
