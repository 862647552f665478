# Zenith-ICAL scan flop swap

source [file join [file dirname [info script]] common.tcl]

open_stage 3_power_grid

# Pick the scan twin of each flop
# Every flop of the netlist is DFFHQN or DFFLQN, whose twins SDFH and SDFL
# have the same drive, clock edge and inverted output, plus SE and SI.
set swapped 0
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}
set db [ord::get_db]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour]} continue
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "$master has no scan twin"
    }

    # Rebuild the flop on the twin, under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan [odb::dbInst_create [block] $twin ${name}_scan]
    odb::dbInst_destroy $inst
    $scan rename $name
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable

    # Loop the scan input to the flop's own output until the chains are stitched
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Check that no plain flop is left
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "[$inst getName] is a $master without scan"
    }
}

global_connect

save_stage 4_scan
