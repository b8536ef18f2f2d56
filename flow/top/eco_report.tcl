# Metal-only ECO: wire and slack of each touched net

source flow/common/open.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set list [open $results/eco_touched.txt]
set touched [split [string trim [read $list]] \n]
close $list

# worst slack through a net in a scene, or none where no path runs
proc worst_slack {net scene side} {
    set paths [find_timing_paths -through $net -scenes $scene -path_delay $side]
    if {![llength $paths]} { return none }
    format %.3f [get_property [lindex $paths 0] slack]
}

set report [open $results/reports/eco_nets.txt w]
puts $report "net wire_um layers vias func_slow_setup func_fast_hold shift_slow_setup shift_fast_hold"
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length 0.0
    set layers {}
    set vias 0
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                incr vias
                continue
            }
            lappend layers [[$shape getTechLayer] getName]
            set length [expr {$length + max([$shape getDX], [$shape getDY]) / double($dbu)}]
        }
    }
    set timing_net [get_nets [string map {[ \\[ ] \\]} $name]]
    set slacks {}
    foreach {scene side} {func_slow max func_fast min shift_slow max shift_fast min} {
        lappend slacks [worst_slack $timing_net $scene $side]
    }
    puts $report [format "%s %.1f %s %d %s" $name $length [join [lsort -unique $layers] ,] $vias [join $slacks " "]]
}
close $report
