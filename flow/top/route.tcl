# Top fill cells and detailed route

source flow/common/open.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set_routing_layers -signal $signal_layers

# fill cells
# Fill cells go in before detailed routing, where the router sees them.
# Decap cells would break Metal1 spacing (M1.b) beside some cells, so only
# the plain ones are used.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# detailed route
# The router names the LEF rules that no routing step holds: preferred via
# enclosure, metal density and current density. Density is the business of
# metal fill in the GDS and of the kit's deck, and current is judged apart.
allow_message DRT-9890
estimate_parasitics -global_routing
detailed_route -output_drc $results/reports/route.drc.rpt -droute_end_iter 64 -verbose 1

# checks
# The lanes' inputs have no antenna values in their abstract; the diodes
# beside them stand in for these.
allow_message ANT-9312
check_antennas -report_file $results/reports/route.antenna.rpt

end_checks placement routed route_violations antennas
write_db $results/5_2_route.odb
