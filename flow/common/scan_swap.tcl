# Scan flops in place of plain ones

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The swap is made on the database, before the grid is built. Each new flop
# takes the name and nets of the plain one, so that register names still
# match the RTL. Its scan data pin stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    $inst rename $name.plain
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}

# plain flops left
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left} { error "scan swap: $left flops have no scan twin" }
