# Reports of a stage, filed under the name in stage

file mkdir $results/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $results/reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 > $results/reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $results/reports/$stage.limits.rpt

# area
# Utilization counts the standard cells over the rows, which are the core
# less the macros and their halos.
set cell_area 0.0
set cell_count 0
set buffer_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffer_count }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}

# scan_en tree
set tree [list [[$block findBTerm scan_en] getNet]]
set largest_fanout 0
set enables 0
for {set next 0} {$next < [llength $tree]} {incr next} {
    set loads 0
    foreach iterm [[lindex $tree $next] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend tree [$output getNet] }
            }
        } elseif {[$iterm getMTerm] eq [[$inst getMaster] findMTerm SCE]} {
            incr enables
        }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
}

set summary [open $results/reports/$stage.summary.txt w]
puts $summary "stage $stage"
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $summary "cells $cell_count"
puts $summary "buffers $buffer_count"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "row_area_um2 %.0f" $row_area]
puts $summary [format "utilization %.3f" [expr {$cell_area / $row_area}]]
puts $summary "scan_en_nets [llength $tree]"
puts $summary "scan_en_largest_fanout $largest_fanout"
puts $summary "scan_en_pins $enables"
close $summary
set summary [open $results/reports/$stage.summary.txt]
puts [read $summary]
close $summary
