# Floorplan and scan targets of a placed level and its flow settings

source flow/common/open.tcl

# targets
set targets [dict create fal_lane {
    settings     flow/lane/settings.tcl
    utilization  {0.53 0.50 0.66}
    halo         10.0
    macros       {RM_IHPSG13_1P_256x32_c2_bm_bist {MX south east_third}}
    pin_sides    {left {pix_*} right {lum_* cnt_* cfg_*} top {clk rst_n}
                  bottom {test_mode scan_en scan_in* scan_out*}}
    chains       {0 clk 1 clk 2 clk 3 clk}
    not_last     {*u_sync*stage1*}
    layers       {Metal1 TopMetal1}
    supply_layer TopMetal1
    spacing      270.0
    spare_share  0.015
} fal_top {
    settings     flow/top/settings.tcl
    aspect       {1.4 1.6}
    macros       {fal_lane {R0} RM_IHPSG13_1P_512x64_c2_bm_bist {R0 MX}}
    pin_sides    {left {in_*} right {out_* rec_*}
                  top {clk rst_n pclk presetn psel penable pwrite pready pslverr paddr* pwdata* prdata*}
                  bottom {test_mode scan_en scan_in* scan_out*}}
    chains       {16 clk 17 clk 18 clk 19 pclk}
    not_last     {*sync*.stage1*}
    layers       {Metal1 TopMetal1}
    supply_layer TopMetal2
    spacing      540.0
    spare_share  0.019
}]
if {![dict exists $targets $level]} { error "check_floorplan: no targets for $level" }
set target [dict get $targets $level]
source [dict get $target settings]
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} { lappend ::faults $text }

# flow settings
if {[dict exists $target utilization]} {
    lassign [dict get $target utilization] planned lowest highest
    if {abs($utilization - $planned) > 1e-6} { fault "settings: utilization $utilization, planned $planned" }
}
if {[dict exists $target halo] && abs($sram_halo - [dict get $target halo]) > 1e-6} {
    fault "settings: halo $sram_halo um, planned [dict get $target halo]"
}
if {[info exists pin_sides] && [lrange $pin_sides 0 end] ne [lrange [dict get $target pin_sides] 0 end]} {
    fault "settings: pin sides differ from the plan"
}
if {$scan_chains ne [dict get $target chains]} { fault "settings: scan chains $scan_chains, planned [dict get $target chains]" }
if {$signal_layers ne [join [dict get $target layers] -]} { fault "settings: signal layers $signal_layers" }

# routing layers
set lowest_layer [[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest_layer [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {[list $lowest_layer $highest_layer] ne [dict get $target layers]} {
    fault "routing layers $lowest_layer to $highest_layer, planned [join [dict get $target layers] { to }]"
}
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL"} { fault "no $supply pin"; continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
                fault "$supply pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

# outline
# The top's die is about 3:2, width to height, within the tolerance of the
# specification's floorplan.
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "die %.2f x %.2f um, %.0f um2, %.3f:1" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
if {[dict exists $target aspect]} {
    lassign [dict get $target aspect] narrowest widest
    set aspect [expr {$die_width / $die_height}]
    if {$aspect < $narrowest || $aspect > $widest} {
        fault [format "outline %.3f:1 outside %.1f:1 to %.1f:1" $aspect $narrowest $widest]
    }
}

# utilization
# All standard cells over all rows, buffers of repair included, so the
# ceiling leaves room for what placement adds to the 53% start.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst; continue }
    if {![$inst isPlaced]} { fault "[$inst getName] is not placed"; continue }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set used [expr {$row_area > 0 ? $cell_area / $row_area : 0}]
puts [format "utilization %.3f of the rows (%.0f of %.0f um2)" $used \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}]]
if {[dict exists $target utilization] && ($used < $lowest || $used > $highest)} {
    fault [format "utilization %.3f outside %.2f to %.2f" $used $lowest $highest]
}

# macros and halos
set third [expr {[$core dx] / 3}]
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $target macros $master]} { fault "$name: $master is not in the plan"; continue }
    lassign [dict get $target macros $master] orientation edge column
    set box [$inst getBBox]
    # The ring banks alternate, so that both banks of a pair face their channel.
    if {[llength [dict get $target macros $master]] == 2} {
        if {![regexp {bank\W*(\d+)} $name -> index]} { fault "$name has no bank index"; continue }
        set orientation [lindex [dict get $target macros $master] [expr {$index % 2}]]
        set edge ""
    }
    if {[$inst getOrient] ne $orientation} { fault "$name is [$inst getOrient], planned $orientation" }
    if {![dict exists $target halo]} continue
    set halo [expr {round([dict get $target halo] * $dbu)}]
    if {$edge eq "south" && [$box yMin] != [$core yMin]} { fault "$name is not on the south edge of the core" }
    if {$column eq "east_third" && [$box xMin] < [$core xMin] + 2 * $third} { fault "$name is not in the east third" }
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$row_box xMax]
            && [$row_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$row_box yMax]} {
            fault "row [$row getName] lies within the halo of $name"
        }
    }
}
puts "macros: [llength $macros]"

# pin sides
proc side_of {box} {
    set die $::die
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    return inside
}
set chain_total [expr {[llength [dict get $target chains]] / 2}]
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {side patterns} [dict get $target pin_sides] {
        foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { fault "$name has no pin"; continue }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set side [side_of $box]
    incr pins
    if {$wanted eq ""} { fault "$name has no planned side"; continue }
    if {$side ne $wanted} { fault "$name is on the $side side, planned $wanted" }
    if {$level eq "fal_lane" && [regexp {^scan_(in|out)\[(\d+)\]$} $name -> way chain]} {
        set quarter [expr {[$die dx] / $chain_total}]
        set middle [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
        if {$middle / $quarter != $chain} { fault "$name lies outside the south edge's part for chain $chain" }
    }
}
puts "pins: $pins"

# scan chains
# Each chain is traced from its scan_in port through scan data pins and the
# buffers and inverters that repair put between them, to its scan_out port.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} { return "" }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set next 0} {$next < [llength $nets]} {incr next} {
        foreach iterm [[lindex $nets $next] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
            }
        }
    }
    return [list $found $nets]
}
set stitched {}
set lengths [dict create]
dict for {index clock} [dict get $target chains] {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { fault "chain $index has no scan_in"; continue }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while 1 {
        lassign [scan_loads $net] loads nets
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { fault "chain $index forks after [llength $stitched] flops"; break }
        set flop [lindex $loads 0]
        if {[dict exists $stitched [$flop getName]]} { fault "chain $index meets [$flop getName] twice"; break }
        dict set stitched [$flop getName] $index
        set root [clock_root [[$flop findITerm CLK] getNet]]
        if {$root ne $clock} { fault "chain $index holds [$flop getName] on clock '$root'" }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    set reaches_out 0
    foreach reached $nets {
        foreach bterm [$reached getBTerms] { if {[$bterm getName] eq "scan_out\[$index\]"} { set reaches_out 1 } }
    }
    if {!$reaches_out} { fault "chain $index does not end at scan_out\[$index\]" }
    if {$last ne "" && [string match [dict get $target not_last] [$last getName]]} {
        fault "chain $index ends on the synchronizer stage [$last getName]"
    }
    if {$length == 0} { fault "chain $index holds no flop" }
    dict lappend lengths $clock $length
    puts "chain $index: $length flops on $clock"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    incr scan_flops
    if {![dict exists $stitched [$inst getName]]} { fault "[$inst getName] is on no chain" }
}
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        fault "chains on $clock are unbalanced: $counts"
    }
}
puts "scan flops: $scan_flops, [dict size $stitched] on chains"

# scan_en tree
# The enable reaches every scan flop through buffers that each drive at most
# the library's fan-out of 8.
set tree [list [[$block findBTerm scan_en] getNet]]
set widest 0
for {set next 0} {$next < [llength $tree]} {incr next} {
    set loads 0
    foreach iterm [[lindex $tree $next] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend tree [$output getNet] } }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
if {$widest > 8} { fault "a net of the scan_en tree drives $widest pins" }
puts "scan_en tree: [llength $tree] nets, at most $widest loads each"

# spare cells
# Groups are found by their names, spare_K_*, and held to the planned
# contents, count and spacing. Spare gates and ties are dont_touch, each
# input sits on a tie cell of its own group and no output has a load. The
# spare flops hang on spare_clock_gate, whose enable comes from
# spare_clock_enable.
set spare_contents {
    sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_inv_1 1 sg13g2_inv_2 1 sg13g2_mux2_1 1
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_o21ai_1 1 sg13g2_sdfrbpq_1 1 sg13g2_tiehi 2
    sg13g2_tielo 2 sg13g2_xor2_1 1
}
set spare_planned_share [dict get $target spare_share]
set spare_share_range {0.01 0.02}
set spare_group_cells [tcl::mathop::+ {*}[dict values $spare_contents]]
if {![info exists spare_share] || abs($spare_share - $spare_planned_share) > 1e-6} {
    fault "settings: spare share [expr {[info exists spare_share] ? $spare_share : {not set}}], planned $spare_planned_share"
}
set synthesized 0
if {[file exists $results/synth_counts.txt]} {
    set counts [open $results/synth_counts.txt]
    regexp -line {^cells (\d+)} [read $counts] -> synthesized
    close $counts
}
if {!$synthesized} { fault "no synthesized cell count in $results/synth_counts.txt" }

# After a metal-only ECO the spares that it used are named in SPARES_USED,
# one a line. They are wired into the logic, so they leave the count, the
# group contents and the group middles, and the spares left are held to the
# spacing limit.
set spares_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set list [open $::env(SPARES_USED)]
    set spares_used [split [string trim [read $list]] \n]
    close $list
    if {![llength $spares_used]} { fault "no spare named in $::env(SPARES_USED)" }
    foreach name $spares_used {
        if {[$block findInst $name] eq "NULL"} { fault "used spare $name is not in the design" }
    }
}
set groups [dict create]
set spare_control [dict create]
set used_by_group [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_} $name -> index]} {
        if {$name in $spares_used} {
            dict lappend used_by_group $index [[$inst getMaster] getName]
            continue
        }
        dict lappend groups $index $inst
    } elseif {[string match spare_clock_* $name]} {
        dict set spare_control $name $inst
    }
}
proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
# driver of a clock pin behind the tree's buffers and inverters
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set spare_cells 0
set centers {}
dict for {index members} $groups {
    set found [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        set master [[$inst getMaster] getName]
        dict incr found $master
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        set tie [regexp {^sg13g2_tie} $master]
        set flop [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
        if {$flop == [$inst isDoNotTouch]} {
            fault "[$inst getName] is [expr {$flop ? {dont_touch} : {not dont_touch}}]"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] ne "SIGNAL" || $tie} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$flop} continue
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    fault "[$inst getName]/$pin drives a load"
                }
                continue
            }
            if {$flop && $pin in {CLK SCD SCE}} continue
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]
                || ![regexp "^spare_${index}_" [[$driver getInst] getName]]} {
                fault "[$inst getName]/$pin is not tied in its group"
            }
        }
        if {$flop} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
            if {$source eq "" || [[$source getInst] getName] ne "spare_clock_gate"} {
                fault "[$inst getName] is not clocked by spare_clock_gate"
            }
        }
    }
    set planned $spare_contents
    if {[dict exists $used_by_group $index]} {
        foreach master [dict get $used_by_group $index] {
            dict incr planned $master -1
            if {[dict get $planned $master] == 0} { dict unset planned $master }
        }
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $planned]} {
        fault "spare group $index holds [lsort -stride 2 $found], planned [lsort -stride 2 $planned]"
    }
    incr spare_cells [llength $members]
    lappend centers [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# clock gate and its enable
if {![dict exists $spare_control spare_clock_gate] || ![dict exists $spare_control spare_clock_enable]} {
    fault "no spare_clock_gate with its spare_clock_enable"
} else {
    set gate [dict get $spare_control spare_clock_gate]
    set driver [net_driver [[$gate findITerm GATE] getNet]]
    if {$driver eq "" || [[$driver getInst] getName] ne "spare_clock_enable"} {
        fault "spare_clock_gate/GATE is not driven by spare_clock_enable"
    }
    if {[clock_root [[$gate findITerm CLK] getNet]] ne "clk"} { fault "spare_clock_gate is not on clk" }
}
incr spare_cells [dict size $spare_control]

# count
set group_count [expr {$synthesized ? round($spare_planned_share * $synthesized / $spare_group_cells) : 0}]
set group_total [llength [lsort -unique [concat [dict keys $groups] [dict keys $used_by_group]]]]
if {$group_total != $group_count} {
    fault "$group_total spare groups, planned $group_count for $synthesized synthesized cells"
}
set share [expr {$synthesized ? $spare_cells / double($synthesized) : 0}]
lassign $spare_share_range share_low share_high
if {$share < $share_low || $share > $share_high} {
    fault [format "spare cells %.2f%% of the synthesized cells, outside %.0f%% to %.0f%%" \
        [expr {100 * $share}] [expr {100 * $share_low}] [expr {100 * $share_high}]]
}

# spacing
# Manhattan distance from each logic cell to the middle of the nearest group
set farthest 0.0
set farthest_cell ""
if {[llength $centers]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
        if {[regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)} [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        foreach center $centers {
            lassign $center center_x center_y
            set nearest [expr {min($nearest, abs($x - $center_x) + abs($y - $center_y))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
}
set farthest [expr {$farthest / $dbu}]
set spacing [dict get $target spacing]
if {![llength $centers] || $farthest > $spacing} {
    fault [format "logic %.1f um from the nearest spare group (%s), limit %.1f um" $farthest $farthest_cell $spacing]
}
puts [format "spares: %d groups, %d cells, %.2f%% of %d synthesized cells, farthest logic %.1f um (%s)" \
    [dict size $groups] $spare_cells [expr {100 * $share}] $synthesized $farthest $farthest_cell]
if {[llength $spares_used]} { puts "spares: [llength $spares_used] used by the ECO left out" }

# verdict
# Every miss is listed, and any miss fails the run.
foreach text [lrange $faults 0 49] { puts "FAULT $text" }
if {[llength $faults] > 50} { puts "FAULT and [expr {[llength $faults] - 50}] more" }
if {[llength $faults]} { error "check_floorplan: [llength $faults] faults" }
puts "check_floorplan: $level holds to its targets"
