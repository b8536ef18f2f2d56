# Lane final checks, database, netlist and timing on extracted wires

source flow/common/open.tcl
source flow/lane/settings.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl

# checks
# As in the route stage, the router's check names the LEF rules that it
# leaves to fill and the kit's deck.
allow_message DRT-9890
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
report_clock_latency >> $results/reports/final.skew.rpt

end_checks clocked timed
