# Macro legality: fixed, inside the core, on the grid, no overlap

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core_x [$core xMin]
set core_y [$core yMin]

set faults {}
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < $core_x || [$box yMin] < $core_y
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - $core_x) % $site_width || ([$box yMin] - $core_y) % $row_height} {
        lappend faults "$name is off the site and row grid"
    }
    foreach {other other_box} $placed {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend placed $name $box
}

puts "macros: [expr {[llength $placed] / 2}] checked, [llength $faults] faults"
foreach fault $faults { puts "  $fault" }
if {[llength $faults]} { error "illegal macro placement" }
