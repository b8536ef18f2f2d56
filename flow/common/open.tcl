# Libraries, design and constraints of one level at one corner

# settings from the make include
set level $::env(LEVEL)
set results $::env(RESULTS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# corner names
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# physical views
# The cells' views come from the kit's flow platform, as sign-off reads them,
# and the SRAMs' from the kit itself.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
set hardened [expr {[info exists ::env(HARDENED)] ? $::env(HARDENED) : {}}]
foreach block $hardened {
    read_lef build/$block/final/$block.lef
}

# timing views
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
foreach block $hardened {
    read_liberty build/$block/final/${block}_$corner.lib
}

# design
set design_in $::env(DESIGN_IN)
if {[file extension $design_in] eq ".odb"} {
    read_db $design_in
} else {
    read_verilog $design_in
    link_design $level
}

# constraints and wires
read_sdc $::env(SDC)
source $platform/setRC.tcl

# cells
# Scan flops come only from the scan swap, and clock gates only from the RTL.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}
