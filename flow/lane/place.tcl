# Lane placement

source flow/common/open.tcl
source flow/lane/settings.tcl

# port buffers
# Synthesis buffers go, since they were chosen before the cells had places.
# Every port that switches gets a buffer of its own, which repairs keep, and
# outputs hold their slew to what the lane's timing view states.
set_opt_config -keep_port_buffers 1 -limit_ports 1
remove_buffers
buffer_ports

# global placement
global_placement -density 0.65

# spare cells
source flow/common/spares.tcl

# scan chains
source flow/common/scan_stitch.tcl

# buffering and legal places
# repair_design also builds the scan_en tree, since scan_en now reaches
# every flop and clock gate, and the fan-out limit is 8.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement

# timing repair
repair_timing -setup
detailed_placement
global_connect

# checks
source flow/common/check_constraints.tcl
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
set stage place
source flow/common/report.tcl

# Pulse width and clock slew wait for the clock tree, so the run ends on
# these checks alone. The slew, load and fan-out limits of the data nets are
# in the limits report.
end_checks placement power_grid clocked timed
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
