# Metal-only ECO, third step: the merged DEF read back into a database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block_name $::env(HARDENED) {
    read_lef build/$block_name/final/$block_name.lef
}
read_def $::env(DESIGN_IN)
write_db $::env(RESULTS)/6_3_eco.odb
