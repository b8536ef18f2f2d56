# Clock arrival by sink group at the top, with the lanes' insertion delay

# The lanes' clock pins (their own insertion delay, from their views, comes
# on top), the ring banks and the registers
set groups [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $lane_master} {
    dict lappend groups lanes [$inst getName]/clk
  } elseif {$master_name eq $bank_master} {
    dict lappend groups banks [$inst getName]/A_CLK
  }
}
set macro_pins [lmap pin [concat {*}[dict values $groups]] {get_full_name [get_pins $pin]}]
foreach clock {clk pclk} {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $macro_pins} { lappend registers [get_full_name $pin] }
  }
  dict set groups registers_$clock $registers
}
# the lanes' own insertion delay, from their views
foreach {scene corner} {func_slow slow func_fast fast} {
  set view [open build/$lane_master/final/${lane_master}_$corner.lib]
  regexp {pin\("clk"\).*?max_clock_tree_path;.*?values\("([-0-9.]+)[,"]} [read $view] -> insertion($scene)
  close $view
}
set arrival_report [open $results/reports/$stage.clock_groups.txt w]
foreach scene {func_slow func_fast} {
  dict for {group pins} $groups {
    set clock [expr {$group eq "registers_pclk" ? "pclk" : "clk"}]
    set early {}
    set late {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> first last]} {
        lappend early $first
        lappend late $last
      }
    }
    puts $arrival_report [format "%-10s %-15s %5d  early %.3f to %.3f  late %.3f to %.3f  mean %.3f" \
      $scene $group [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2.0 / [llength $late]}]]
  }
  puts $arrival_report [format "%-10s lanes' insertion %.3f" $scene $insertion($scene)]
}
close $arrival_report
set arrival_report [open $results/reports/$stage.clock_groups.txt]
puts [read $arrival_report]
close $arrival_report
