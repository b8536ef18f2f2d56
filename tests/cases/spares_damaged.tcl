# Spare cells damaged in the loaded copy: the four westmost groups deleted,
# and in the group nearest the die's middle the XOR2 deleted, one NAND2 input
# taken off its tie, the NOR2 freed for repair, the inverter's output given a
# load and the flop clocked straight from clk
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} { dict lappend groups $index $inst }
}
set middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set keyed {}
dict for {index members} $groups {
    lassign [[lindex $members 0] getLocation] x y
    lappend keyed [list $index $x [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
}
# A deleted flop's chain is closed around it, and dont_touch cells are
# released before they can be deleted.
foreach entry [lrange [lsort -integer -index 1 $keyed] 0 3] {
    foreach inst [dict get $groups [lindex $entry 0]] {
        if {[$inst findITerm SCD] ne "NULL"} {
            set from [[$inst findITerm SCD] getNet]
            set to [[$inst findITerm Q] getNet]
            foreach iterm [$to getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $from
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
set damaged [lindex [lsort -integer -index 2 [lrange [lsort -integer -index 1 $keyed] 4 end]] 0 0]
foreach inst [dict get $groups $damaged] { $inst setDoNotTouch 0 }
odb::dbInst_destroy [$block findInst spare_${damaged}_xor2_1_0]
[[$block findInst spare_${damaged}_nand2_1_0] findITerm A] disconnect
set load [odb::dbNet_create $block spare_${damaged}_inv_1_0_load]
[[$block findInst spare_${damaged}_inv_1_0] findITerm Y] connect $load
[[$block findInst spare_${damaged}_inv_2_0] findITerm A] disconnect
[[$block findInst spare_${damaged}_inv_2_0] findITerm A] connect $load
set flop [$block findInst spare_${damaged}_sdfrbpq_1_0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {[string match spare_${damaged}_* [$inst getName]]
        && ![string match *_sdfrbpq_* [$inst getName]] && ![string match *_nor2_1_0 [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
