# Picture of a placed level, from its DEF

set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
foreach block $::env(HARDENED) {
  read_lef build/$block/final/$block.lef
}
read_def $::env(DESIGN_IN)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
