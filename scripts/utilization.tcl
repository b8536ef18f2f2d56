# Starting utilization per placement region

namespace eval utilization {
  variable excluded_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP CORE_FEEDTHRU}
}

# Scan twin of a flop master, or "" when it has none. IHP names the scan
# flop of sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1.
proc utilization::scan_twin {master} {
  set name [$master getName]
  if {![regsub {^([a-z0-9]+_)(df)} $name {\1sdf} twin]} {
    return ""
  }
  set db [ord::get_db]
  foreach lib [$db getLibs] {
    set found [$lib findMaster $twin]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return ""
}

proc utilization::is_counted {inst} {
  variable excluded_types
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover]} {
    return 0
  }
  if {[$master getType] in $excluded_types} {
    return 0
  }
  if {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
    return 0
  }
  return 1
}

# Area of one cell in um2, as its scan twin where it is a flop that has one
proc utilization::inst_area {inst with_scan} {
  set master [$inst getMaster]
  if {$with_scan} {
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc utilization::cell_area {{with_scan 1}} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_counted $inst]} {
      set total [expr {$total + [inst_area $inst $with_scan]}]
    }
  }
  return $total
}

# Free stretches of each row: the row less every placement blockage, hard
# or soft, and every macro with its halo. Returns {y1 y2 x1 x2} in dbu.
proc utilization::row_stretches {} {
  set block [ord::get_db_block]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    lappend keepouts $keepout
  }

  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign $keepout kx1 ky1 kx2 ky2
      if {$ky2 <= $y1 || $ky1 >= $y2} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece px1 px2
        if {$kx2 <= $px1 || $kx1 >= $px2} {
          lappend cut $piece
          continue
        }
        if {$kx1 > $px1} {
          lappend cut [list $px1 $kx1]
        }
        if {$kx2 < $px2} {
          lappend cut [list $kx2 $px2]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lappend stretches [list $y1 $y2 {*}$piece]
    }
  }
  return [lsort -integer -index 0 $stretches]
}

proc utilization::root {parent_name i} {
  upvar $parent_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

# Placement regions: stretches joined where they touch across rows
proc utilization::regions {} {
  set stretches [row_stretches]
  set count [llength $stretches]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $stretches $i] iy1 iy2 ix1 ix2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $stretches $j] jy1 jy2 jx1 jx2
      if {$jy1 > $iy2} {
        break
      }
      if {$jy1 == $iy2 && $jx1 < $ix2 && $jx2 > $ix1} {
        set parent([root parent $j]) [root parent $i]
      }
    }
  }
  set groups [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [root parent $i] [lindex $stretches $i]
  }
  set result {}
  dict for {root members} $groups {
    set area 0
    set xs {}
    set ys {}
    foreach member $members {
      lassign $member y1 y2 x1 x2
      set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
    set bbox [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lappend result [dict create members $members area $area bbox $bbox]
  }
  return [lsort -command utilization::compare_regions $result]
}

proc utilization::compare_regions {a b} {
  lassign [dict get $a bbox] ax ay
  lassign [dict get $b bbox] bx by
  if {$ax != $bx} {
    return [expr {$ax < $bx ? -1 : 1}]
  }
  return [expr {$ay < $by ? 1 : ($ay > $by ? -1 : 0)}]
}

proc utilization::inside {region x y} {
  lassign [dict get $region bbox] x1 y1 x2 y2
  if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
    return 0
  }
  foreach member [dict get $region members] {
    lassign $member sy1 sy2 sx1 sx2
    if {$y >= $sy1 && $y < $sy2 && $x >= $sx1 && $x < $sx2} {
      return 1
    }
  }
  return 0
}

# Report the cell area over each region. Regions are named after the
# points in names (name {x y} in um) that fall in them, else by number.
# Cells that are not placed count only in the total. With -cells (a dict
# keyed by instance name) only those cells count, which leaves out what a
# placer's own repair added.
proc utilization::report {args} {
  set names {}
  set file ""
  set with_scan 1
  set only {}
  foreach {key value} $args {
    switch -- $key {
      -names { set names $value }
      -file { set file $value }
      -scan { set with_scan $value }
      -cells { set only $value }
      default { error "utilization::report: unknown option $key" }
    }
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set regions [regions]
  set count [llength $regions]
  for {set k 0} {$k < $count} {incr k} {
    set label($k) "region_$k"
    set cells($k) 0.0
  }
  dict for {name point} $names {
    lassign $point x y
    for {set k 0} {$k < $count} {incr k} {
      if {[inside [lindex $regions $k] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
        set label($k) $name
      }
    }
  }

  set total 0.0
  set outside 0.0
  set unplaced 0.0
  foreach inst [$block getInsts] {
    if {![is_counted $inst]} {
      continue
    }
    if {[dict size $only] && ![dict exists $only [$inst getName]]} {
      continue
    }
    set area [inst_area $inst $with_scan]
    set total [expr {$total + $area}]
    if {![$inst isPlaced]} {
      set unplaced [expr {$unplaced + $area}]
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home -1
    for {set k 0} {$k < $count} {incr k} {
      if {[inside [lindex $regions $k] $x $y]} {
        set home $k
        break
      }
    }
    if {$home < 0} {
      set outside [expr {$outside + $area}]
    } else {
      set cells($home) [expr {$cells($home) + $area}]
    }
  }

  set lines {}
  lappend lines [format "%-16s %10s %10s %10s %10s %12s %12s %7s" region x1 y1 x2 y2 area_um2 cells_um2 util_%]
  set region_total 0.0
  for {set k 0} {$k < $count} {incr k} {
    set region [lindex $regions $k]
    set area [expr {[dict get $region area] / $dbu / $dbu}]
    set region_total [expr {$region_total + $area}]
    lassign [dict get $region bbox] x1 y1 x2 y2
    lappend lines [format "%-16s %10.2f %10.2f %10.2f %10.2f %12.0f %12.0f %7.1f" $label($k) \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
      $area $cells($k) [expr {$area > 0 ? 100.0 * $cells($k) / $area : 0.0}]]
  }
  lappend lines [format "%-16s %10s %10s %10s %10s %12.0f %12.0f %7.1f" all "" "" "" "" \
    $region_total $total [expr {$region_total > 0 ? 100.0 * $total / $region_total : 0.0}]]
  lappend lines [format "cells outside every region %.0f um2, not placed %.0f um2, scan flops counted %s" \
    $outside $unplaced [expr {$with_scan ? "yes" : "no"}]]
  set text [join $lines "\n"]
  puts $text
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel $text
    close $channel
  }
  return [expr {$region_total > 0 ? $total / $region_total : 0.0}]
}

# On its own it reports the database named by DESIGN_IN
if {[ord::get_db_block] eq "NULL" && [info exists ::env(DESIGN_IN)]} {
  read_db $::env(DESIGN_IN)
  utilization::report
}
