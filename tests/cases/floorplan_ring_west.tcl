# Ring pin on the west edge

# Move ring_in_valid to the west edge of the placed layout, where release
# 1.0 had it, and write the copy that the floorplan check must fail on.
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set bterm [$block findBTerm ring_in_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach old [$pin getBoxes] {
    odb::dbBox_destroy $old
}
set layer [[ord::get_db_tech] findLayer M4]
odb::dbBox_create $pin $layer [$die xMin] [expr {$y - 12}] [expr {[$die xMin] + 84}] [expr {$y + 12}]
puts "moved ring_in_valid to the west edge at y = [expr {$y / 1000.0}] um"
write_db $::env(BAD_OUTPUT)
