# Spare cell faults

# Delete one spare
# A spare and its tie nets are dont_touch, which a later step could still
# clear.
set deleted [$block findInst spare_0_0_nand2]
$deleted setDoNotTouch 0
foreach iterm [$deleted getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $deleted
puts "spare_cells_bad: deleted spare_0_0_nand2"

# Connect another spare's output to the data input of a working flop
set spare [$block findInst spare_0_1_inv]
$spare setDoNotTouch 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set load [$inst findITerm D]
        break
    }
}
set net [odb::dbNet_create $block spare_fault_net]
[$spare findITerm Y] connect $net
$load disconnect
$load connect $net
puts "spare_cells_bad: spare_0_1_inv now drives [[$load getInst] getName]/D"
