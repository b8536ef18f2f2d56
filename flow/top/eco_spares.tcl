# Metal-only ECO, first step: the rule gates taken from spare groups and wired in

source flow/common/open.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
source $::env(ECO_GATES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO limits
# A group farther than the spares' spacing limit from a cluster's pins is no
# spare of that place. An inverter whose output runs farther than
# inverter_reach takes the group's inv_2.
set group_reach [expr {[info exists ::env(ECO_GROUP_REACH)] ? $::env(ECO_GROUP_REACH) : 540.0}]
set inverter_reach 150.0
set spare_masters {inv {sg13g2_inv_1 sg13g2_inv_2} nand2 {sg13g2_nand2_1} nor2 {sg13g2_nor2_1}}

# Names in the database escape the brackets of a bus bit.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [db_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "eco: no net $name"
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [db_name $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco: no cell $name"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc tie_net {net} {
    regexp {^spare_\d+_tie(hi|lo)_\d+_out$} [$net getName]
}

# free spares by group
# A spare gate is free while every input is on one of its group's tie nets.
array unset free
array unset members
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    lappend members($group) $inst
    set master [[$inst getMaster] getName]
    set kind ""
    dict for {name masters} $spare_masters {
        if {$master in $masters} { set kind $name }
    }
    if {$kind eq ""} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![tie_net $net]} { set tied 0 }
    }
    if {$tied} { lappend free($group,$kind) $inst }
}
if {![array size members]} { error "eco: the design has no spare groups" }
foreach key [array names free] {
    set free($key) [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $free($key)]
}
foreach group [array names members] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members($group) {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set group_center($group) [list [expr {$sum_x / [llength $members($group)]}] [expr {$sum_y / [llength $members($group)]}]]
}

# clusters, in the order of the gate list
set clusters {}
foreach gate $eco_gates {
    lassign $gate name cluster kind inputs anchors
    if {$cluster ni $clusters} { lappend clusters $cluster }
    dict lappend cluster_gates $cluster $gate
}
set eco_nets {}
foreach gate $eco_gates { lappend eco_nets [lindex $gate 0] }

# the cluster's place: the middle of the pins of the nets it reads that
# exist already, and of the registers it serves
proc cluster_point {gates} {
    global eco_nets
    set points {}
    foreach gate $gates {
        lassign $gate name cluster kind inputs anchors
        foreach {pin net_name} $inputs {
            if {$net_name in $eco_nets} continue
            foreach iterm [[find_net $net_name] getITerms] {
                if {[$iterm isOutputSignal]} { lappend points [center [$iterm getInst]] }
            }
        }
        foreach anchor $anchors { lappend points [center [find_inst $anchor]] }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point [lsort -unique $points] {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength [lsort -unique $points]]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# nearest group that holds every kind that the cluster needs
set report [open $results/reports/eco_spares.txt w]
puts $report "cluster group distance_um gates"
foreach cluster $clusters {
    set gates [dict get $cluster_gates $cluster]
    set needed {}
    foreach gate $gates { dict incr needed [lindex $gate 2] }
    set point [cluster_point $gates]
    set chosen ""
    foreach group [array names members] {
        set fits 1
        dict for {kind count} $needed {
            if {![info exists free($group,$kind)] || [llength $free($group,$kind)] < $count} { set fits 0 }
        }
        if {!$fits} continue
        set reach [distance $point $group_center($group)]
        if {$chosen eq "" || $reach < $best} { set chosen $group; set best $reach }
    }
    if {$chosen eq ""} { error "eco: no spare group holds [dict get $needed] for $cluster" }
    if {$best > $group_reach} {
        error "eco: the nearest group with [dict get $needed] for $cluster, group $chosen, lies [format %.1f $best] um away, over $group_reach um"
    }
    foreach gate $gates {
        lassign $gate name cluster kind
        set free_cells $free($chosen,$kind)
        set taken [lindex $free_cells 0]
        set spare($name) $taken
        set free($chosen,$kind) [lrange $free_cells 1 end]
    }
    set cluster_group($cluster) $chosen
    puts $report [format "%s %s %.1f %s" $cluster $chosen $best [join [lmap gate $gates {lindex $gate 0}] ,]]
}

# inverters that drive far take the group's inv_2
# A far inverter takes a free inv_2 of its group, or trades with an ECO
# inverter of the group that drives no farther than inverter_reach.
proc inverter_reach_of {name} {
    global eco_gates eco_connections spare
    set loads {}
    foreach other $eco_gates {
        if {$name in [dict values [lindex $other 3]]} { lappend loads [center $spare([lindex $other 0])] }
    }
    foreach connection $eco_connections {
        if {[lindex $connection 3] eq $name} { lappend loads [center [find_inst [lindex $connection 0]]] }
    }
    set far 0.0
    foreach load $loads { set far [expr {max($far, [distance [center $spare($name)] $load])}] }
    return $far
}
set inverters {}
foreach gate $eco_gates {
    if {[lindex $gate 2] eq "inv"} { lappend inverters [lindex $gate 0] [lindex $gate 1] }
}
foreach {name cluster} $inverters {
    set far [inverter_reach_of $name]
    if {$far <= $inverter_reach || [[$spare($name) getMaster] getName] eq "sg13g2_inv_2"} continue
    set group $cluster_group($cluster)
    set strong ""
    foreach inst $free($group,inv) {
        if {[[$inst getMaster] getName] eq "sg13g2_inv_2"} { set strong $inst; break }
    }
    if {$strong ne ""} {
        set index [lsearch -exact $free($group,inv) $strong]
        set free($group,inv) [lreplace $free($group,inv) $index $index $spare($name)]
        set spare($name) $strong
        continue
    }
    set traded 0
    foreach {other other_cluster} $inverters {
        if {$other eq $name || $cluster_group($other_cluster) ne $group} continue
        if {[[$spare($other) getMaster] getName] ne "sg13g2_inv_2" || [inverter_reach_of $other] > $inverter_reach} continue
        lassign [list $spare($other) $spare($name)] spare($name) spare($other)
        set traded 1
        break
    }
    if {!$traded} { puts "eco: $name drives [format %.1f $far] um with no inv_2 left in group $group" }
}

# wiring
# Each spare input leaves its tie net, and the tie nets, the nets that gain
# or lose a pin and the new nets are the touched nets, routed again.
set touched {}
foreach gate $eco_gates {
    set net [odb::dbNet_create $block [lindex $gate 0]]
    if {$net eq "NULL"} { error "eco: net [lindex $gate 0] exists already" }
    lappend touched [$net getName]
}
puts $report ""
puts $report "gate spare master group pin net"
foreach gate $eco_gates {
    lassign $gate name cluster kind inputs anchors
    set inst $spare($name)
    $inst setDoNotTouch 0
    foreach {pin net_name} $inputs {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq "NULL" || ![tie_net $old]} { error "eco: [$inst getName]/$pin is not on a tie net" }
        lappend touched [$old getName]
        $iterm disconnect
        set net [find_net $net_name]
        $iterm connect $net
        lappend touched [$net getName]
        puts $report "$name [$inst getName] [[$inst getMaster] getName] $cluster_group($cluster) $pin [$net getName]"
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} { error "eco: the output of [$inst getName] is already wired" }
    $output connect [find_net $name]
    $inst setDoNotTouch 1
    puts $report "$name [$inst getName] [[$inst getMaster] getName] $cluster_group($cluster) Y $name"
}
foreach connection $eco_connections {
    lassign $connection register pin old_name net_name
    set iterm [[find_inst $register] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne [[find_net $old_name] getName]} {
        error "eco: $register/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $net_name]
    lappend touched [$old getName]
    puts $report "$register $pin [$old getName] -> $net_name"
}
set touched [lsort -unique $touched]

# pin-to-pin lengths of the new connections, before routing
puts $report ""
puts $report "net driver load manhattan_um"
foreach net_name $touched {
    set net [find_net $net_name]
    if {[tie_net $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match eco_* $net_name] && ![string match spare_* [$inst getName]] && [$inst getName] ni [lmap c $eco_connections {db_name [lindex $c 0]}]} continue
        puts $report [format "%s %s/%s %s/%s %.1f" $net_name [[$driver getInst] getName] [[$driver getMTerm] getName] \
            [$inst getName] [[$iterm getMTerm] getName] [distance [center [$driver getInst]] [center $inst]]]
    }
}
close $report

# the touched nets lose their wires
foreach net_name $touched {
    set wire [[find_net $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set list [open $results/eco_touched.txt w]
puts $list [join $touched \n]
close $list
set list [open $results/spares_used.txt w]
foreach gate $eco_gates { puts $list [$spare([lindex $gate 0]) getName] }
close $list
puts "eco: [llength $eco_gates] spare gates in [llength $clusters] clusters, [llength $touched] touched nets"

write_db $results/6_1_edit.odb
write_def $results/6_1_edit.def
