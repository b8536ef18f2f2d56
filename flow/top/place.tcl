# Top placement

source flow/common/open.tcl
source flow/top/settings.tcl
source flow/top/regions.tcl
source scripts/utilization.tcl

# ring bank clock, until the tree stands
# The tree will clock the banks bank_clock_lead ahead of their capture
# registers. Their clock pins carry that lead as latency meanwhile, so that
# placement and repair don't take the read for a miss. The nets from the
# banks' outputs keep the capture register's input as their only load.
set bank_clock_pins {}
set bank_read_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  lappend bank_clock_pins [$inst getName]/A_CLK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend bank_read_nets [[$iterm getNet] getName]
    }
  }
}
set_clock_latency [expr {-$bank_clock_lead}] [get_pins $bank_clock_pins]
set_dont_touch [get_nets $bank_read_nets]

# global placement
# Timing drives it through the lanes' views. Starting utilization is read
# here over the synthesized cells alone, since the placer's timing mode
# already buffers and sizes.
set synthesized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set synthesized [$inst getName] 1
}
# The lanes' buses cross the ring column on Metal5 over the banks. Timing
# repair in the placer would put their repeaters in the bank channels, the
# only rows on the way, so these nets keep their wires whole through global
# placement and get their repeaters beside the lanes and the logic column.
set crossing {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[[$iterm getMTerm] getName] in {clk scan_en test_mode}} continue
    lappend crossing [$net getName]
  }
}
set crossing [get_nets [lsort -unique $crossing]]
set_dont_touch $crossing
global_placement -timing_driven -density $place_density
unset_dont_touch $crossing
utilization::report -names [top_region_names] -cells $synthesized -file $results/reports/place.utilization.rpt
utilization::report -names [top_region_names] -file $results/reports/place_global.utilization.rpt

# capture registers at the banks' pins
# With the lead in its timing the placer no longer pulls the capture
# registers to the banks, and 100 um of wire on a bank's output cost the read
# 0.16 ns. Each one therefore goes to the row beyond the pin halo, in line
# with its pin, and the legalizer packs them there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set halo [expr {round($bank_halo_pins * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set register [$load getInst]
      set master [$register getMaster]
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y < $middle ? [$box yMin] - $halo - [$master getHeight] : [$box yMax] + $halo}]
      $register setLocation [expr {$x - [$master getWidth] / 2}] $y
    }
  }
}
detailed_placement

# spare cells
source flow/common/spares.tcl

# scan chains
source flow/common/scan_stitch.tcl
write_db $results/3_1_place_global.odb
write_def $results/3_1_place_global.def

# lane crossing repeaters
# Each lane output gets a repeater beside its pin in the lane to ring
# channel, which drives the crossing to the logic column. Each net into the
# lanes gets one repeater for each lane at the logic column's west edge,
# level with that lane's pin, so that the net fans out in the logic column
# and crosses the ring column once for each lane. The lane to ring channel
# then carries no trunk of the configuration.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_east 0
set ring_east 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $lane_master} {
    set lane_east [expr {max($lane_east, [[$inst getBBox] xMax])}]
  } elseif {$master_name eq $bank_master} {
    set ring_east [expr {max($ring_east, [[$inst getBBox] xMax])}]
  }
}
set west_x [expr {$lane_east / double($dbu) + $lane_halo + 4.0}]
set east_x [expr {$ring_east / double($dbu) + $bank_halo + 4.0}]
set repeaters {}
foreach net [lsort -unique [lmap net $crossing {get_full_name $net}]] {
  set lane_pins {}
  set from_lane 0
  foreach pin [get_pins -of_objects [get_nets $net]] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] getName] ne $lane_master} continue
    set box [$iterm getBBox]
    lappend lane_pins [list $pin [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[$iterm isOutputSignal]} {
      set from_lane 1
    }
  }
  if {$from_lane} {
    lassign [lindex $lane_pins 0] pin y
    lappend repeaters [insert_buffer -buffer_cell $crossing_repeater -net [get_nets $net] \
      -location [list $west_x $y] -buffer_name crossing]
  } else {
    foreach entry $lane_pins {
      lassign $entry pin y
      lappend repeaters [insert_buffer -buffer_cell $crossing_repeater -load_pins $pin \
        -location [list $east_x $y] -buffer_name crossing]
    }
  }
}
set_dont_touch $repeaters
puts "lane crossing repeaters: [llength $repeaters]"
detailed_placement
# Repair moves buffers toward the pins that they drive, so the repeaters are
# locked where they stand.
foreach repeater $repeaters {
  [[ord::get_db_block] findInst [get_full_name $repeater]] setPlacementStatus LOCKED
}

# core reset to the lanes
# In shift mode the tester's rst_n passes the bypassed synchronizer straight
# to the lanes' clock gate enables, within one core period. Repair strings
# small buffers along the wire from the north pin, hangs the lanes'
# repeaters deep in the tree of the top's own clear pins, and puts a weak
# buffer on each crossing to a lane. The port therefore gets one strong
# buffer, and each lane's reset pin a strong repeater beside the lane, and
# these nets keep their one driver. Once repair has built the reset tree,
# the lanes' repeaters take a branch of their own from its root.
set box [[lindex [[[ord::get_db_block] findBTerm $reset_port] getBPins] 0] getBBox]
set reset_buffers [list [insert_buffer -buffer_cell $reset_buffer -net [get_nets -of_objects [get_ports $reset_port]] \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
  -buffer_name reset_buffer -net_name reset_port]]
set lane_reset_repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  set iterm [$inst findITerm $reset_port]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { lappend lane_reset_repeaters [[$other getInst] getName] }
  }
  lappend reset_buffers [insert_buffer -buffer_cell $reset_buffer -load_pins [get_pins [$inst getName]/$reset_port] \
    -location [list $west_x [expr {[lindex [$iterm getAvgXY] 2] / double($dbu)}]] \
    -buffer_name reset_buffer -net_name lane_reset]
}
set_dont_touch $reset_buffers
set reset_nets [get_nets -of_objects [get_pins -of_objects [concat $reset_buffers [get_cells $lane_reset_repeaters]] \
  -filter "direction == output"]]
set_dont_touch $reset_nets
detailed_placement

# buffering and legal places
# repair_design also builds the scan_en tree, since scan_en reaches every
# flop, and the fan-out limit is 8.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement

# The lanes' reset repeaters move to a buffer of their own on the first net
# of the reset tree that has their polarity, and the tree's buffers that
# served only them go.
proc reset_tree_nets {net} {
  set path {}
  set inverted 0
  while 1 {
    lappend path [list $net $inverted]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} break
    if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
  return $path
}
proc remove_dead_buffers {net} {
  while 1 {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""
        || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} return
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
set block [ord::get_db_block]
set root ""
foreach entry [reset_tree_nets [[[$block findInst [lindex $lane_reset_repeaters 0]] findITerm A] getNet]] {
  lassign $entry net inverted
  if {!$inverted} { set root $net }
}
unset_dont_touch [get_cells $lane_reset_repeaters]
set leaves {}
foreach repeater $lane_reset_repeaters {
  set iterm [[$block findInst $repeater] findITerm A]
  lappend leaves [$iterm getNet]
  $iterm disconnect
  $iterm connect $root
}
foreach leaf [lsort -unique $leaves] {
  if {$leaf ne $root} { remove_dead_buffers $leaf }
}
set reset_x 0.0
set reset_y 0.0
foreach repeater $lane_reset_repeaters {
  lassign [[$block findInst $repeater] getLocation] x y
  set reset_x [expr {$reset_x + $x / double([llength $lane_reset_repeaters])}]
  set reset_y [expr {$reset_y + $y / double([llength $lane_reset_repeaters])}]
}
set lane_branch [insert_buffer -buffer_cell $reset_buffer \
  -load_pins [get_pins [lmap repeater $lane_reset_repeaters {set pin $repeater/A}]] \
  -location [list [expr {$reset_x / double($dbu)}] [expr {$reset_y / double($dbu)}]] \
  -buffer_name reset_buffer -net_name lane_reset]
set_dont_touch [concat [get_cells $lane_reset_repeaters] $lane_branch]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $lane_branch -filter "direction == output"]]
puts "lane reset branch on [$root getName], [expr {[llength [$root getITerms]] - 1}] loads"
detailed_placement

# timing repair
repair_timing -setup
detailed_placement
global_connect

# checks
source flow/common/check_constraints.tcl
check_placement
check_power_grid -net $supply_net
check_power_grid -net $ground_net

# reports
estimate_parasitics -placement
set stage place
source flow/common/report.tcl

end_checks placement power_grid clocked timed
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
