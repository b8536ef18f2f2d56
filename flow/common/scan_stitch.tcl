# Scan chains stitched by location

# The stage sets scan_chains (chain index and clock pairs) and may set
# scan_not_last, a pattern for flops that must not end a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists scan_column]} { set scan_column 30.0 }
if {![info exists scan_port_buffer]} { set scan_port_buffer sg13g2_buf_2 }

# clock roots
# The clock of a flop is the port that its clock pin reaches through
# buffers, inverters and clock gates.
set clock_inputs {sg13g2_slgcp_1 CLK sg13g2_buf_ A sg13g2_inv_ A}
proc clock_root {net} {
    global clock_inputs root_of
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set key [$net getName]
        if {[info exists root_of($key)]} { return $root_of($key) }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [set root_of([$start getName]) [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        set input ""
        dict for {prefix pin} $clock_inputs {
            if {[string match $prefix* $master]} { set input $pin; break }
        }
        if {$input eq ""} { return "" }
        set net [[[$driver getInst] findITerm $input] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# scan flops by clock
array unset flops_of
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops_of($root) $inst
}
foreach root [array names flops_of] {
    if {[lsearch -exact [dict values $scan_chains] $root] < 0} {
        error "scan stitch: [llength $flops_of($root)] flops on clock '$root' belong to no chain"
    }
}

# old drivers of the scan outputs
proc remove_dead_drivers {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm } else { incr loads }
        }
        if {$loads || $driver eq ""} return
        set inst [$driver getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# chains
set chain_report [open $results/reports/scan_chains.txt w]
puts $chain_report "chain clock length first last"
foreach clock [lsort -unique [dict values $scan_chains]] {
    set chains {}
    dict for {index chain_clock} $scan_chains {
        if {$chain_clock eq $clock} { lappend chains $index }
    }
    if {![info exists flops_of($clock)]} { error "scan stitch: no scan flops on clock $clock" }

    # snake order
    # The flops are laid in a snake over columns of scan_column um, west to
    # east and up and down in turn, and cut into the clock's chains in equal
    # parts, so that chain k runs through the k-th part of the die.
    set column_width [expr {round($scan_column * $dbu)}]
    set keyed {}
    foreach inst $flops_of($clock) {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $x [$inst getName] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 3 $keyed]]] {
        lindex $entry 4
    }]

    set count [llength $order]
    set parts [llength $chains]
    for {set part 0} {$part < $parts} {incr part} {
        set index [lindex $chains $part]
        set members [lrange $order [expr {$count * $part / $parts}] [expr {$count * ($part + 1) / $parts - 1}]]

        # A chain must not end on the first stage of a synchronizer, whose
        # output the scan_out port would otherwise sample, so such a flop
        # moves to the front of its chain.
        for {set turn 0} {$turn < [llength $members]} {incr turn} {
            set last [[lindex $members end] getName]
            if {![info exists scan_not_last] || ![string match $scan_not_last $last]} break
            set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        }

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan stitch: no ports for chain $index" }
        set from [$scan_in getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $from
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $from
            set q [$inst findITerm Q]
            set from [$q getNet]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block [$inst getName].scan_q]
                $q connect $from
            }
        }
        # The RTL ties scan_out low. The tie goes, and a buffer at the pin
        # drives the port from the chain's last flop. A tie net that still
        # serves other outputs gives up the port's name to the new port net.
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            if {[$old getName] eq [$scan_out getName]} { $old rename "scan_out_tie_$index" }
            remove_dead_drivers $old
        }
        set port_net [odb::dbNet_create $block [$scan_out getName]]
        $scan_out connect $port_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $from
        [$buffer findITerm X] connect $port_net
        set pin [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
        set core [$block getCoreArea]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts $chain_report "$index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
        puts "scan chain $index: [llength $members] flops on $clock"
    }
}
close $chain_report
