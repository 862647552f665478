# Zenith-ICAL layout settings

set design zenith_ical
set platform $::env(PLATFORM_DIR)
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set memory_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32}

# Floorplan
set core_utilization 0.63
set core_aspect 1.5
set row_height 0.270
set site_width 0.054
set core_margin {2.16 2.16 3.24 3.24}
set tap_distance 25.0
set macro_halo 1.08
set min_row_piece 14.0

# The lanes' band is sized from their synthesized area with room for the
# scan swap and timing repair, which grow the lane cells more than the
# rest, since each lane strip is a placement region of its own.
set lane_band_margin 1.15

# Released outline
# Once released, the block keeps release 1.1's core, lane band and rows
# instead of sizing them from the synthesized area, so that every memory and
# pin stays where the chip has them after an RTL change. The band height is
# the released figure to the last digit, because the lane pins are spread
# over it. The speed grade and the low-power derivative keep it too.
set fixed_outline {
    rows 436
    sites 3270
    south_height 38.364225040632427
}

# The ring node's region under the ring pins is sized for this share of its
# area, which leaves room for repair and the tree.
set ring_region_utilization 0.4

# Macro groups, west to east from the west core edge, each with its master
# and the orientation of each memory in instance order. MY turns the pin edge
# from west to east, so every pair faces one shared pin channel.
set macro_groups {
    tracker fakeram7_256x32 {MY R0}
    engines fakeregfile_64x64 {MY R0 MY R0 MY R0 MY R0}
    fold fakeregfile_128x64 {MY R0 MY R0}
}
set group_gap 3.5

# Pins
set pin_layer_side M4
set pin_layer_north M5

# Port buffers
# clk_scan takes the root buffer that the tree builder gives clk_tx and clk_ring.
set port_buffer_cell BUFx2_ASAP7_75t_R
set clock_port_buffer_cell BUFx12f_ASAP7_75t_L

# Hold margin
# Hold is repaired to this margin at FF, the routed design gets a repair
# round whenever it falls below, and make hold-report holds the final layout
# to it. At 5 ps the input ports' first registers ended at +5.2 ps after
# routing.
set hold_margin 8.0
set hold_repair_unrouted 1

# Routed timing
# The routed sessions and the final report read the constraints again once
# the routes are extracted, as sign-off times them.
set timing_after_extraction 1

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Placement
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG*}

# Spare cells
# A group is one row of cells from west to east. Each entry gives the type
# that names the cell, its master and the level of its inputs, and a tie
# cell gives its own level. Every lane strip takes a row of groups, and
# above the lanes one row follows every few strips.
set spare_group {
    nor2  NOR2x1_ASAP7_75t_L  high
    ao21  AO21x1_ASAP7_75t_L  high
    tiehi TIEHIx1_ASAP7_75t_L high
    oa21  OA21x2_ASAP7_75t_L  high
    ao22  AO22x1_ASAP7_75t_L  high
    nand2 NAND2x1_ASAP7_75t_L low
    inv   INVx2_ASAP7_75t_L   low
    tielo TIELOx1_ASAP7_75t_L low
    buf   BUFx2_ASAP7_75t_L   low
    flop  SDFHx1_ASAP7_75t_L  low
}
set spare_lane_columns 4
set spare_north_columns 8
set spare_north_strips 4

# Speed grade
# A speed grade's own settings come last and replace any of the above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
