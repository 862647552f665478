# Scan trace with used spare flops

# The flow's chain trace leaves the spare flops out of the flops that scan_en
# must reach, but counts every scan enable on the tree. A used spare flop is
# on the tree, so it is left out of that count as well, and a used flop
# whose enable is not on the tree still fails the trace.
proc count_out_used_spares {} {
    rename scan_enable_tree flow_scan_enable_tree
    proc scan_enable_tree {net parity level} {
        set result [flow_scan_enable_tree $net $parity $level]
        if {$level == 0} {
            set used 0
            foreach inst [[block] getInsts] {
                if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
                set clock [[$inst findITerm CLK] getNet]
                if {$clock ne "NULL" && [$clock getSigType] eq "CLOCK"} { incr used }
            }
            lset result 0 [expr {[lindex $result 0] - $used}]
        }
        return $result
    }
}

# Run a flow script with the trace above
# Every flow script that reads the trace sources it itself, so the count is
# changed right after that.
proc run_with_used_spares {script} {
    rename source flow_source
    proc source {file} {
        uplevel 1 [list flow_source $file]
        if {[file tail $file] eq "scan_trace.tcl"} {
            count_out_used_spares
        }
    }
    uplevel #0 [list flow_source $script]
}
