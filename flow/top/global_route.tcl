# Top global route, lane antenna diodes, repair on routed estimates

source flow/common/open.tcl
source flow/top/settings.tcl
source flow/top/regions.tcl
source scripts/utilization.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lane antenna diodes
# The lanes' abstract has no antenna values, so check_antennas sees neither
# the gates behind a lane's inputs nor the drivers behind its outputs. Each
# lane input gets a diode beside its pin, and each gate that a lane drives a
# diode beside that gate.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master lane_diode_$diode_count]
  incr diode_count
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  # The placement keeps some nets whole through repair with dont_touch,
  # which would also refuse the diode.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set lane_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      # just outside the lane's halo, level with the pin
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set clear [expr {round(($lane_halo + 1.0) * $dbu)}]
      if {$x - [$lane_box xMin] < $dbu} { set x [expr {[$lane_box xMin] - $clear - [$diode_master getWidth]}] }
      if {[$lane_box xMax] - $x < $dbu} { set x [expr {[$lane_box xMax] + $clear}] }
      if {$y - [$lane_box yMin] < $dbu} { set y [expr {[$lane_box yMin] - $clear - [$diode_master getHeight]}] }
      if {[$lane_box yMax] - $y < $dbu} { set y [expr {[$lane_box yMax] + $clear}] }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "lane antenna diodes: $diode_count"
global_connect
detailed_placement

# layers
# The top's signals run from Metal1 to TopMetal1, and TopMetal2 carries only
# the supply. Metal1 carries the rails and the cells' pins and is mostly left
# to pin access. Over the ring banks, which block Metal1 to Metal4 in part or
# whole, the luminance and count buses cross the ring column on Metal5.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2-Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.1
# TopMetal1 has few tracks to a routing cell beside its straps, so any
# adjustment there takes a whole track of each cell.
set_global_routing_layer_adjustment TopMetal1 0

# Only the ring channels and the logic column hold cells, and there Metal2
# and Metal3 keep some room for the router to reach the pins.
foreach region [utilization::regions] {
  set box [lmap value [dict get $region bbox] {expr {$value / double($dbu)}}]
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.2
  set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.1
}

# global route
global_route -congestion_report_file $results/reports/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
set stage global_route_first
source flow/common/report_scenes.tcl

# repair
# Hold into the ring banks' address and data pins, which the tree stage
# repairs to 0.1 ns, came out about 0.07 ns lower at sign-off than on these
# estimates, so the routed estimates are repaired to 0.15 ns.
set hold_margin 0.15
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
# The margin keeps the ratios clear of the limit for the wires that detailed
# routing moves from their guides.
repair_antennas sg13g2_antennanp -ratio_margin 20
global_connect
# The lanes' inputs have no antenna values in their abstract; the diodes
# beside them stand in for these.
allow_message ANT-9312
check_antennas -report_file $results/reports/global_route.antenna.rpt

# checks
source flow/common/check_constraints.tcl
check_placement

# reports
estimate_parasitics -global_routing
set stage global_route
source flow/common/report.tcl
source flow/common/report_scenes.tcl
utilization::report -names [top_region_names] -file $results/reports/global_route.utilization.rpt

end_checks placement clocked timed
write_db $results/5_1_global_route.odb
write_guides $results/5_1_global_route.guide
write_def $results/5_1_global_route.def
