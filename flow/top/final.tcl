# Top final checks, database, netlist and timing on extracted wires

source flow/common/open.tcl
source flow/top/settings.tcl
source flow/top/regions.tcl
source scripts/utilization.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set block [ord::get_db_block]

# checks
# As in the route stage, the router's check names the LEF rules that it
# leaves to fill and the kit's deck, and the lanes' inputs have no antenna
# values in their abstract.
allow_message DRT-9890
allow_message ANT-9312
check_placement
detailed_route -check_only -output_drc $results/reports/final.drc.rpt
check_antennas -report_file $results/reports/final.antenna.rpt
end_checks_now placement routed route_violations antennas

# final database
# Written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage final
source flow/common/report.tcl
source flow/common/report_scenes.tcl
report_clock_skew > $results/reports/final.skew.rpt
report_clock_latency -include_internal_latency >> $results/reports/final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final.limits.rpt
utilization::report -names [top_region_names] -file $results/reports/final.utilization.rpt

# negative slack summed by scene
set tns_report [open $results/reports/final.tns.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach side {max min} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -slack_max 0 -group_path_count 100000 -format end}
    set total 0.0
    foreach {whole slack} [regexp -all -inline -line {\s(-\d+\.\d+) \(VIOLATED\)$} $text] {
      set total [expr {$total + $slack}]
    }
    puts $tns_report [format "%s %s_tns %.3f" $scene [dict get {max setup min hold} $side] $total]
  }
}
close $tns_report

source flow/top/report_clock_groups.tcl

end_checks clocked timed
