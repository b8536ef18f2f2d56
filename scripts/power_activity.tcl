# Net activity of a gate-level run, set on the pins of a level

# The activity file holds every net of the level from the gate-level run of
# the routed netlists. A net's toggles and duty go to all pins on it. The
# clock ports keep the activity of their clocks.
proc read_net_activity {path} {
  if {![file isfile $path]} {
    error "activity file $path is missing"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set design_nets {}
  foreach net [get_nets *] {
    dict set design_nets [string map {\\ {}} [get_full_name $net]] $net
  }

  set handle [open $path]
  set duration_ns 0
  set matched 0
  set unknown {}
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name toggles duty
    if {$name eq "duration_ns"} {
      set duration_ns $toggles
      continue
    }
    if {$duration_ns <= 0} {
      error "$path gives no duration before its nets"
    }
    if {![dict exists $design_nets $name]} {
      lappend unknown $name
      continue
    }
    incr matched
    if {$name in $clock_ports} {
      continue
    }
    set density [expr {$toggles / $duration_ns}]
    set pins [get_pins -quiet -of_objects [dict get $design_nets $name]]
    if {$pins ne ""} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    set ports [get_ports -quiet $name]
    if {$ports ne "" && [get_property $ports direction] eq "input"} {
      set_power_activity -input_ports $ports -density $density -duty $duty
    }
  }
  close $handle

  # A net that the run does not name would fall back to propagated activity,
  # and a name that the database lacks points at another netlist than the
  # one simulated.
  if {$unknown ne ""} {
    error "[llength $unknown] nets of $path are not in the design, first [lindex $unknown 0]"
  }
  if {$matched < 0.95 * [dict size $design_nets]} {
    error "$path names $matched of [dict size $design_nets] nets"
  }
  puts "activity of $matched of [dict size $design_nets] nets over $duration_ns ns"
}

# Every register pin but the clock held still at its duty from the activity
# file, so that the registers' internal power is what their clock pins draw
# with the data standing. SRAMs and clock gates are left as they are.
proc hold_register_data {path} {
  set duties {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lassign $line name toggles duty
      dict set duties $name $duty
    }
  }
  close $handle

  set registers {}
  foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory]} {
      lappend registers $cell
    }
  }
  if {$registers eq ""} {
    error "the design has no registers to hold"
  }
  set held 0
  foreach pin [get_pins -of_objects $registers] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $duties $name]} {
      error "register pin [get_full_name $pin] is on net $name, which $path lacks"
    }
    set_power_activity -pins $pin -density 0 -duty [dict get $duties $name]
    incr held
  }
  puts "held $held pins of [llength $registers] registers"
}
