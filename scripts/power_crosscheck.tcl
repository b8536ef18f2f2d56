# Power of one level in the open timing engine, from the activity file and
# the SPEF of the level's own power run

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(RESULTS)
file mkdir $out

# views at the typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $::env(HARDENED) {
  read_lef build/$block/final/$block.lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
foreach block $::env(HARDENED) {
  read_liberty build/$block/final/${block}_typ.lib
}

# design, clocks and wires
read_def $::env(DESIGN_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

source scripts/power_activity.tcl
read_net_activity $::env(ACTIVITY)
if {[info exists ::env(HOLD_REGISTER_DATA)] && $::env(HOLD_REGISTER_DATA) ne ""} {
  hold_register_data $::env(ACTIVITY)
}
report_power -digits 4 > $out/power.rpt
report_power -instances [get_cells *] -digits 4 > $out/instance_power.rpt
