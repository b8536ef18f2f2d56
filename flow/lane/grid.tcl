# Lane power grid

source flow/common/open.tcl

# supply nets
# The SRAM's array supply VDDARRAY! runs from the same rail as its
# periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps run over the full height and are the lane's supply
# pins, where the top's TopMetal2 straps land. The Metal5 straps carry
# current along the lane between them. They lie mid-row, on a pitch of 14
# rows, because a Metal5 strap over a rail of the other net would block every
# via from that rail up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 52.92 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM's supplies are upright Metal4 bars (VDDARRAY! over the array,
# VDD! mostly along the pin edge, VSS! over the full height), which the stock
# grid never reaches. Metal5 straps every 10 um cross all of them and join
# the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply check
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

end_checks power_grid
write_db $results/2_2_grid.odb
write_def $results/2_2_grid.def
