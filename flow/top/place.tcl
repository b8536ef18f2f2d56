# Top placement

source flow/common/open.tcl
source flow/top/settings.tcl
source flow/top/regions.tcl
source scripts/utilization.tcl

# global placement
# Timing drives it through the lanes' views. Starting utilization is read
# here over the synthesized cells alone, since the placer's timing mode
# already buffers and sizes.
set synthesized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set synthesized [$inst getName] 1
}
global_placement -timing_driven -density $place_density
utilization::report -names [top_region_names] -cells $synthesized -file $results/reports/place.utilization.rpt
utilization::report -names [top_region_names] -file $results/reports/place_global.utilization.rpt

# scan chains
source flow/common/scan_stitch.tcl
write_db $results/3_1_place_global.odb
write_def $results/3_1_place_global.def

# buffering and legal places
# repair_design also builds the scan_en tree, since scan_en reaches every
# flop, and the fan-out limit is 8.
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair
repair_timing -setup
detailed_placement
global_connect

# checks
source flow/common/check_constraints.tcl
check_placement
check_power_grid -net $supply_net
check_power_grid -net $ground_net

# reports
estimate_parasitics -placement
set stage place
source flow/common/report.tcl

end_checks placement power_grid clocked timed
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
