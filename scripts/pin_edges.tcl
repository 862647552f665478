# Zenith-ICAL pin edges

# Read a table of the documents
# Returns the rows of the list table whose first header cell is given, each
# row a list of its cells.
proc document_table {file header} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set rows {}
    set inside 0
    foreach line $lines {
        if {[string match "*.. list-table::*" $line]} {
            set inside 1
            set rows {}
            continue
        }
        if {!$inside} continue
        if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
            lappend rows [list [string trim $cell]]
        } elseif {[regexp {^\s+- (.*)$} $line -> cell] && [llength $rows]} {
            lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
        } elseif {[regexp {^\s{7,}(\S.*)$} $line -> more] && [llength $rows]} {
            set row [lindex $rows end]
            lset rows end end "[lindex $row end] [string trim $more]"
        } elseif {[regexp {^\S} $line] && [llength $rows]} {
            if {[lindex $rows 0 0] eq $header} {
                return [lrange $rows 1 end]
            }
            set inside 0
        }
    }
    if {$inside && [llength $rows] && [lindex $rows 0 0] eq $header} {
        return [lrange $rows 1 end]
    }
    error "$file has no table headed $header"
}

proc port_names {cell} {
    return [lmap name [split $cell ,] {string trim $name}]
}

# Derive the planned edges
# Ports come from the port table of the interface document, and edges from
# the floorplan section of the specification. Returns each port's edge and
# fails unless every port has exactly one.
proc pin_edges {doc_dir} {
    set ports {}
    foreach row [document_table $doc_dir/interface.rst Port] {
        lappend ports {*}[port_names [lindex $row 0]]
    }
    set edges {}
    foreach row [document_table $doc_dir/specification.rst Edge] {
        lassign $row edge names
        if {$edge ni {west east north south}} {
            error "the pin edge table has an edge $edge"
        }
        foreach name [port_names $names] {
            if {[dict exists $edges $name]} {
                error "$name has two edges"
            }
            dict set edges $name $edge
        }
    }
    foreach name $ports {
        if {![dict exists $edges $name]} {
            error "$name has no edge in the specification"
        }
    }
    foreach name [dict keys $edges] {
        if {$name ni $ports} {
            error "$name is not in the port table"
        }
    }
    return $edges
}
