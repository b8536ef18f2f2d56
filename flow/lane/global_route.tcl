# Lane global route, repair on routed estimates and antenna diodes

source flow/common/open.tcl
source flow/lane/settings.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl

# layers
# Metal1 carries the rails and the cells' pins and is left to pin access.
# Metal2 and Metal3 keep room for the router to reach the pins, which took
# detailed routing on IHP to under half the time of an even adjustment.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# global route
global_route -congestion_report_file $results/reports/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
set stage global_route_first
source flow/common/report_scenes.tcl

# repair
# The SRAM's inputs get the clock's 0.05 ns and 0.08 ns more of hold
# uncertainty, what sign-off's extraction takes off their slack.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup
macro_hold_uncertainty 0.13
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
macro_hold_uncertainty none
detailed_placement
global_route -end_incremental

# antennas
# The margin keeps the ratios clear of the limit for the wires that detailed
# routing moves from their guides.
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
check_antennas -report_file $results/reports/global_route.antenna.rpt

# checks
source flow/common/check_constraints.tcl
check_placement

# reports
estimate_parasitics -global_routing
set stage global_route
source flow/common/report.tcl
source flow/common/report_scenes.tcl

end_checks placement clocked timed
write_db $results/5_1_global_route.odb
write_guides $results/5_1_global_route.guide
