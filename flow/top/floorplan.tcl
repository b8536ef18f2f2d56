# Top floorplan: lanes, ring banks, keep-outs and pins

source flow/common/open.tcl
source flow/common/check_constraints.tcl
source flow/top/settings.tcl
source scripts/utilization.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
source flow/common/scan_swap.tcl

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Instances of a master, ordered by the index in their name
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      error "no index in the name of [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set lanes [find_macros $lane_master $lane_index_pattern]
set banks [find_macros $bank_master $bank_index_pattern]
if {[llength $lanes] != 4 || [llength $banks] != 8} {
  error "expected 4 lanes and 8 ring banks, found [llength $lanes] and [llength $banks]"
}
set lane_width [expr {[[[lindex $lanes 0] getMaster] getWidth] / double($dbu)}]
set lane_height [expr {[[[lindex $lanes 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# Heights. Every macro sits on the row grid, so the channels and gaps are
# rounded up to whole rows. A bank channel holds its rows of cells between
# the two pin halos. The ring column runs the core's full height, with the
# edge strips over its end banks, and the lanes fill what the strips leave.
set strip [snap_up $edge_strip $row_height]
set channel [snap_up $lane_channel $row_height]
set lane_pitch [expr {$lane_height + $channel}]
set stack_height [expr {4 * $lane_height + 3 * $channel}]
set below_channel [expr {ceil(($bank_height + $bank_halo_pins) / $row_height - 1e-9)}]
set bank_step [snap_up [expr {($below_channel + $bank_channel_rows) * $row_height + $bank_halo_pins}] $row_height]
set pair_height [expr {$bank_step + $bank_height}]
set pair_pitch [snap_up [expr {$pair_height + $bank_pair_gap}] $row_height]
set ring_height [expr {3 * $pair_pitch + $pair_height}]
set core_height [snap_up [expr {max($stack_height + 2 * $strip, $ring_height)}] $row_height]
set ring_bottom [snap [expr {($core_height - $ring_height) / 2}] $row_height]
set stack_bottom [snap [expr {($core_height - $stack_height) / 2}] $row_height]
if {$stack_bottom < $strip} {
  error [format "lane stack of %.2f um leaves less than the edge strips in a core of %.2f um" $stack_height $core_height]
}
puts [format "ring column %.2f um: bank channels %.2f um between pins, pair gaps %.2f um; lane stack %.2f um" \
  $ring_height [expr {$bank_step - $bank_height}] [expr {$pair_pitch - $pair_height}] $stack_height]

# Widths, west to east
set lane_x [snap_up $port_column $site_width]
set ring_channel_x [expr {$lane_x + $lane_width}]
# Rounded down, so that the channel between lane and bank stays as planned
set bank_x [snap_down [expr {$ring_channel_x + $ring_channel + $bank_halo_west}] $site_width]
set logic_x [snap_up [expr {$bank_x + $bank_width + $bank_halo}] $site_width]

# Release 2.0 gave the top logic column what the ring channels left of the
# placement area that its cells needed at the target utilization (the
# channel rows are those clear of both banks' halos). Release 3.0 keeps
# that outline as a drop-in, so the column is as wide as release 2.0's die
# leaves it, and the cells fill their own share of it.
set cell_area [utilization::cell_area 1]
set channel_rows [expr {floor(($bank_step - $bank_halo_pins) / $row_height + 1e-9) - $below_channel}]
set channel_area [expr {4 * $channel_rows * $row_height * $bank_width}]
set logic_height $stack_height
set x0 [snap_up $die_margin_x $site_width]
set y0 [snap_up $die_margin_y $row_height]
set logic_width [expr {$die_width_release - 2 * $x0 - $logic_x}]
if {abs($logic_width / $site_width - round($logic_width / $site_width)) > 1e-6} {
  error "floorplan: a die of $die_width_release um leaves the logic column $logic_width um, off the site grid"
}
set core_width [expr {$logic_x + $logic_width}]
puts [format "floorplan: cells %.0f um2 with scan, channels %.0f um2, top logic column %.2f x %.2f um, filled to %.3f" \
  $cell_area $channel_area $logic_width $logic_height \
  [expr {$cell_area / ($channel_area + $logic_width * $logic_height)}]]

set die_width [expr {$core_width + 2 * $x0}]
set die_height [expr {$core_height + 2 * $y0}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 [expr {$x0 + $core_width}] [expr {$y0 + $core_height}]]
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers

# Lanes, u_lane0 at the top of the stack
foreach lane $lanes position {3 2 1 0} {
  set y [expr {$y0 + $stack_bottom + $position * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list [expr {$x0 + $lane_x}] $y] -orientation R0 -exact
}

# Ring banks in pairs from the top. The upper bank of a pair keeps its pins
# on its south edge and the lower one is mirrored, so both face the channel.
foreach {upper lower} $banks pair {0 1 2 3} {
  set lower_y [expr {$y0 + $ring_bottom + (3 - $pair) * $pair_pitch}]
  place_macro -macro_name [$lower getName] -location [list [expr {$x0 + $bank_x}] $lower_y] -orientation MX -exact
  place_macro -macro_name [$upper getName] -location [list [expr {$x0 + $bank_x}] [expr {$lower_y + $bank_step}]] \
    -orientation R0 -exact
}
foreach inst [concat $lanes $banks] {
  $inst setPlacementStatus FIRM
}
cut_rows
source flow/common/check_macros.tcl

# Hard keep-outs: a halo around each lane, and the ring column's halos,
# which run its full height so that each bank channel is a region of its own
foreach lane $lanes {
  set box [$lane getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $lane_halo}] [expr {[$box yMin] / double($dbu) - $lane_halo}] \
    [expr {[$box xMax] / double($dbu) + $lane_halo}] [expr {[$box yMax] / double($dbu) + $lane_halo}]]
}
# A bank's pin edge keeps the narrower halo, so that the channel rows
# start close to the pins that they serve.
foreach bank $banks {
  set box [$bank getBBox]
  set below [expr {[$bank getOrient] eq "R0" ? $bank_halo_pins : $bank_halo}]
  set above [expr {[$bank getOrient] eq "R0" ? $bank_halo : $bank_halo_pins}]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu)}] [expr {max($y0, [$box yMin] / double($dbu) - $below)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {min($y0 + $core_height, [$box yMax] / double($dbu) + $above)}]]
}
set ring_y1 [expr {[[[lindex $banks end] getBBox] yMin] / double($dbu)}]
set ring_y2 [expr {[[[lindex $banks 0] getBBox] yMax] / double($dbu)}]
create_blockage -region [list [expr {$x0 + $bank_x - $bank_halo_west}] $ring_y1 [expr {$x0 + $bank_x}] $ring_y2]
create_blockage -region [list [expr {$x0 + $bank_x + $bank_width}] $ring_y1 [expr {$x0 + $logic_x}] $ring_y2]

# Soft keep-outs: the port column, the lane channels, the lane to ring
# channel and the edge strips stay free for buffers and the grid
set core_x2 [expr {$x0 + $core_width}]
set core_y2 [expr {$y0 + $core_height}]
set stack_y1 [expr {$y0 + $stack_bottom}]
set stack_y2 [expr {$stack_y1 + $stack_height}]
create_blockage -soft -region [list $x0 $y0 $core_x2 $stack_y1]
create_blockage -soft -region [list $x0 $stack_y2 $core_x2 $core_y2]
create_blockage -soft -region [list $x0 $stack_y1 [expr {$x0 + $lane_x}] $stack_y2]
create_blockage -soft -region [list [expr {$x0 + $ring_channel_x}] $stack_y1 [expr {$x0 + $bank_x - $bank_halo_west}] $stack_y2]
foreach position {0 1 2} {
  set channel_y1 [expr {$stack_y1 + ($position + 1) * $lane_height + $position * $channel}]
  create_blockage -soft -region [list [expr {$x0 + $lane_x}] $channel_y1 \
    [expr {$x0 + $ring_channel_x}] [expr {$channel_y1 + $channel}]]
}

# Pins. Each sits where release 2.0 placed it: the pixel and luminance
# buses of each lane level with that lane, the markers in the middle of the
# stack, and the clock and core reset above the lane to ring channel.
source flow/common/fixed_pins.tcl
fixed_pins flow/pins/fal_top.pins.txt

# results
source flow/top/regions.tcl
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
utilization::report -names [top_region_names] -file $results/reports/floorplan.utilization.rpt
end_checks clocked
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
