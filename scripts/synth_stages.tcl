# Worst setup slack of the top's measurement stages, slow corner, ideal clocks, on the synthesized netlist or a placed DEF

set netlist $::env(NETLIST)
set report $::env(REPORT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set bank_offset [expr {[info exists ::env(BANK_OFFSET)] ? $::env(BANK_OFFSET) : 1.1}]

# libraries and design
# A placed DEF is timed with wires estimated from the placement.
set placed [string equal [file extension $netlist] .def]
if {$placed} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_lef build/fal_lane/final/fal_lane.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty build/fal_lane/final/fal_lane_slow.lib
if {$placed} {
    read_def $netlist
} else {
    read_verilog $netlist
    link_design fal_top
}
read_sdc constraints/fal_top_func.sdc
if {$placed} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# After the clock tree the clocks can be propagated (CLOCKS=propagated).
set propagated [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"}]
if {$propagated} { set_propagated_clock [all_clocks] }

# The banks take their clock early in the layout, which an ideal clock
# shows as a negative latency on their clock pins alone. On a propagated
# clock the offset is added to the tree's arrival at those pins.
set bank_clocks [get_pins -hierarchical u_measure.u_ring.g_bank*.u_bank.u_ram.u_macro/A_CLK]
if {[llength $bank_clocks] != 8} { error "synth_stages.tcl: [llength $bank_clocks] bank clock pins, not 8" }
set_clock_latency -[expr {abs($bank_offset)}] $bank_clocks

proc data_pins {pattern} {
    set pins {}
    foreach cell [get_cells -hierarchical $pattern] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set name [get_property $pin lib_pin_name]
            if {$name in {D A_ADDR A_DIN A_BM A_MEN A_WEN A_REN GATE}} { lappend pins $pin }
        }
    }
    return $pins
}

proc register_clocks {pattern} {
    set pins {}
    foreach cell [get_cells -hierarchical $pattern] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {CLK A_CLK}} { lappend pins $pin }
        }
    }
    return $pins
}

# worst path of a stage: {slack startpoint endpoint}
proc stage {from to} {
    set to_pins [data_pins $to]
    if {![llength $to_pins]} { error "synth_stages.tcl: no endpoint matches $to" }
    set options [list -to $to_pins -path_delay max -group_path_count 1]
    if {$from ne ""} {
        set from_pins {}
        foreach pattern $from { lappend from_pins {*}[register_clocks $pattern] }
        if {![llength $from_pins]} { error "synth_stages.tcl: no startpoint matches $from" }
        lappend options -from $from_pins
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} { return [list none - -] }
    set path [lindex $paths 0]
    list [format %.3f [sta::time_sta_ui [$path slack]]] [get_full_name [[[$path path] start_path] pin]] \
        [get_full_name [$path pin]]
}

set stages {
    "lane counts to T1"                  ""                                 u_measure.in_*
    "T2, cell sum and row prefix"        ""                                 {u_measure.u_window.sum_* u_measure.u_window.prefix_*}
    "T3, integral and window sum"        ""                                 {u_measure.u_window.write_* u_measure.u_window.window_*}
    "queue head to the window"           u_measure.u_ring.u_queue.*         u_measure.u_window.*
    "window sum to the maxima"           u_measure.u_window.*               u_measure.u_max_*
    "running maximum"                    u_measure.u_max_*                  u_measure.u_max_*
    "operands to the queue"              u_measure.u_ring.*                 u_measure.u_ring.u_queue.*
    "crossbar to the operands"           u_measure.u_ring.*                 {u_measure.u_ring.above* u_measure.u_ring.upper* u_measure.u_ring.left* u_measure.u_ring.corner* u_measure.u_ring.u_first_gate* u_measure.u_ring.u_second_gate*}
    "scheduler to port registers"        u_measure.u_ring.u_fetch.*         u_measure.u_ring.g_bank*.u_bank.ram_*
    "bank read to capture"               u_measure.u_ring.g_bank*.u_bank.u_ram.u_macro  u_measure.u_ring.g_bank*.u_bank.capture_data*
    "window to the ring writes"          u_measure.u_window.*               u_measure.u_ring.g_bank*.u_bank.buffer_*
    "flash unit"                         {u_measure.* u_regs.*}             u_measure.u_flash.*
}

set file [open $report w]
puts $file [format "%-30s %9s  %s" stage slack "start -> end"]
foreach {name from to} $stages {
    set found {}
    foreach pattern $to {
        set result [stage $from $pattern]
        if {$found eq "" || ([lindex $result 0] ne "none" && ([lindex $found 0] eq "none" || [lindex $result 0] < [lindex $found 0]))} {
            set found $result
        }
    }
    lassign $found slack start end
    puts $file [format "%-30s %9s  %s -> %s" $name $slack $start $end]
}
set worst [find_timing_paths -path_delay max -group_path_count 1]
puts $file [format "%-30s %9s  %s -> %s" "whole top" [format %.3f [sta::time_sta_ui [[lindex $worst 0] slack]]] \
    [get_full_name [[[[lindex $worst 0] path] start_path] pin]] [get_full_name [[lindex $worst 0] pin]]]
close $file

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $report.paths
report_tns > $report.tns
report_wns >> $report.tns
