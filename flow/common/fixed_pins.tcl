# Signal pins at release 2.0's places
# Release 3.0 is a drop-in for release 2.1, so each signal pin takes the
# place, layer and size that it has in release 2.0's routed DEF, as
# scripts/pin_check.py extract wrote them to flow/pins/LEVEL.pins.txt. The
# supply pins come from the grid.
proc fixed_pins {file} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set placed {}
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#" || [string match DIEAREA* $line]} continue
    set name [lindex $line 0]
    set use [lindex $line 3]
    if {$use in {POWER GROUND}} continue
    if {![regexp {^\S+ \S+ \S+ \S+ \( (-?\d+) (-?\d+) \) \S+ (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line \
          -> x y layer x1 y1 x2 y2]} {
      error "fixed pins: $file: line not read: $line"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    lappend placed $name
  }
  set signals {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend signals [$bterm getName] }
  }
  if {[lsort $placed] ne [lsort $signals]} {
    error "fixed pins: $file places [llength $placed] pins, the design has [llength $signals] signal ports"
  }
  puts "fixed pins: [llength $placed] from $file"
}
