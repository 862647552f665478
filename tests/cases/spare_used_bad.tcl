# Used spare fault

# Delete the first used spare
# It needs the list of used spares (SPARE_USED), which the check reads
# before the edit.
if {![dict size $used]} {
    puts "spare_used_bad: no used spares listed, set SPARE_USED"
    puts "SPARE CHECK FAIL ($stage)"
    exit 1
}
set name [lindex [dict keys $used] 0]
set deleted [$block findInst $name]
if {$deleted eq "NULL"} {
    puts "spare_used_bad: $name is not in the layout"
    puts "SPARE CHECK FAIL ($stage)"
    exit 1
}
$deleted setDoNotTouch 0
foreach iterm [$deleted getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $deleted
puts "spare_used_bad: deleted $name"
