# Copy of a source set with prefixed module names

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh rename_modules.tcl OUT_DIR PREFIX FILE..."
    exit 2
}
set files [lassign $argv out_dir prefix]

# Read the files and collect the module names
set texts {}
set modules {}
foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[dict exists $texts [file tail $file]]} {
        puts stderr "rename_modules: two files named [file tail $file]"
        exit 1
    }
    dict set texts [file tail $file] $text
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
        lappend modules $name
    }
}

# Write the copies under the same file names
# Every whole word that names a module takes the prefix, also in comments
# and strings, which no simulator of the copy reads.
file mkdir $out_dir
dict for {name text} $texts {
    foreach module $modules {
        regsub -all "\\m$module\\M" $text $prefix$module text
    }
    set channel [open [file join $out_dir $name] w]
    puts -nonewline $channel $text
    close $channel
}
puts "rename_modules: [llength $modules] modules in [dict size $texts] files take the prefix $prefix, in $out_dir"
