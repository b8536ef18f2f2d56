# Top functional ECO: the changed cones of release 1.1 on the routed 1.0 top

source flow/common/open.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
source flow/top/regions.tcl
source scripts/utilization.tcl
source flow/common/scenes.tcl

# layers, with the global route stage's adjustments
# Without them the incremental route finds Metal2 to Metal4 full over the
# register block and lifts the touched clock leaves to TopMetal1, which
# costs their slew.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2-Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach region [utilization::regions] {
    set box [lmap value [dict get $region bbox] {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.2
    set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.1
}
file mkdir $results/reports
source $::env(ECO_PATCH)

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
# Loads a net may have after the patch: the fanout limit, and one less on
# the clock leaves, whose slew at the typical corner has little room.
set max_loads {CLK 7 RESET_B 8 SCE 8}

# The database keeps the brackets of bus bits in instance and net names
# escaped, as the netlist writer and the extraction expect.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Fill cells come out so that the new cells find room, and go back before
# the route.
remove_fillers
global_route -start_incremental

# new registers and cells
# New registers take their RTL names and the scan twin of the synthesized
# flop, as the scan swap gives every other register.
set added {}
dict for {name entry} [dict get $patch registers] {
    if {![dict get $entry new]} continue
    set master [dict get $entry master]
    if {![dict exists $scan_twins $master]} { error "eco patch: $name has no scan twin of $master" }
    if {[$block findInst [db_name $name]] ne "NULL"} { error "eco patch: $name is already in the database" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [db_name $name]]
    set q_net [odb::dbNet_create $block [db_name [dict get $entry q]]]
    if {$q_net eq "NULL"} { error "eco patch: net [dict get $entry q] is already in the database" }
    [$inst findITerm Q] connect $q_net
    lappend added $inst
}
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "eco patch: no master [dict get $cell master]" }
    lappend added [odb::dbInst_create $block $master [dict get $cell name]]
}

# A leaf is an instance's pin that the routed database keeps, or a port. An
# input port drives a port buffer, whose output is the net that logic reads.
proc patch_net {ref} {
    set block [ord::get_db_block]
    if {[dict exists $ref net]} {
        set name [dict get $ref net]
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        return $net
    }
    if {[dict exists $ref port]} {
        set port [$block findBTerm [dict get $ref port]]
        if {$port eq "NULL"} { error "eco patch: no port [dict get $ref port]" }
        set net [$port getNet]
        foreach iterm [$net getITerms] {
            if {[string match input* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                return [[[$iterm getInst] findITerm X] getNet]
            }
        }
        return $net
    }
    set inst [$block findInst [db_name [dict get $ref inst]]]
    if {$inst eq "NULL"} { error "eco patch: no instance [dict get $ref inst]" }
    set iterm [$inst findITerm [dict get $ref pin]]
    if {$iterm eq "NULL"} { error "eco patch: no pin [dict get $ref inst]/[dict get $ref pin]" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name "[dict get $ref inst].[dict get $ref pin]"]]
        $iterm connect $net
    }
    return $net
}

foreach cell [dict get $patch cells] {
    set inst [$block findInst [dict get $cell name]]
    dict for {pin ref} [dict get $cell pins] {
        [$inst findITerm $pin] connect [patch_net $ref]
    }
}

# data pins
# Each changed register leaves its old cone for the new one. The old nets
# are kept for the sweep below.
set old_data {}
set changed_registers {}
dict for {name entry} [dict get $patch registers] {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco patch: no register $name" }
    set data [$inst findITerm D]
    if {![dict get $entry new]} {
        lappend old_data [[$data getNet] getName]
        lappend changed_registers [$inst getName]
        $data disconnect
    }
    $data connect [patch_net [dict get $entry data]]
}

# sweep
# A net that no pin reads any more loses its driver, and the driver's inputs
# are looked at in turn. Antenna diodes read nothing.
set removed {}
set work $old_data
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master getName] eq "sg13g2_antennanp"} {
            lappend diodes [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach diode $diodes {
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(s?dfrbp|dll|slgcp)} $master] || [[$driver getMaster] isBlock]} continue
        if {[string match sg13g2_tie* $master]} {
            set others 0
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
            }
            if {$others} continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
                lappend work [$input getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# first places
# A new cell starts at the mean of the pins that it joins, which settles in
# a few rounds since the cones are chains of new cells between fixed leaves.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_names [dict create]
foreach inst $added { dict set new_names [$inst getName] 1 }
set start_x 0
set start_y 0
foreach name $changed_registers {
    lassign [inst_center [$block findInst $name]] x y
    set start_x [expr {$start_x + $x / double([llength $changed_registers])}]
    set start_y [expr {$start_y + $y / double([llength $changed_registers])}]
}
foreach inst $added {
    $inst setLocation [expr {int($start_x)}] [expr {int($start_y)}]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [inst_center [$other getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
        }
    }
}
foreach inst $added { $inst setPlacementStatus PLACED }

# clock, reset and scan enable of the new registers
# Each takes the nearest existing net of its kind with room for one more
# load: clock from the leaves of the tree, so that the tree gets no new
# level, reset and scan enable from the nets that serve the registers beside
# them.
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}
proc net_driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [inst_center [$iterm getInst]] }
    }
    error "eco patch: net [$net getName] has no driver"
}

# The nearest net is the one with a pin nearest to the new register. A new
# register then moves beside that pin of its clock leaf, since the leaves
# over the register block are near their slew limit and a long branch, or
# one that the router lifts over the block, takes them past it.
proc nearest_net {inst nets limit} {
    lassign [inst_center $inst] x y
    set best ""
    set ::nearest_pin {}
    set best_distance 0
    foreach net $nets {
        if {[load_count $net] >= $limit} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [inst_center [$iterm getInst]] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
                set ::nearest_pin [$iterm getInst]
            }
        }
    }
    if {$best eq ""} { error "eco patch: no net with room for [$inst getName]" }
    return $best
}

set control_report {}
set clock_leaves [dict create]
dict for {name entry} [dict get $patch registers] {
    if {![dict get $entry new]} continue
    set inst [$block findInst [db_name $name]]
    foreach pin {CLK RESET_B} {
        set nets {}
        foreach other [dict get $entry control $pin] {
            set other_inst [$block findInst [db_name $other]]
            if {$other_inst eq "NULL"} { error "eco patch: no register $other" }
            set net [[$other_inst findITerm $pin] getNet]
            if {$net ne "NULL"} { lappend nets $net }
        }
        set net [nearest_net $inst [lsort -unique $nets] [dict get $max_loads $pin]]
        [$inst findITerm $pin] connect $net
        if {$pin eq "CLK"} {
            $inst setLocation {*}[$::nearest_pin getLocation]
            dict set clock_leaves [$net getName] $net
        }
        lappend control_report "$name $pin [$net getName]"
    }
    set nets {}
    foreach other [dict get $entry control CLK] {
        set net [[[$block findInst [db_name $other]] findITerm SCE] getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    set net [nearest_net $inst [lsort -unique $nets] [dict get $max_loads SCE]]
    [$inst findITerm SCE] connect $net
    lappend control_report "$name SCE [$net getName]"
}

# A leaf buffer of the smallest size that takes a new register goes one size
# up, which keeps its slew at the typical corner within the limit; the tree
# keeps its levels. It may move in legalization, as the new cells do.
set resized {}
dict for {name net} $clock_leaves {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] eq "sg13g2_buf_1"} {
            $driver swapMaster [$db findMaster sg13g2_buf_2]
            lappend resized $driver
            dict set new_names [$driver getName] 1
        }
    }
}

# legal places, with every cell of release 1.0 held
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# scan chain
# The new registers join the chain that holds most of the changed
# registers, ahead of that chain's changed register nearest to them. A chain
# runs from flop to flop through SCD, with hold buffers and the repair's
# inverter pairs between some.
set chain_report_in [open $::env(SCAN_REPORT_IN)]
set chain_lines [split [string trim [read $chain_report_in]] "\n"]
close $chain_report_in

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName] whole kind]} {
            set out [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} { lappend found {*}[scan_loads $out] }
        }
    }
    return $found
}
proc chain_members {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { error "eco patch: chain $index forks at [$net getName]" }
        set inst [[lindex $loads 0] getInst]
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    return $members
}

set chain_of [dict create]
set best_chain ""
set best_count 0
foreach line [lrange $chain_lines 1 end] {
    lassign $line index clock
    if {$clock ne "clk"} continue
    set members [chain_members $index]
    dict set chain_of $index $members
    set count 0
    foreach inst $members {
        if {[lsearch -exact $changed_registers [$inst getName]] >= 0} { incr count }
    }
    if {$count > $best_count} {
        set best_chain $index
        set best_count $count
    }
}
if {$best_chain eq ""} {
    error "eco patch: no clk chain holds a changed register ([dict size $chain_of] chains of\
           [lmap {index members} $chain_of {llength $members}] flops)"
}

set new_registers {}
set sum_x 0.0
set sum_y 0.0
foreach name [dict get $patch new_registers] {
    set inst [$block findInst [db_name $name]]
    lappend new_registers $inst
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set center_x [expr {$sum_x / [llength $new_registers]}]
set center_y [expr {$sum_y / [llength $new_registers]}]
set target ""
set target_distance 0
foreach inst [dict get $chain_of $best_chain] {
    if {[lsearch -exact $changed_registers [$inst getName]] < 0} continue
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$target eq "" || $distance < $target_distance} {
        set target $inst
        set target_distance $distance
    }
}

# The new registers go in as a path from the one nearest the chain's
# previous flop, each time to the nearest one left.
set scan_in [$target findITerm SCD]
set from [$scan_in getNet]
$scan_in disconnect
lassign [net_driver_center $from] x y
set left $new_registers
set order {}
while {[llength $left]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [inst_center [lindex $left $i]] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $inst
    [$inst findITerm SCD] connect $from
    set from [[$inst findITerm Q] getNet]
    lassign [inst_center $inst] x y
}
$scan_in connect $from

set members [chain_members $best_chain]
set chain_report [open $results/reports/scan_chains.txt w]
puts $chain_report [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
    if {[lindex $line 0] == $best_chain} {
        set line "$best_chain [lindex $line 1] [llength $members]\
                  [[lindex $members 0] getName] [[lindex $members end] getName]"
    }
    puts $chain_report $line
}
close $chain_report

# touched nets
# Every net with a pin of a new cell, and every net that lost a pin, loses
# its wires, so that the router builds it again from its pins.
set touched [dict create]
foreach inst [concat $added $resized [lmap name $changed_registers {$block findInst $name}] [list $target]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict set touched [$from getName] $from
set wires_destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires_destroyed
    }
}
global_route -end_incremental

# fill cells and detailed route
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
allow_message DRT-9890
detailed_route -output_drc $results/reports/eco_patch.drc.rpt -droute_end_iter 64 -verbose 1
allow_message ANT-9312
check_antennas -report_file $results/reports/eco_patch.antenna.rpt
end_checks_now placement routed route_violations antennas
write_db $results/5_2_route.odb

# report
set report [open $results/reports/eco_patch.txt w]
puts $report "changed_registers [llength $changed_registers]"
puts $report "new_registers [llength $new_registers]"
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "clock_leaves_resized [llength $resized] ([lmap inst $resized {$inst getName}])"
puts $report "nets_touched [dict size $touched]"
puts $report "wires_destroyed $wires_destroyed"
puts $report "scan_chain $best_chain length [llength $members] ahead_of [$target getName]"
puts $report ""
puts $report "scan order: [lmap inst $order {$inst getName}]"
puts $report ""
puts $report "changed registers:"
foreach name $changed_registers { puts $report "  $name" }
puts $report ""
puts $report "clock, reset and scan enable of the new registers:"
foreach line $control_report { puts $report "  $line" }
puts $report ""
puts $report "removed cells:"
foreach name [lsort $removed] { puts $report "  $name" }
close $report
