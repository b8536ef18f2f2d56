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
