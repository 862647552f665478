# Zenith-ICAL hand-off abstract

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_db $build_dir/final/final.odb
set block [block]
set die [$block getDieArea]
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set strap_layers {M8 M9}

proc lef_number {dbu} {
    set text [format %.3f [microns $dbu]]
    set text [string trimright [string trimright $text 0] .]
    return [expr {$text eq "-0" || $text eq "" ? 0 : $text}]
}

proc lef_rect {box} {
    return "RECT [lef_number [$box xMin]] [lef_number [$box yMin]] [lef_number [$box xMax]] [lef_number [$box yMax]] ;"
}

proc pin_edge {box} {
    set die [[block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

# Collect the signal pins by edge
# Each pin's depth into the die on its layer and edge opens that strip of
# the layer's obstruction, so that the chip's router reaches the pin from
# outside.
set pins {}
set depth {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "port [$bterm getName] has [llength $boxes] pin shapes, not one"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set edge [pin_edge $box]
    if {$edge eq "inside" || $layer ni $routing_layers} {
        error "port [$bterm getName] has its pin on $layer $edge the die edge"
    }
    set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
    lappend pins [list $edge $along [$bterm getName] [$bterm getIoType] [$bterm getSigType] $layer $box]
    set extent [expr {$edge eq "west" ? [$box xMax] - [$die xMin] : $edge eq "east" ? [$die xMax] - [$box xMin] :
        $edge eq "north" ? [$die yMax] - [$box yMin] : [$box yMax] - [$die yMin]}]
    if {![dict exists $depth $layer $edge] || $extent > [dict get $depth $layer $edge]} {
        dict set depth $layer $edge $extent
    }
}

# Collect the supply straps
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            if {$layer in $strap_layers} {
                dict lappend straps $net_name [list $layer [$sbox xMin] [$sbox yMin] $sbox]
            }
        }
    }
    if {![dict exists $straps $net_name]} {
        error "$net_name has no straps on $strap_layers"
    }
}

# Obstruct each routing layer over the die, short of the pin strips
set obstructions {}
foreach layer $routing_layers {
    set strip [dict create west 0 east 0 north 0 south 0]
    if {[dict exists $depth $layer]} {
        set strip [dict merge $strip [dict get $depth $layer]]
    }
    dict set obstructions $layer [list [expr {[$die xMin] + [dict get $strip west]}] \
        [expr {[$die yMin] + [dict get $strip south]}] [expr {[$die xMax] - [dict get $strip east]}] \
        [expr {[$die yMax] - [dict get $strip north]}]]
}

# Check that only pins lie in the open strips
# Metal of a port's own net that sticks out of its pin into the strip (the
# enclosure of an access via) joins the pin's shapes. Any other shape
# outside its layer's obstruction would be open to the chip's router, so
# the abstract is refused.
set pin_boxes {}
foreach pin $pins {
    lassign $pin edge along name direction use layer box
    dict set pin_boxes $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pieces of a rectangle that lie outside the layer's obstruction
proc outside_pieces {layer rect} {
    global obstructions
    if {![dict exists $obstructions $layer]} { return {} }
    lassign $rect xmin ymin xmax ymax
    lassign [dict get $obstructions $layer] cover_xmin cover_ymin cover_xmax cover_ymax
    set pieces {}
    if {$xmin < $cover_xmin} { lappend pieces [list $xmin $ymin [expr {min($xmax, $cover_xmin)}] $ymax] }
    if {$xmax > $cover_xmax} { lappend pieces [list [expr {max($xmin, $cover_xmax)}] $ymin $xmax $ymax] }
    set middle_xmin [expr {max($xmin, $cover_xmin)}]
    set middle_xmax [expr {min($xmax, $cover_xmax)}]
    if {$middle_xmin < $middle_xmax} {
        if {$ymin < $cover_ymin} { lappend pieces [list $middle_xmin $ymin $middle_xmax [expr {min($ymax, $cover_ymin)}]] }
        if {$ymax > $cover_ymax} { lappend pieces [list $middle_xmin [expr {max($ymin, $cover_ymax)}] $middle_xmax $ymax] }
    }
    return $pieces
}

# Join a shape's open pieces to its port's pin, or count them as open
proc sort_pieces {net_name port layer rect} {
    global pin_boxes pin_extras open_shapes
    foreach piece [outside_pieces $layer $rect] {
        if {$port eq ""} {
            lappend open_shapes "$net_name on $layer at [lmap value $piece {microns $value}]"
            continue
        }
        lassign $piece xmin ymin xmax ymax
        lassign [dict get $pin_boxes $port] pin_layer pin_xmin pin_ymin pin_xmax pin_ymax
        if {$layer ne $pin_layer || $xmin < $pin_xmin || $ymin < $pin_ymin || $xmax > $pin_xmax || $ymax > $pin_ymax} {
            dict set pin_extras $port $layer $piece 1
        }
    }
}

# Sort the supply shapes, and the wires that come within 1 um of an edge
set open_shapes {}
set pin_extras {}
set margin [dbu 1.0]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set port ""
    foreach bterm [$net getBTerms] {
        if {[dict exists $pin_boxes [$bterm getName]]} {
            set port [$bterm getName]
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            foreach layer $layers {
                sort_pieces [$net getName] "" $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bbox [$wire getBBox]
    if {[$bbox xMin] > [$die xMin] + $margin && [$bbox xMax] < [$die xMax] - $margin &&
        [$bbox yMin] > [$die yMin] + $margin && [$bbox yMax] < [$die yMax] - $margin} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            sort_pieces [$net getName] $port $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
if {[llength $open_shapes]} {
    error "[llength $open_shapes] shapes lie outside the obstructions, such as [join [lrange $open_shapes 0 4] {; }]"
}

# Write the abstract
# Each signal pin takes one line, with its shapes on every layer.
set lef_file $handoff_dir/$design.lef
set out [open $lef_file w]
puts $out "# Zenith-ICAL abstract, generated by flow/handoff_abstract.tcl (make handoff) from the final layout"
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS"
puts $out "  DATABASE MICRONS [$block getDbUnitsPerMicron] ;"
puts $out "END UNITS"
puts $out ""
puts $out "MACRO $design"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN [lef_number [expr {-[$die xMin]}]] [lef_number [expr {-[$die yMin]}]] ;"
puts $out "  FOREIGN $design 0 0 ;"
puts $out "  SIZE [lef_number [$die dx]] BY [lef_number [$die dy]] ;"

foreach edge {west north east south} {
    set edge_pins [lsort -integer -index 1 [lmap pin $pins {expr {[lindex $pin 0] eq $edge ? $pin : [continue]}}]]
    if {![llength $edge_pins]} continue
    puts $out "  # [string totitle $edge] edge, [llength $edge_pins] pins"
    foreach pin $edge_pins {
        lassign $pin edge along name direction use layer box
        set extents [dict create $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        if {[dict exists $pin_extras $name]} {
            dict for {extra_layer pieces} [dict get $pin_extras $name] {
                foreach piece [dict keys $pieces] {
                    if {[dict exists $extents $extra_layer]} {
                        lassign [dict get $extents $extra_layer] xmin ymin xmax ymax
                        lassign $piece piece_xmin piece_ymin piece_xmax piece_ymax
                        set piece [list [expr {min($xmin, $piece_xmin)}] [expr {min($ymin, $piece_ymin)}] \
                            [expr {max($xmax, $piece_xmax)}] [expr {max($ymax, $piece_ymax)}]]
                    }
                    dict set extents $extra_layer $piece
                }
            }
        }
        set shapes {}
        foreach shape_layer [lsort [dict keys $extents]] {
            lassign [dict get $extents $shape_layer] xmin ymin xmax ymax
            lappend shapes "LAYER $shape_layer ; RECT [lef_number $xmin] [lef_number $ymin] [lef_number $xmax] [lef_number $ymax] ;"
        }
        set use_text [expr {$use eq "SIGNAL" ? "" : " USE $use ;"}]
        puts $out "  PIN $name DIRECTION $direction ;$use_text PORT [join $shapes { }] END END $name"
    }
}

puts $out "  # Supply straps"
foreach net_name {VDD VSS} use {POWER GROUND} {
    puts $out "  PIN $net_name"
    puts $out "    DIRECTION INOUT ; USE $use ;"
    puts $out "    PORT"
    foreach layer $strap_layers {
        set layer_straps [lsort -integer -index 2 [lsort -integer -index 1 \
            [lmap strap [dict get $straps $net_name] {expr {[lindex $strap 0] eq $layer ? $strap : [continue]}}]]]
        if {![llength $layer_straps]} continue
        puts $out "      LAYER $layer ;"
        foreach strap $layer_straps {
            puts $out "        [lef_rect [lindex $strap 3]]"
        }
    }
    puts $out "    END"
    puts $out "  END $net_name"
}

puts $out "  OBS"
foreach layer $routing_layers {
    lassign [dict get $obstructions $layer] xmin ymin xmax ymax
    puts $out "    LAYER $layer ; RECT [lef_number $xmin] [lef_number $ymin] [lef_number $xmax] [lef_number $ymax] ;"
}
puts $out "  END"
puts $out "END $design"
puts $out ""
puts $out "END LIBRARY"
close $out
puts "Wrote $lef_file ([llength $pins] signal pins, [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps)"
