# Lane floorplan

source flow/common/open.tcl
source flow/common/check_constraints.tcl
source flow/lane/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
source flow/common/scan_swap.tcl

# clock gates
# The RTL places one gate for each table entry. All must survive synthesis,
# each with scan_en in the cone of its test enable.
set counts [open $results/synth_counts.txt]
set expected [lindex [regexp -inline -line {^instantiated_clock_gates (\d+)} [read $counts]] 1]
close $counts
proc reaches {net target depth} {
    if {$net eq $target} { return 1 }
    if {$depth == 0 || $net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [reaches [$input getNet] $target [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    if {![reaches [[$inst findITerm SCE] getNet] $scan_enable 4]} {
        error "clock gate [$inst getName] has no scan_en on its test enable"
    }
}
puts "clock gates: $gates of $expected"
if {$gates < $expected} { error "synthesis lost [expr {$expected - $gates}] clock gates" }

# outline
# Release 2.0 sized the core so that its cells, scan flops included, filled
# the given share of the rows, which are the core less the SRAM and its
# halo (the SRAM sits on the south edge, so its halo counts on three sides
# only). Release 3.0 keeps that outline as a drop-in, and its cells fill
# their own share of the same rows.
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $srams] != 1} { error "the lane holds [llength $srams] SRAMs, not one" }
set sram [lindex $srams 0]
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set keep_out [expr {($sram_width + 2 * $sram_halo) * ($sram_height + $sram_halo)}]
set rows $core_rows
set core_height [expr {$rows * 3.78}]
set core_width $core_width_release
set share [expr {$cell_area / ($core_width * $core_height - $keep_out)}]
puts [format "outline: %.0f um2 of cells, core %.2f x %.2f um, %d rows, cells fill %.3f of the rows" \
    $cell_area $core_width $core_height $rows $share]

set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source flow/common/tracks.tcl

# SRAM
# The SRAM is centred in the east third against the south edge and mirrored
# so that its pins, which lie along one long edge, face north into the logic.
set third [expr {$core_width / 3.0}]
set sram_x [expr {$core_margin_x + 2 * $third + ($third - $sram_width) / 2}]
set sram_x [expr {$core_margin_x + round(($sram_x - $core_margin_x) / 0.48) * 0.48}]
place_macro -macro_name [$sram getName] -location [list $sram_x $core_margin_y] \
    -orientation $sram_orientation -exact
$sram setPlacementStatus FIRM
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
source flow/common/check_macros.tcl

# pins
source flow/common/fixed_pins.tcl
fixed_pins flow/pins/fal_lane.pins.txt

# routing layers
set_routing_layers -signal $signal_layers

end_checks clocked
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
