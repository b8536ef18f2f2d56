# Spare cells for metal-only fixes

# The stage sets spare_share, the spares' share of the synthesized cells, and
# spare_units, the units where fixes are likely, each with the name patterns
# of its registers. Spares go in after global placement and before the scan
# chains are stitched, so that the spare flops join the chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
source scripts/utilization.tcl
if {![info exists spare_clock]} { set spare_clock clk }
if {![info exists spare_flop_clocks]} { set spare_flop_clocks {} }
# Logic is weighed in bins of 20 um, fine against the spacing that the
# groups keep: at most 270 um from any logic cell to the middle of its
# nearest group in the lane and 540 um in the top (213 and 489 um placed in
# release 2.0).
if {![info exists spare_bin]} { set spare_bin 20.0 }

# group contents
# Each entry is a master, its count in a group, and the level that its inputs
# are tied to. The flop's data input is tied low and its reset high, so that
# it shifts in scan mode.
set spare_group {
    sg13g2_inv_1     1 low
    sg13g2_inv_2     1 low
    sg13g2_nand2_1   2 high
    sg13g2_nor2_1    2 low
    sg13g2_a21oi_1   1 low
    sg13g2_o21ai_1   1 high
    sg13g2_a22oi_1   1 high
    sg13g2_mux2_1    1 low
    sg13g2_xor2_1    1 low
    sg13g2_sdfrbpq_1 1 flop
}
set spare_flop sg13g2_sdfrbpq_1
set tie_masters {high sg13g2_tiehi low sg13g2_tielo}
set tie_outputs {high L_HI low L_LO}
set tie_fanout 8

# group size
set tied_pins {high 0 low 0}
set group_cells 0
foreach {master count level} $spare_group {
    set lib_cell [$db findMaster $master]
    if {$lib_cell eq "NULL"} { error "spares: no master $master" }
    incr group_cells $count
    if {$level eq "flop"} {
        dict incr tied_pins low $count
        dict incr tied_pins high $count
        continue
    }
    set inputs 0
    foreach mterm [$lib_cell getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    dict incr tied_pins $level [expr {$count * $inputs}]
}
dict for {level pins} $tied_pins {
    incr group_cells [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
}

# group count
set counts [open $results/synth_counts.txt]
if {![regexp -line {^cells (\d+)} [read $counts] -> synthesized]} { error "spares: no cell count in synth_counts.txt" }
close $counts
set unit_count [expr {[llength $spare_units] / 2}]
set group_count [expr {max(round($spare_share * $synthesized / $group_cells), $unit_count + 1)}]
puts "spares: $group_count groups of $group_cells cells for $synthesized synthesized cells"

# logic density
# Buffers, delay cells, ties and physical cells are left out, since repair
# adds, moves and removes them. Each bin of logic becomes one point at the
# centroid of its cells, weighted by their area.
set not_logic {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)}
array unset bins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $not_logic [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {[$box dx] * double([$box dy]) / $dbu / $dbu}]
    set key [expr {int($x / $spare_bin)}],[expr {int($y / $spare_bin)}]
    if {![info exists bins($key)]} { set bins($key) {0.0 0.0 0.0} }
    lassign $bins($key) weight sum_x sum_y
    set bins($key) [list [expr {$weight + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
}
if {![array size bins]} { error "spares: no placed logic" }

# regions
# The rows fall apart into regions between the macros (one in the lane, the
# logic column and the four bank channels in the top). Each point belongs
# to the region that holds it, or else to the region nearest to it.
set regions [utilization::regions]
proc region_of {x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set nearest 0
    set best Inf
    set index 0
    foreach region $::regions {
        if {[utilization::inside $region $x $y]} { return $index }
        lassign [dict get $region bbox] x1 y1 x2 y2
        set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
        if {$distance < $best} { set nearest $index; set best $distance }
        incr index
    }
    return $nearest
}
array unset region_points
array unset region_weight
foreach {key bin} [array get bins] {
    lassign $bin weight sum_x sum_y
    set x [expr {$sum_x / $weight}]
    set y [expr {$sum_y / $weight}]
    set region [region_of $x $y]
    lappend region_points($region) [list $x $y $weight]
    set region_weight($region) [expr {[info exists region_weight($region)] ? $region_weight($region) + $weight : $weight}]
}

# places by unit
# One group sits among the registers of each named unit, at the register
# nearest their centroid.
set places {}
array unset region_groups
foreach {unit patterns} $spare_units {
    set registers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend registers $inst; break }
        }
    }
    if {![llength $registers]} { error "spares: no registers of unit $unit ($patterns)" }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $registers]}]
    set center_y [expr {$sum_y / [llength $registers]}]
    set nearest ""
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $center_x, $y - $center_y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $inst; set best $distance }
    }
    lassign [$nearest getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend places [list $x $y $unit]
    incr region_groups([region_of $x $y])
}

# groups by region
# Each further group goes to the region with the most logic per group, so
# that every region with logic gets one before any gets another.
array unset density_groups
for {set group [llength $places]} {$group < $group_count} {incr group} {
    set chosen ""
    foreach region [array names region_weight] {
        set held [expr {[info exists region_groups($region)] ? $region_groups($region) : 0}]
        set share [expr {$held ? $region_weight($region) / $held : Inf}]
        if {$chosen eq "" || $share > $best} { set chosen $region; set best $share }
    }
    incr region_groups($chosen)
    incr density_groups($chosen)
}

# Parts of equal logic area, cut in turn across the longer side
proc spare_parts {points count} {
    if {$count <= 1 || [llength $points] < 2} { return [list $points] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $points]
    set total 0.0
    foreach point $sorted { set total [expr {$total + [lindex $point 2]}] }
    set first [expr {$count / 2}]
    set goal [expr {$total * $first / $count}]
    set sum 0.0
    set cut 0
    foreach point [lrange $sorted 0 end-1] {
        set sum [expr {$sum + [lindex $point 2]}]
        if {$sum >= $goal} break
        incr cut
    }
    set cut [expr {min($cut, [llength $sorted] - 2)}]
    return [concat [spare_parts [lrange $sorted 0 $cut] $first] \
                   [spare_parts [lrange $sorted [expr {$cut + 1}] end] [expr {$count - $first}]]]
}

# places by density
# A region's own groups share its logic area equally. Each stands at the bin
# of its part that brings the farthest bin of the part nearest to a group,
# counting the units' groups too.
set unit_places $places
foreach region [lsort -integer [array names density_groups]] {
    foreach part [spare_parts $region_points($region) $density_groups($region)] {
        set served {}
        foreach point $part {
            lassign $point x y
            set nearest Inf
            foreach place $unit_places {
                lassign $place unit_x unit_y
                set nearest [expr {min($nearest, abs($x - $unit_x) + abs($y - $unit_y))}]
            }
            lappend served $nearest
        }
        set chosen ""
        foreach candidate $part {
            lassign $candidate candidate_x candidate_y
            set reach 0.0
            foreach point $part unit_distance $served {
                lassign $point x y
                set distance [expr {min(abs($x - $candidate_x) + abs($y - $candidate_y), $unit_distance)}]
                set reach [expr {max($reach, $distance)}]
            }
            if {$chosen eq "" || $reach < $best} { set chosen $candidate; set best $reach }
        }
        lappend places [list {*}[lrange $chosen 0 1] density]
    }
}

# nets shared by all groups
set clock_net [[$block findBTerm $spare_clock] getNet]
if {$clock_net eq "NULL"} { error "spares: no net on port $spare_clock" }
# The scan enable is the net on most scan flops' SCE pins, which after the
# port buffer is not the port's own net.
array unset enable_pins
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} { incr enable_pins([$net getName]) }
}
set enable_name ""
foreach {name pins} [array get enable_pins] {
    if {$enable_name eq "" || $pins > $enable_pins($enable_name)} { set enable_name $name }
}
if {$enable_name eq ""} { error "spares: no scan enable net" }
set enable_net [$block findNet $enable_name]
set spare_clock_net [odb::dbNet_create $block spare_clock]

# a cell at a place, kept inside the core
proc spare_place {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# groups
set untouched {}
set flops {}
set report [open $results/reports/spares.txt w]
puts $report "group x y near cells"
set group 0
foreach place $places {
    lassign $place place_x place_y near
    set cells {}
    foreach {master count level} $spare_group {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list $master [string map {sg13g2_ ""} $master]_$copy $level]
        }
    }

    # tie cells, filled up to the fan-out limit
    set ties {high {} low {}}
    set loads {high 0 low 0}
    set instances {}
    foreach cell $cells {
        lassign $cell master suffix level
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$suffix]
        lappend instances $inst
        set wanted {}
        if {$level eq "flop"} {
            lappend wanted {D low} {RESET_B high}
            [$inst findITerm CLK] connect $spare_clock_net
            [$inst findITerm SCE] connect $enable_net
            lappend flops $inst
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend wanted [list [[$iterm getMTerm] getName] $level] }
            }
            lappend untouched [$inst getName]
        }
        foreach entry $wanted {
            lassign $entry pin tie_level
            if {[dict get $loads $tie_level] % $tie_fanout == 0} {
                set tie_master [dict get $tie_masters $tie_level]
                set tie [odb::dbInst_create $block [$db findMaster $tie_master] \
                    spare_${group}_[string map {sg13g2_ ""} $tie_master]_[llength [dict get $ties $tie_level]]]
                set net [odb::dbNet_create $block [$tie getName]_out]
                [$tie findITerm [dict get $tie_outputs $tie_level]] connect $net
                dict lappend ties $tie_level $net
                lappend instances $tie
                lappend untouched [$tie getName]
            }
            [$inst findITerm $pin] connect [lindex [dict get $ties $tie_level] end]
            dict incr loads $tie_level
        }
    }

    # cells in two rows
    # The cells are laid west to east around the place, and the legalizer
    # later moves them to free sites nearby.
    set width 0
    foreach inst $instances { incr width [[$inst getMaster] getWidth] }
    set x0 [expr {round($place_x * $dbu) - $width / 4}]
    set y0 [expr {round($place_y * $dbu)}]
    set x $x0
    set y $y0
    foreach inst $instances {
        if {$x - $x0 >= $width / 2 && $y == $y0} {
            set x $x0
            incr y [[$inst getMaster] getHeight]
        }
        spare_place $inst $x $y
        incr x [[$inst getMaster] getWidth]
    }
    puts $report [format "%d %.1f %.1f %s %d" $group $place_x $place_y $near [llength $instances]]
    incr group
}
close $report

# clock gate
# The groups' spare flops hang on one clock gate, so in function mode they
# draw no clock power, and under scan_en they shift with their chains. A fix
# that takes a spare flop moves its clock pin by metal. A gate enable tied
# low would leave the spare flops unclocked in function mode, where the
# timer then finds unclocked registers and unconstrained scan paths. The
# enable comes instead from a flop on the free clock that loads 0 at its
# first edge and holds it, which the timer can't tell from a live enable.
set gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] spare_clock_gate]
set enable_flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_clock_enable]
set enable_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_clock_tielo]
set enable_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_clock_tiehi]
set low_net [odb::dbNet_create $block spare_clock_low]
set high_net [odb::dbNet_create $block spare_clock_high]
set gate_enable [odb::dbNet_create $block spare_clock_open]
[$enable_low findITerm L_LO] connect $low_net
[$enable_high findITerm L_HI] connect $high_net
[$enable_flop findITerm D] connect $low_net
[$enable_flop findITerm RESET_B] connect $high_net
[$enable_flop findITerm SCE] connect $enable_net
[$enable_flop findITerm CLK] connect $clock_net
[$enable_flop findITerm Q] connect $gate_enable
[$gate findITerm GATE] connect $gate_enable
[$gate findITerm SCE] connect $enable_net
[$gate findITerm CLK] connect $clock_net
[$gate findITerm GCLK] connect $spare_clock_net
lappend untouched [$enable_low getName] [$enable_high getName]

# The gate stands at the group nearest the middle of all groups.
set sum_x 0.0
set sum_y 0.0
foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
}
set center_x [expr {$sum_x / [llength $places]}]
set center_y [expr {$sum_y / [llength $places]}]
set nearest ""
foreach place $places {
    set distance [expr {hypot([lindex $place 0] - $center_x, [lindex $place 1] - $center_y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $place; set best $distance }
}
set x [expr {round([lindex $nearest 0] * $dbu)}]
set y [expr {round([lindex $nearest 1] * $dbu) - [[$gate getMaster] getHeight]}]
foreach inst [list $gate $enable_flop $enable_low $enable_high] {
    spare_place $inst $x $y
    incr x [[$inst getMaster] getWidth]
}

# spare flops on further clocks
# Each clock in spare_flop_clocks gets one spare flop of its own, at the
# register of that clock nearest the middle of them all, so that a fix in
# that domain has a flop in its own scan chain. The flop runs on the clock
# without a gate, since a gate and its enable flop would draw more than the
# one flop does.
foreach clock $spare_flop_clocks {
    set net [[$block findBTerm $clock] getNet]
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend registers $inst
        }
    }
    if {![llength $registers]} { error "spares: no registers on clock $clock" }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $registers]}]
    set center_y [expr {$sum_y / [llength $registers]}]
    set nearest ""
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $center_x, $y - $center_y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $inst; set best $distance }
    }
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${clock}_flop]
    set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${clock}_tielo]
    set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${clock}_tiehi]
    set low_net [odb::dbNet_create $block spare_${clock}_low]
    set high_net [odb::dbNet_create $block spare_${clock}_high]
    [$low findITerm L_LO] connect $low_net
    [$high findITerm L_HI] connect $high_net
    [$flop findITerm D] connect $low_net
    [$flop findITerm RESET_B] connect $high_net
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm CLK] connect $net
    lassign [$nearest getLocation] x y
    foreach inst [list $flop $low $high] {
        spare_place $inst $x $y
        incr x [[$inst getMaster] getWidth]
    }
    lappend untouched [$low getName] [$high getName]
    lappend flops $flop
    puts "spares: [$flop getName] on $clock beside [$nearest getName]"
}

# Repair and sizing keep off the spare gates and ties. The flops and the
# clock gate stay free like the design's own registers and gates, so that
# the tree builder and hold repair treat them alike.
set_dont_touch [get_cells $untouched]
puts "spares: [llength $places] groups, [expr {[llength $untouched] + [llength $flops] + 2}] cells,\
    [expr {[llength $flops] - [llength $spare_flop_clocks]}] flops on spare_clock_gate"
