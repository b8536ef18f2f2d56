# Top power grid, edge straps and supply taps

source flow/common/open.tcl
source flow/top/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# supply nets
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $supply_net -pin_pattern {^VDD!$}
add_global_connection -net $supply_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# Lane supply straps, read from the lane's abstract: the top continues them
# through the channels and strips between and around the lanes
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $lane_master} {
    lappend lanes $inst
  } elseif {$master_name eq $bank_master} {
    lappend banks $inst
  }
}
proc strap_centers {master net_name layer} {
  set centers {}
  set width 0
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
        set width [expr {[$box xMax] - [$box xMin]}]
      }
    }
  }
  return [list [lsort -integer -unique $centers] $width]
}
set lane [lindex $lanes 0]
lassign [strap_centers [$lane getMaster] $supply_net $topmetal1] lane_vdd lane_strap_width
lassign [strap_centers [$lane getMaster] $ground_net $topmetal1] lane_vss
set lane_strap_pitch [expr {[lindex $lane_vdd 1] - [lindex $lane_vdd 0]}]
set lane_first POWER
set lane_second [lindex $lane_vss 0]
if {[lindex $lane_vss 0] < [lindex $lane_vdd 0]} {
  set lane_first GROUND
  set lane_second [expr {[lindex $lane_vdd 0] - $lane_strap_pitch}]
}
set lane_strap_spacing [expr {$lane_second - [lindex $lane_vdd 0] - $lane_strap_width}]
if {$lane_first eq "GROUND"} {
  set lane_strap_spacing [expr {[lindex $lane_vdd 0] - [lindex $lane_vss 0] - $lane_strap_width}]
}
set lane_strap_offset [expr {[[$lane getBBox] xMin] + min([lindex $lane_vdd 0], [lindex $lane_vss 0]) - [$core xMin]}]
set lane_box [$lane getBBox]
set lane_east [expr {[$lane_box xMax] / double($dbu)}]
set lane_west [expr {[$lane_box xMin] / double($dbu)}]
set bank_west [expr {[tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]] / double($dbu)}]

# Tap positions: three north and two south, each ground tap east of its
# supply tap
set taps {}
foreach {edge numerator denominator} {north 1 6 north 1 2 north 5 6 south 1 3 south 2 3} {
  set x [expr {round($die_width * $numerator / $denominator / 0.01) * 0.01}]
  lappend taps [list $edge $supply_net $x] [list $edge $ground_net [expr {$x + $tap_offset_ground}]]
}

# Edge straps: the supply rail is the outer one at both edges. Each ground
# tap crosses the outer strap on a TopMetal1 bridge, whose path is kept
# clear of the grid's own TopMetal1 until the bridges are drawn.
set strip_north [expr {$core_y2 - $edge_strip}]
set outer_south [list [expr {$core_y1 + $edge_strap_offset}] [expr {$core_y1 + $edge_strap_offset + $edge_strap_width}]]
set inner_south [list [expr {[lindex $outer_south 1] + $edge_strap_spacing}] \
  [expr {[lindex $outer_south 1] + $edge_strap_spacing + $edge_strap_width}]]
set outer_north [list [expr {$core_y2 - $edge_strap_offset - $edge_strap_width}] [expr {$core_y2 - $edge_strap_offset}]]
set inner_north [list [expr {[lindex $outer_north 0] - $edge_strap_spacing - $edge_strap_width}] \
  [expr {[lindex $outer_north 0] - $edge_strap_spacing}]]
set bridge_keepouts {}
foreach tap $taps {
  lassign $tap edge net x
  if {$net ne $ground_net} {
    continue
  }
  set x1 [expr {$x - $bridge_width / 2 - $bridge_spacing}]
  set x2 [expr {$x + $bridge_width / 2 + $bridge_spacing}]
  if {$edge eq "north"} {
    set box [list $x1 [expr {[lindex $inner_north 0] - $bridge_spacing}] $x2 $die_height]
  } else {
    set box [list $x1 0 $x2 [expr {[lindex $inner_south 1] + $bridge_spacing}]]
  }
  lappend bridge_keepouts [odb::dbObstruction_create $block $topmetal1 {*}[lmap value $box {um $value}]]
}

# Core grid. The rails join TopMetal1 directly. Metal5 runs parallel to the
# rails, so it is used only over the banks, where it crosses their pins.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins

add_pdn_stripe -grid top -layer TopMetal1 -width [expr {$lane_strap_width / double($dbu)}] \
  -spacing [expr {$lane_strap_spacing / double($dbu)}] -pitch [expr {$lane_strap_pitch / double($dbu)}] \
  -offset [expr {$lane_strap_offset / double($dbu)}] -number_of_straps [llength $lane_vdd] -starts_with $lane_first

# The port column and the lane to ring channel are too narrow for the
# lanes' pitch, so each gets a narrow pair of its own, kept clear of the lanes
set narrow_width [expr {($port_column - $lane_halo - 4 * $narrow_spacing) / 2}]
set narrow_pair [expr {2 * $narrow_width + $narrow_spacing}]
foreach {west east} [list $core_x1 [expr {$lane_west - $lane_halo - $narrow_spacing}] \
    [expr {$lane_east + $lane_halo + $narrow_spacing}] $bank_west] {
  add_pdn_stripe -grid top -layer TopMetal1 -width $narrow_width -spacing $narrow_spacing \
    -pitch [expr {$core_x2 - $core_x1}] -offset [expr {($west + $east - $narrow_pair + $narrow_width) / 2 - $core_x1}] \
    -number_of_straps 1 -starts_with POWER
}

set ring_strap_offset [expr {$bank_west - $core_x1 + $topmetal1_pitch / 4}]
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $ring_strap_offset -starts_with POWER \
  -number_of_straps [expr {int(($core_x2 - $core_x1 - $ring_strap_offset - $topmetal1_width * 2) / $topmetal1_pitch) + 1}]

# Ground strap on the logic rows' west end. The ring set's nearest ground
# strap lies over the bank halo, short of the rows, so the west 85 um of
# every ground rail would be fed from one end. The strap is narrow and lies
# on the logic rows alone: over the halo it would also meet the bank
# channels' rails, which end where the logic rows begin, and draw two via
# stacks on each of them that break the cut spacing.
set logic_strap_width 2.2
set bank_east [expr {[tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]] / double($dbu)}]
set logic_west [expr {[tcl::mathfunc::min {*}[lmap row [$block getRows] {
  expr {[[$row getBBox] xMin] > $bank_east * $dbu ? [[$row getBBox] xMin] : [$die xMax]}}]] / double($dbu)}]
add_pdn_stripe -grid top -layer TopMetal1 -width $logic_strap_width -nets $ground_net \
  -offset [expr {$logic_west + $logic_strap_width / 2 - $core_x1}] -pitch [expr {$core_x2 - $core_x1}] -number_of_straps 1

# Strap offsets count to the centre of the first strap of a set.

# TopMetal2 pairs at a third of the lane pitch, one pair on each lane
# channel, between the edge strips
set lane_bottoms [lsort -integer [lmap lane $lanes {[$lane getBBox] yMin}]]
set lane_period [expr {([lindex $lane_bottoms 1] - [lindex $lane_bottoms 0]) / double($dbu)}]
set pair_height [expr {2 * $topmetal2_width + $topmetal2_spacing}]
set topmetal2_pitch [expr {$lane_period / $topmetal2_straps_per_lane}]
set lowest_lane_top [expr {[tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMax}]] / double($dbu)}]
set first_pair [expr {$lowest_lane_top + $lane_channel / 2 - $pair_height / 2}]
while {$first_pair - $topmetal2_pitch > $core_y1 + $edge_strip + $topmetal2_spacing} {
  set first_pair [expr {$first_pair - $topmetal2_pitch}]
}
set pair_count [expr {int(($strip_north - $topmetal2_spacing - $pair_height - $first_pair) / $topmetal2_pitch) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_spacing \
  -pitch $topmetal2_pitch -offset [expr {$first_pair + $topmetal2_width / 2 - $core_y1}] -number_of_straps $pair_count \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_strap_width -spacing $edge_strap_spacing \
  -pitch [expr {$core_y2 - $core_y1}] -offset [expr {[lindex $outer_south 0] + $edge_strap_width / 2 - $core_y1}] \
  -number_of_straps 1 -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $edge_strap_width -spacing $edge_strap_spacing \
  -pitch [expr {$core_y2 - $core_y1}] -offset [expr {[lindex $inner_north 0] + $edge_strap_width / 2 - $core_y1}] \
  -number_of_straps 1 -starts_with GROUND -extend_to_boundary -allow_out_of_core

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Ring banks: Metal5 straps across the banks' Metal4 supply pins, at a pitch
# that puts both nets over the short VDD! stretch in the periphery
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE
add_pdn_stripe -grid bank -layer Metal5 -width $metal5_width -pitch $bank_strap_pitch -offset 5.0 -starts_with POWER
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

# Lanes: their TopMetal1 straps are their supply pins
define_pdn_grid -name lane -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

foreach keepout $bridge_keepouts {
  odb::dbObstruction_destroy $keepout
}

# The grid stops its TopMetal1 short of the lanes. Each lane strap is
# joined to the pieces in the channel or strip above and below it, so that
# the supply runs north to south through the whole stack on TopMetal1. The
# joins end on the lane's edge, since its abstract blocks TopMetal1 inside.
foreach net_name [list $supply_net $ground_net] {
  set net [$block findNet $net_name]
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $topmetal1} {
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set joins [odb::dbSWire_create $net ROUTED]
  set reach [um [expr {$lane_channel + $edge_strip}]]
  foreach lane $lanes {
    set lane_box [$lane getBBox]
    foreach center [lindex [strap_centers [$lane getMaster] $net_name $topmetal1] 0] {
      set x [expr {[$lane_box xMin] + $center}]
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        if {$x1 > $x || $x2 < $x} {
          continue
        }
        if {$y1 >= [$lane_box yMax] && $y1 - [$lane_box yMax] < $reach} {
          odb::dbSBox_create $joins $topmetal1 $x1 [$lane_box yMax] $x2 $y1 STRIPE
        } elseif {$y2 <= [$lane_box yMin] && [$lane_box yMin] - $y2 < $reach} {
          odb::dbSBox_create $joins $topmetal1 $x1 $y2 $x2 [$lane_box yMin] STRIPE
        }
      }
    }
  }
}

# Taps, stubs and bridges. A tap is a TopMetal2 pin on the die edge. The
# supply tap's stub runs straight onto the outer strap. The ground tap's
# stub stops short of it and drops through a TopVia2 array onto its bridge,
# which passes under the outer strap to another array on the inner strap.
# At 1.25 times the 148.5 MHz peak (51.7 mW) a rail carries 54 mA, and each
# tap path is sized for 30% of it, 16 mA. Stub, bridge and a 4 x 4 array
# each take over 100 mA spread evenly. An array's busiest cut carries about
# a quarter of the path's current, 4 mA of its 7 mA at 16 mA.
set topvia2 [$tech findVia TopVia2EWNS]
proc via_array {wire via x y} {
  lassign $::topvia2_array columns rows
  set pitch 2.0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $wire $via [um [expr {$x + ($column - ($columns - 1) / 2.0) * $pitch}]] \
        [um [expr {$y + ($row - ($rows - 1) / 2.0) * $pitch}]] STRIPE
    }
  }
}

foreach net_name [list $supply_net $ground_net] {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pin_term($net_name) $bterm
  set tap_wire($net_name) [odb::dbSWire_create $net ROUTED]
}

set via_reach [expr {[lindex $topvia2_array 1] * 2.0 + 1.0}]
foreach tap $taps {
  lassign $tap edge net_name x
  set x1 [expr {$x - $tap_width / 2}]
  set x2 [expr {$x + $tap_width / 2}]
  set wire $tap_wire($net_name)
  if {$edge eq "north"} {
    set outer $outer_north
    set inner $inner_north
    set edge_y $die_height
    set toward -1
  } else {
    set outer $outer_south
    set inner $inner_south
    set edge_y 0.0
    set toward 1
  }
  set outer_far [expr {$toward > 0 ? [lindex $outer 0] : [lindex $outer 1]}]
  set outer_near [expr {$toward > 0 ? [lindex $outer 1] : [lindex $outer 0]}]
  set inner_y [expr {([lindex $inner 0] + [lindex $inner 1]) / 2}]
  if {$net_name eq $supply_net} {
    set stub_end [expr {($outer_far + $outer_near) / 2}]
  } else {
    set stub_end [expr {$outer_far - $toward * $edge_strap_spacing}]
    set via_y [expr {$stub_end - $toward * $via_reach / 2}]
    set bridge_y1 [expr {min($via_y - $via_reach / 2, [lindex $inner 0])}]
    set bridge_y2 [expr {max($via_y + $via_reach / 2, [lindex $inner 1])}]
    odb::dbSBox_create $wire $topmetal1 [um [expr {$x - $bridge_width / 2}]] [um $bridge_y1] \
      [um [expr {$x + $bridge_width / 2}]] [um $bridge_y2] STRIPE
    via_array $wire $topvia2 $x $via_y
    via_array $wire $topvia2 $x $inner_y
  }
  set y1 [expr {min($edge_y, $stub_end)}]
  set y2 [expr {max($edge_y, $stub_end)}]
  odb::dbSBox_create $wire $topmetal2 [um $x1] [um $y1] [um $x2] [um $y2] STRIPE
  set pin [odb::dbBPin_create $pin_term($net_name)]
  odb::dbBox_create $pin $topmetal2 [um $x1] [um [expr {$edge_y > 0 ? $edge_y - $tap_width : 0}]] \
    [um $x2] [um [expr {$edge_y > 0 ? $edge_y : $tap_width}]]
  $pin setPlacementStatus FIRM
  puts [format "tap %-3s %-5s x %8.2f um" $net_name $edge $x]
}

# The taps are the only sources: every shape and supply pin of each net
# must reach one of them
foreach net_name [list $supply_net $ground_net] {
  check_power_grid -net $net_name -floorplanning -error_file $results/reports/grid.$net_name.rpt
}

end_checks power_grid
write_db $results/2_2_grid.odb
write_def $results/2_2_grid.def
