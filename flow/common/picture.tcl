# Picture of a level, or of its macros of one kind, from its DEF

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

# A close view shows the instances of one master with 20 um around them.
if {[info exists ::env(PICTURE_MASTER)]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PICTURE_MASTER)} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$area eq ""} {
      set area $corners
    } else {
      set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
        [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
    }
  }
  if {$area eq ""} { error "no instance of $::env(PICTURE_MASTER) to show" }
  set margin [expr {20 * $dbu}]
  set area [list [expr {([lindex $area 0] - $margin) / double($dbu)}] [expr {([lindex $area 1] - $margin) / double($dbu)}] \
    [expr {([lindex $area 2] + $margin) / double($dbu)}] [expr {([lindex $area 3] + $margin) / double($dbu)}]]
  save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
} else {
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
}
