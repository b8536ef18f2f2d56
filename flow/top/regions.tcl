# Names of the top's placement regions, by a point inside each

proc top_region_names {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master && [regexp $::bank_index_pattern [$inst getName] -> index]} {
      lappend banks [list $index $inst]
    }
  }
  set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
  set names [dict create]
  set east 0
  foreach {upper lower} $banks pair {0 1 2 3} {
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    set x [expr {([$top xMin] + [$top xMax]) / 2.0 / $dbu}]
    set y [expr {([$top yMin] + [$bottom yMax]) / 2.0 / $dbu}]
    dict set names ring_channel_$pair [list $x $y]
    set east [expr {max($east, [$top xMax])}]
  }
  set core [$block getCoreArea]
  dict set names top_logic [list [expr {($east + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
  return $names
}
