# Post-route ECO, sourced by each level's eco.tcl once its scenes, layers and margins are set

set block [ord::get_db_block]
file mkdir $results/reports

# snapshots of cells and connections
# Fill cells are taken out and put back by this stage, so they are not
# counted as changes.
proc layout_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master]} continue
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc layout_nets {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# wiring of each signal net in a DEF, from its ROUTED statement on
proc def_wiring {def_file} {
    set wiring [dict create]
    set def [open $def_file]
    set inside 0
    set name ""
    set text ""
    set routed 0
    while {[gets $def line] >= 0} {
        if {!$inside} {
            if {[regexp {^NETS \d+ ;} $line]} { set inside 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line whole next]} {
            if {$name ne ""} { dict set wiring $name $text }
            set name $next
            set text ""
            set routed 0
            continue
        }
        if {!$routed && [string first "+ ROUTED" $line] >= 0} { set routed 1 }
        if {$routed} { append text [string trim $line] "\n" }
    }
    if {$name ne ""} { dict set wiring $name $text }
    close $def
    return $wiring
}

# routed parasitics
# The timer reads the extraction from SPEF in every scene, as sign-off does.
proc routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# timing before
routed_parasitics $results/reports/eco_before.spef
set stage eco_before
source flow/common/report_scenes.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/eco_before.limits.rpt

set cells_before [layout_cells $block]
set nets_before [layout_nets $block]
set def_before $results/reports/eco_before.def
write_def $def_before

# sizing at sign-off's capacitance
# Sign-off times the slow corner on this extraction with its capacitance
# scaled by eco_sizing_capacitance. The repair below leaves small gates on
# long wires of the worst paths, whose delay that capacitance raises most,
# and takes back the larger sizes that would pay (record 029). So, first,
# with the wires still routed and their capacitance scaled as sign-off's,
# every gate on a path that ends under eco_sizing_slack at the slow corner
# is tried at each larger size of its kind, and keeps the size that gains
# most at its path's end, where the worst slack does not fall by it. Clock
# cells, registers, clock gates and cells held by dont_touch keep theirs.
proc scaled_spef {spef scale scaled} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
        error "$spef has no capacitance unit of 1 PF"
    }
    set file [open $scaled w]
    puts -nonewline $file $text
    close $file
}

proc sizes_of {cell} {
    if {![regexp {^(.*)_(\d+)$} $cell -> kind size]} { return {} }
    set larger {}
    foreach lib_cell [get_lib_cells ${kind}_*] {
        set name [get_name $lib_cell]
        if {[regexp "^${kind}_(\\d+)\$" $name -> other] && $other > $size} {
            lappend larger [list $other $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $larger] {lindex $entry 1}]
}

proc eco_size_paths {scene target} {
    set block [ord::get_db_block]
    set fixed {sg13g2_sdf* sg13g2_dfr* sg13g2_*lgcp* sg13g2_dl* sg13g2_tie* sg13g2_antenna* sg13g2_fill* sg13g2_decap* RM_*}
    set resized [dict create]
    for {set round 1} {$round <= 3} {incr round} {
        set ends [find_timing_paths -scenes $scene -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $target]
        set gains 0
        foreach end $ends {
            set end_pin [$end pin]
            foreach pin [[$end path] pins] {
                if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
                set instance [$pin instance]
                set name [get_full_name $instance]
                set cell [get_property $instance ref_name]
                if {[string match clkbuf* $name] || [llength [lmap pattern $fixed {
                    if {[string match $pattern $cell]} { set pattern } else continue
                }]]} continue
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
                set best $cell
                set best_slack [get_property $end_pin slack_max]
                set worst [sta::worst_slack_cmd max]
                foreach larger [sizes_of $cell] {
                    replace_cell $name $larger
                    set slack [get_property $end_pin slack_max]
                    if {$slack > $best_slack + 0.005 && [sta::worst_slack_cmd max] >= $worst - 1e-13} {
                        set best $larger
                        set best_slack $slack
                    }
                }
                if {[get_property $instance ref_name] ne $best} { replace_cell $name $best }
                if {$best ne $cell} {
                    dict set resized $name $best
                    incr gains
                }
            }
        }
        puts [format "sizing round %d: %d ends under %.3f ns, %d gates larger, worst slack %.3f ns" \
                  $round [llength $ends] $target $gains [expr {[sta::worst_slack_cmd max] * 1e9}]]
        if {!$gains} break
    }
    return [dict size $resized]
}

set scaled $results/reports/eco_sizing.spef
scaled_spef $results/reports/eco_before.spef $eco_sizing_capacitance $scaled
read_spef $scaled
puts "sizing: [eco_size_paths func_slow $eco_sizing_slack] gates larger"
read_spef $results/reports/eco_before.spef
file delete $scaled $results/reports/eco_before.spef

# repair
# Fill cells come out so that new and larger cells find room, and go back
# once these are legal. The repair aims past zero by the margins, which
# cover the difference between this extraction and sign-off's.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# legal placement of new, resized and moved cells
# Cells that the repair left alone are held in place, so that only the
# changed cells move and the routes of their neighbours stay valid.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# changes
set cells_after [layout_cells $block]
set nets_after [layout_nets $block]
set added {}
set removed {}
set resized {}
set moved {}
set changed_cells {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
        lappend changed_cells $name
        continue
    }
    lassign [dict get $cells_before $name] master x y orient
    lassign $cell new_master new_x new_y new_orient
    if {$new_master ne $master} {
        lappend resized $name
        lappend changed_cells $name
    }
    if {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
        lappend moved $name
        lappend changed_cells $name
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}

# touched nets: new, with other pins, or on a changed cell
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [lsort -unique $changed_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] 1
    }
}

# The wires of touched nets are taken off, so that the incremental global
# route and the router build them anew from the pins as they now stand.
set wires_destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires_destroyed
    }
}
global_route -end_incremental

# fill cells
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# detailed route of the touched nets
# As in the route stage, the router names the LEF rules that no routing step
# holds. A test case may shorten the router's search, to show that the stage
# fails on what the router leaves.
set eco_route_iterations 64
if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
    source $::env(ECO_CASE)
}
allow_message DRT-9890
detailed_route -output_drc $results/reports/eco.drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
check_antennas -report_file $results/reports/eco.antenna.rpt
end_checks_now placement routed route_violations antennas

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def

# timing after
routed_parasitics $results/5_3_eco.spef
set stage eco
source flow/common/report.tcl
source flow/common/report_scenes.tcl

# The router also moves wires of nets that the repair did not touch, so the
# rerouted nets are counted from the wiring of both DEFs.
set wiring_before [def_wiring $def_before]
set wiring_after [def_wiring $results/5_3_eco.def]
set rerouted {}
dict for {name text} $wiring_after {
    if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $text} {
        lappend rerouted $name
    }
}
file delete $def_before

# report
proc scene_slacks {file} {
    set slacks [dict create]
    set report [open $file]
    foreach {scene side slack} [read $report] {
        dict set slacks "$scene $side" $slack
    }
    close $report
    return $slacks
}
set slack_before [scene_slacks $results/reports/eco_before.scenes.txt]
set slack_after [scene_slacks $results/reports/eco.scenes.txt]
proc violator_count {file} {
    set report [open $file]
    set count [llength [regexp -all -inline -line {\(VIOLATED\)$} [read $report]]]
    close $report
    return $count
}
set limits_before [violator_count $results/reports/eco_before.limits.rpt]
set limits_after [violator_count $results/reports/eco.limits.rpt]
set drc [open $results/reports/eco.drc.rpt]
set drc_text [read $drc]
close $drc
set drc_count [regexp -all -nocase -line {^\s*violation type} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} { set drc_count 1 }

set report [open $results/reports/eco.txt w]
puts $report "ECO of $level on [file tail $design_in]"
puts $report [format "%-24s %d" cells_added [llength $added]]
puts $report [format "%-24s %d" cells_removed [llength $removed]]
puts $report [format "%-24s %d" cells_resized [llength $resized]]
puts $report [format "%-24s %d" cells_moved [llength $moved]]
puts $report [format "%-24s %d" nets_touched [dict size $touched]]
puts $report [format "%-24s %d" wires_destroyed $wires_destroyed]
puts $report [format "%-24s %d" nets_rerouted [llength $rerouted]]
puts $report [format "%-24s %d" limit_violations_before $limits_before]
puts $report [format "%-24s %d" limit_violations_after $limits_after]
puts $report [format "%-24s %d" router_violations $drc_count]
puts $report ""
puts $report [format "%-11s %-6s %8s %8s" scene check before after]
set negative {}
dict for {key slack} $slack_after {
    lassign $key scene side
    puts $report [format "%-11s %-6s %8.3f %8.3f" $scene $side [dict get $slack_before $key] $slack]
    if {$slack < 0} { lappend negative $key }
}
puts $report ""
foreach name [lsort $added] {
    set loads {}
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads [[$load getInst] getName]/[[$load getMTerm] getName] }
        }
        foreach port [[$iterm getNet] getBTerms] {
            lappend loads [$port getName]
        }
    }
    if {[llength $loads] > 4} { set loads [list {*}[lrange $loads 0 3] ...] }
    puts $report "added $name [lindex [dict get $cells_after $name] 0] driving [join $loads { }]"
}
foreach name [lsort $removed] {
    puts $report "removed $name [lindex [dict get $cells_before $name] 0]"
}
foreach name [lsort $resized] {
    puts $report "resized $name [lindex [dict get $cells_before $name] 0] [lindex [dict get $cells_after $name] 0]"
}
foreach name [lsort $moved] {
    lassign [dict get $cells_before $name] master x y
    lassign [dict get $cells_after $name] master new_x new_y
    puts $report [format "moved %s %.3f %.3f um" $name [expr {($new_x - $x) / double($dbu)}] \
                      [expr {($new_y - $y) / double($dbu)}]]
}
foreach name [lsort $rerouted] {
    puts $report "rerouted $name[expr {[dict exists $touched $name] ? "" : " (neighbour)"}]"
}
close $report
set report [open $results/reports/eco.txt]
puts [read $report]
close $report

# Anything left violated stops the flow here, ahead of the final stage.
if {$negative ne "" || $limits_after > 0 || $drc_count > 0} {
    error "ECO leaves violations: negative slack in {$negative}, $limits_after limit violations,\
           $drc_count router violations (see $results/reports/eco.txt)"
}

end_checks clocked timed
