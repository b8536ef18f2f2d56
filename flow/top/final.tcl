# Top final checks, database, netlist and timing on extracted wires

source flow/common/open.tcl
source flow/top/settings.tcl
source flow/top/regions.tcl
source scripts/utilization.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set block [ord::get_db_block]

# checks
# As in the route stage, the router's check names the LEF rules that it
# leaves to fill and the kit's deck, and the lanes' inputs have no antenna
# values in their abstract.
allow_message DRT-9890
allow_message ANT-9312
check_placement
detailed_route -check_only -output_drc $results/reports/final.drc.rpt
check_antennas -report_file $results/reports/final.antenna.rpt
end_checks_now placement routed route_violations antennas

# final database
# Written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage final
source flow/common/report.tcl
source flow/common/report_scenes.tcl
report_clock_skew > $results/reports/final.skew.rpt
report_clock_latency -include_internal_latency >> $results/reports/final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final.limits.rpt
utilization::report -names [top_region_names] -file $results/reports/final.utilization.rpt

# negative slack summed by scene
set tns_report [open $results/reports/final.tns.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach side {max min} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -slack_max 0 -group_path_count 100000 -format end}
    set total 0.0
    foreach {whole slack} [regexp -all -inline -line {\s(-\d+\.\d+) \(VIOLATED\)$} $text] {
      set total [expr {$total + $slack}]
    }
    puts $tns_report [format "%s %s_tns %.3f" $scene [dict get {max setup min hold} $side] $total]
  }
}
close $tns_report

# Clock arrival by sink group: the lanes' clock pins (their own insertion
# delay, from their views, comes on top), the ring banks and the registers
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
  set view [open build/$lane_master/${lane_master}_$corner.lib]
  regexp {pin\("clk"\).*?max_clock_tree_path;.*?values\("([-0-9.]+)[,"]} [read $view] -> insertion($scene)
  close $view
}
set arrival_report [open $results/reports/final.clock_groups.txt w]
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
set arrival_report [open $results/reports/final.clock_groups.txt]
puts [read $arrival_report]
close $arrival_report

end_checks clocked timed
