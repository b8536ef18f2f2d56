# Power, static IR drop and supply currents of one level at a workload's activity

set ::clock_tree_built 1
source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set grid_results $results
file mkdir $grid_results
set nets {VDD VSS}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# A hardened block's timing view carries no power. Its power comes from its
# own run and is set on it below.
if {[info exists ::env(BLOCK_POWER)] && $::env(BLOCK_POWER) ne ""} {
  allow_message STA-9720
}

# Power of every instance. With INSTANCE_POWER the grid is solved at the
# power that the open timing engine reports for each instance from the
# activity and SPEF of this level's own run. Without it, this session reads
# the activity, extracts the wires and solves at its own engine's power.
set instance_power [expr {[info exists ::env(INSTANCE_POWER)] ? $::env(INSTANCE_POWER) : ""}]
if {$instance_power eq ""} {
  # workload activity
  if {![info exists ::env(ACTIVITY)]} {
    error "activity input ACTIVITY is missing"
  }
  source scripts/power_activity.tcl
  read_net_activity $::env(ACTIVITY)
  report_activity_annotation > $grid_results/activity_annotation.rpt

  # The clocks run through their routed trees, whose slews set the
  # registers' internal power.
  set_propagated_clock [all_clocks]

  # The power before the wires are read counts pin loads only, and is kept
  # for comparison.
  report_power -digits 4 > $grid_results/power_pin_loads.rpt

  # routed wires
  # The parasitics are extracted from this database with the platform's
  # rules and read back, since power sees extracted wires only through a SPEF.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $grid_results/$level.spef
  read_spef $grid_results/$level.spef
  report_power -digits 4 > $grid_results/power.rpt
  report_power -instances [get_cells *] -digits 4 > $grid_results/instance_power.rpt
} else {
  if {![file isfile $instance_power]} {
    error "instance power file $instance_power is missing"
  }
  # An instance name can hold escaped brackets, so the report's lines are
  # split by pattern rather than read as Tcl lists.
  set powers {}
  set handle [open $instance_power]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> watts inst_name]
        && [string is double -strict $watts]} {
      dict set powers $inst_name $watts
    }
  }
  close $handle

  # An instance left out would fall back to this session's engine, which
  # has no activity here, so every instance must be in the report.
  set missing {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $powers $inst_name]} {
      set_pdnsim_inst_power -inst $inst_name -power [dict get $powers $inst_name]
    } else {
      lappend missing $inst_name
    }
  }
  if {$missing ne ""} {
    error "[llength $missing] instances have no power in $instance_power, first [lindex $missing 0]"
  }
  if {[dict size $powers] != [llength [$block getInsts]]} {
    error "$instance_power names [dict size $powers] instances, the design holds [llength [$block getInsts]]"
  }
  set total 0.0
  foreach watts [dict values $powers] {
    set total [expr {$total + $watts}]
  }
  puts [format "power of %d instances from %s, %.4f mW" [dict size $powers] $instance_power [expr {$total * 1e3}]]
}

# hardened blocks, at the power of their own runs
if {[info exists ::env(BLOCK_POWER)] && $::env(BLOCK_POWER) ne ""} {
  if {![file isfile $::env(BLOCK_POWER)]} {
    error "block power file $::env(BLOCK_POWER) is missing"
  }
  set block_file [open $::env(BLOCK_POWER)]
  foreach line [split [read $block_file] "\n"] {
    if {[llength $line] == 2} {
      lassign $line inst_name watts
      if {[$block findInst $inst_name] eq ""} {
        error "no instance $inst_name for the block power"
      }
      set_pdnsim_inst_power -inst $inst_name -power $watts
    }
  }
  close $block_file
}
# Tap paths. A tap is a supply pin on the die edge. Its stub runs in from
# the edge on the pin's layer, and where the outer edge strap is the other
# rail's, the stub drops through a via array onto a bridge one layer down,
# which rises through a second array onto the inner strap.
proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {point rect} {
  lassign $point x y
  lassign $rect x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getBlockVia]
  }
  return $via
}

proc via_cuts {box} {
  set cuts {}
  foreach shape [[via_of $box] getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      dict incr cuts [$layer getName]
    }
  }
  return $cuts
}

set removed [expr {[info exists ::env(REMOVE_TAP_PATH)] ? $::env(REMOVE_TAP_PATH) : ""}]
set taps_file [open $grid_results/taps.csv w]
puts $taps_file "path,net,part,layer,x1,y1,x2,y2,cuts"
# Only the top has taps on its die edge. A lane is fed over its straps.
set tap_nets [expr {$::env(LEVEL) eq "fal_top" ? $nets : {}}]
foreach net_name $tap_nets {
  set net [$block findNet $net_name]
  set index(north) 0
  set index(south) 0
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins [list [$box xMin] $box]
      }
    }
  }
  foreach item [lsort -integer -index 0 $pins] {
    set box [lindex $item 1]
    set layer [$box getTechLayer]
    if {[$box yMax] == [$die yMax] && [$box yMin] == [$die yMin]} {
      continue
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } else {
      continue
    }
    set path "$net_name $edge [incr index($edge)]"
    set lower ""
    foreach candidate [$tech getLayers] {
      if {[$candidate getType] eq "ROUTING" && [$candidate getRoutingLevel] == [$layer getRoutingLevel] - 1} {
        set lower $candidate
      }
    }
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set parts {}
    set bridge ""
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set rect [rect_of $wire]
        if {[$wire getTechLayer] eq $layer && [$wire xMin] == [$box xMin] && [$wire xMax] == [$box xMax]
            && ([$wire yMax] == [$die yMax] || [$wire yMin] == [$die yMin])} {
          lappend parts [list stub $wire]
        } elseif {[$wire getTechLayer] eq $lower && [$wire xMin] <= $center_x
                  && [$wire xMax] >= $center_x && [$wire xMax] - [$wire xMin] <= [$box xMax] - [$box xMin]
                  && ([$wire yMin] - [$die yMin] < 60 * $dbu || [$die yMax] - [$wire yMax] < 60 * $dbu)} {
          lappend parts [list bridge $wire]
          set bridge $rect
        }
      }
    }
    if {$bridge ne ""} {
      set arrays {}
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          # Over the end banks the bridge also covers the banks' own via
          # arrays below it, which belong to no tap path.
          if {[$wire isVia] && [[via_of $wire] getBottomLayer] eq $lower
              && [inside [list [expr {([$wire xMin] + [$wire xMax]) / 2}] \
                                 [expr {([$wire yMin] + [$wire yMax]) / 2}]] $bridge]} {
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            set key [expr {abs($y - [lindex $bridge 1]) < abs($y - [lindex $bridge 3]) ? "low" : "high"}]
            dict lappend arrays $key $wire
          }
        }
      }
      foreach key [dict keys $arrays] {
        set vias [dict get $arrays $key]
        set edge_side [expr {($edge eq "north") == ($key eq "high") ? "stub" : "strap"}]
        lappend parts [list "vias at $edge_side" $vias]
      }
    }
    foreach part $parts {
      lassign $part name shapes
      set full "$path $name"
      set x1 [tcl::mathfunc::min {*}[lmap shape $shapes {$shape xMin}]]
      set y1 [tcl::mathfunc::min {*}[lmap shape $shapes {$shape yMin}]]
      set x2 [tcl::mathfunc::max {*}[lmap shape $shapes {$shape xMax}]]
      set y2 [tcl::mathfunc::max {*}[lmap shape $shapes {$shape yMax}]]
      set cuts 0
      set part_layer [[lindex $shapes 0] getTechLayer]
      if {[[lindex $shapes 0] isVia]} {
        foreach shape $shapes {
          set cuts [expr {$cuts + [tcl::mathfunc::max 0 {*}[dict values [via_cuts $shape]]]}]
        }
        set part_layer [[[via_of [lindex $shapes 0]] getBottomLayer] getUpperLayer]
      }
      puts $taps_file [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%d" $path $net_name $name [$part_layer getName] \
        [um $x1] [um $y1] [um $x2] [um $y2] $cuts]
      if {$full eq $removed} {
        foreach shape $shapes {
          odb::dbSBox_destroy $shape
        }
        puts "removed $full"
      }
    }
  }
}
close $taps_file

# supply shapes with their widths and cuts, for the current densities
proc block_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set origin [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {$orient eq "MX" || $orient eq "R180"} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        if {$orient eq "MY" || $orient eq "R180"} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orient ni {R0 MX MY R180}} {
          error "block [$inst getName] has orientation $orient"
        }
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] \
          [expr {[$origin xMin] + $x2}] [expr {[$origin yMin] + $y2}]]
      }
    }
  }
  return $boxes
}

foreach net_name $nets {
  set net [$block findNet $net_name]
  set shapes [open $grid_results/$net_name.shapes.csv w]
  puts $shapes "kind,layer,x1,y1,x2,y2,cuts"
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        dict for {cut count} [via_cuts $wire] {
          puts $shapes [format "via,%s,%.3f,%.3f,%.3f,%.3f,%d" $cut [um [$wire xMin]] [um [$wire yMin]] \
            [um [$wire xMax]] [um [$wire yMax]] $count]
        }
        # enclosures, which join the cuts of a stack
        set via_box [[via_of $wire] getBBox]
        set via_x [expr {[$wire xMin] - [$via_box xMin]}]
        set via_y [expr {[$wire yMin] - [$via_box yMin]}]
        foreach shape [[via_of $wire] getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            puts $shapes [format "enclosure,%s,%.3f,%.3f,%.3f,%.3f,0" [$layer getName] \
              [um [expr {$via_x + [$shape xMin]}]] [um [expr {$via_y + [$shape yMin]}]] \
              [um [expr {$via_x + [$shape xMax]}]] [um [expr {$via_y + [$shape yMax]}]]]
          }
        }
      } else {
        puts $shapes [format "wire,%s,%.3f,%.3f,%.3f,%.3f,0" [[$wire getTechLayer] getName] [um [$wire xMin]] \
          [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $shapes [format "block,%s,%.3f,%.3f,%.3f,%.3f,0" [$inst getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]]]
    }
  }
  foreach box [block_pin_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    puts $shapes [format "pin,%s,%.3f,%.3f,%.3f,%.3f,0" $layer [um $x1] [um $y1] [um $x2] [um $y2]]
  }
  close $shapes
}

# Sources: the net's pins on its highest layer, a point every 10 um along
# each, so that a long strap pin is fed over its whole length
foreach net_name $nets {
  set net [$block findNet $net_name]
  set top_level -1
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          set top_level $level
          set boxes {}
        }
        if {$level == $top_level} {
          lappend boxes $box
        }
      }
    }
  }
  if {$boxes eq ""} {
    error "net $net_name has no pins to feed it"
  }
  set volts [expr {$net_name eq "VSS" ? 0.0 : 1.2}]
  set sources [open $grid_results/$net_name.vsrc w]
  foreach box $boxes {
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set size [um [expr {min($width, $height)}]]
    set length [um [expr {max($width, $height)}]]
    set count [expr {max(1, int($length / 10.0))}]
    for {set step 0} {$step < $count} {incr step} {
      set along [expr {($step + 0.5) * $length / $count}]
      if {$width >= $height} {
        set x [expr {[um [$box xMin]] + $along}]
        set y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2}]
      } else {
        set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2}]
        set y [expr {[um [$box yMin]] + $along}]
      }
      puts $sources [format "%.3f, %.3f, %.3f, %.2f" $x $y $size $volts]
    }
  }
  close $sources
}

# analysis of each rail
# The ends of a lane's supply straps that no top strap crosses are joined
# inside the lane, whose own run analyses them.
if {[info exists ::env(BLOCK_POWER)] && $::env(BLOCK_POWER) ne ""} {
  allow_message PSM-9101
}
foreach net_name $nets {
  analyze_power_grid -net $net_name -vsrc $grid_results/$net_name.vsrc -enable_em \
    -em_outfile $grid_results/$net_name.current.csv -voltage_file $grid_results/$net_name.voltage.csv \
    -error_file $grid_results/$net_name.connection.rpt
}
