# Zenith-ICAL wrong hand-off views

lassign $argv views bad_arc bad_edge
set design zenith_ical

# Link the good views into a folder
proc link_views {views folder} {
    file delete -force $folder
    file mkdir $folder
    foreach path [glob $views/$::design*] {
        file link -symbolic $folder/[file tail $path] [file normalize $path]
    }
}

# Slow one arc
# Every delay table of the clk_tx to dac_data[0] arc in the SS model is
# scaled by 1.25, which a correct check sees as a dac_data slack loss.
link_views $views $bad_arc
set in [open $views/${design}_ss.lib]
set text [read $in]
close $in
set start [string first "pin(\"dac_data\[0\]\")" $text]
set end [string first "    pin(" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
    error "no dac_data\[0\] in the SS model"
}
set pin_text [string range $text $start [expr {$end - 1}]]
set scaled {}
set inside 0
foreach line [split $pin_text \n] {
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
        set inside 1
    } elseif {[regexp {^\s*\}} $line]} {
        set inside 0
    } elseif {$inside} {
        regsub -all {[0-9.]+} $line {[format %.2f [expr {1.25 * &}]]} line
        set line [subst -novariables -nobackslashes $line]
    }
    lappend scaled $line
}
file delete $bad_arc/${design}_ss.lib
set out [open $bad_arc/${design}_ss.lib w]
puts -nonewline $out [string range $text 0 [expr {$start - 1}]][join $scaled \n][string range $text $end end]
close $out
puts "wrote $bad_arc/${design}_ss.lib with the dac_data\[0\] arc 25% slower"

# Move one pin to the wrong edge
# tx_data[0] belongs to the west edge and goes to the east edge at the
# same height.
link_views $views $bad_edge
set in [open $views/$design.lef]
set text [read $in]
close $in
if {![regexp {SIZE ([0-9.]+) BY} $text -> width]} {
    error "no SIZE in the abstract"
}
if {![regsub {(PIN tx_data\[0\] [^\n]*RECT )0 ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $text \
        "\\1[expr {$width - 0.084}] \\2 $width \\4 ;" text]} {
    error "no west pin tx_data\[0\] in the abstract"
}
file delete $bad_edge/$design.lef
set out [open $bad_edge/$design.lef w]
puts -nonewline $out $text
close $out
puts "wrote $bad_edge/$design.lef with tx_data\[0\] on the east edge"
