# Top port buffers, clock trees and timing repair

source flow/common/open.tcl
source flow/top/settings.tcl
source flow/top/regions.tcl
source scripts/utilization.tcl
source flow/common/scenes.tcl
set block [ord::get_db_block]

# port buffers
# Sign-off wants a buffer at every port that switches. Placement left the
# pixel inputs straight on the lanes, the APB inputs on gates and the
# flopped outputs on their flops; inputs under case analysis get none from
# buffer_ports either. Each such port gets one buffer, which alone takes its
# net, and keeps it through repair, which would otherwise remove it or make
# it a delay cell for hold. Unread inputs are left out, and the clock ports
# get theirs once the trees stand.
set port_buffer_input sg13g2_buf_2
set port_buffer_output sg13g2_buf_4
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk pclk}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend port_buffers [[[lindex $iterms 0] getInst] getName]
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer_input -net [get_nets -of_objects $port] -buffer_name port_buffer]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer_output -load_pins $port -buffer_name port_buffer]
  }
  lappend port_buffers [get_full_name $buffer]
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers]"
detailed_placement

# ring banks and their capture registers
# Each output of a bank must reach one register's data input and nothing
# else, since the read leaves no time for a buffer.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master && [regexp $bank_index_pattern [$inst getName] -> index]} {
    lappend banks [list $index $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {![llength $banks] || [llength $banks] % 2} { error "ring clock: [llength $banks] banks, which don't pair up" }
set capture_clock_pins [dict create]
foreach bank $banks {
  set pins {}
  foreach iterm [$bank getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {![llength $loads]} continue
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || [$load getInst] eq $bank} {
      error "ring clock: [$bank getName]/[[$iterm getMTerm] getName] reaches more than a register's D input"
    }
    lappend pins [[$load getInst] getName]/CLK
  }
  dict set capture_clock_pins [$bank getName] $pins
}

# clock trees
# The cells' fan-out limit of 8 holds on clock nets too. The trunk of clk
# runs from its pin down the lane to ring channel, and branches there west
# to the lanes' clock pins and east over the ring channels to the logic
# column. The lanes' clock pins are sinks with the insertion delay of their
# timing views, so the tree reaches them that much earlier than the top's
# registers.
#
# The trunk's long wires want strong cells. Left to pick its own, the
# builder drove two stages of the trunk with buf_2 and buf_4 cells at 0.36 ns
# each, and the top's registers came at a mean of 2.128 ns after the port at
# this stage (2.107 ns routed, run 047), over the specification's 30% of the
# period, 2.019 ns. With buf_16 at the root and for the tree's inner cells
# they come at 1.961 ns here; buf_8 inner cells gave 2.091 ns (2.059 ns
# routed) and clock nets kept on Metal4 and above 2.069 ns routed (record
# 029). The buf_16 cells cost about 1 mW more in the tree at the typical
# corner. The leaves keep the builder's choice.
set cts_max_skew 0.2
set cts_max_slew 0.2
set cts_root_buffer sg13g2_buf_16
set cts_tree_buffer sg13g2_buf_16
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew $cts_max_skew -max_slew $cts_max_slew \
  -root_buf $cts_root_buffer -tree_buf $cts_tree_buffer
set_propagated_clock [all_clocks]

# ring banks off the clock port
# The tree clocks the banks with their capture registers, and it refuses
# pins that carry a latency, so the placement's model of the lead is not set
# in this stage. The banks are hung instead from a branch of their own,
# which starts at the clock port beside the tree's root and runs down the
# lane to ring channel: a buffer halfway down drives one buffer at the mouth
# of each bank channel, which clocks the pair of banks across it. The leaves
# that served only the banks go. The branch keeps off the tree's trunk,
# since its wire on the trunk made the whole tree 0.5 ns later, and its
# buffer halfway down reaches the far channels 0.06 ns sooner than one at
# the port did.
proc clock_port_net {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      error "ring clock: [$net getName] is not driven through buffers from the clock port"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
proc remove_dead_clock_net {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} return
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
set dbu [$block getDbUnitsPerMicron]
set port_net [clock_port_net [[[lindex $banks 0] findITerm A_CLK] getNet]]
set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set branch_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set branch_y 0.0
set bank_buffers {}
foreach {upper lower} $banks {
  set leaves {}
  set pins {}
  set sum_y 0.0
  foreach bank [list $upper $lower] {
    set iterm [$bank findITerm A_CLK]
    lappend leaves [$iterm getNet]
    $iterm disconnect
    $iterm connect $port_net
    lappend pins [$bank getName]/A_CLK
    set sum_y [expr {$sum_y + [lindex [$iterm getAvgXY] 2]}]
  }
  lappend bank_buffers [insert_buffer -buffer_cell $bank_clock_buffer -load_pins [get_pins $pins] \
    -location [list $branch_x [expr {$sum_y / 2.0 / $dbu}]] -buffer_name bank_clock -net_name bank_clock]
  set branch_y [expr {$branch_y + $sum_y / [llength $banks] / $dbu}]
  foreach leaf [lsort -unique $leaves] {
    remove_dead_clock_net $leaf
  }
}
lappend bank_buffers [insert_buffer -buffer_cell $bank_clock_root -load_pins [get_pins [lmap buffer $bank_buffers {
  set pin [get_full_name $buffer]/A
}]] -location [list $branch_x $branch_y] -buffer_name bank_clock_root -net_name bank_clock_root]

# The branch alone leaves the far channels' banks short of the lead when the
# tree comes out early, so the capture registers get one buffer more behind
# each of their leaves.
foreach bank $banks {
  set leaves [dict create]
  foreach pin [dict get $capture_clock_pins [$bank getName]] {
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {leaf pins} $leaves {
    lappend bank_buffers [insert_buffer -buffer_cell $capture_clock_buffer -load_pins [get_pins $pins] \
      -buffer_name capture_clock -net_name capture_clock]
  }
}
set_dont_touch $bank_buffers
puts "ring clock: [llength $bank_buffers] buffers from the port [[lindex [$port_net getBTerms] 0] getName]"

# clock port buffers
# The tree of pclk starts at two inverters on its port, where sign-off wants
# a single buffer. One buffer ahead of them delays every sink alike.
foreach clock_port {clk pclk} {
  set net [[$block findBTerm $clock_port] getNet]
  if {[llength [$net getITerms]] > 1} {
    set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [get_ports $clock_port]] \
      -buffer_name port_buffer]
  }
}
detailed_placement

# port budgets after the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
set stage cts_tree
source flow/common/report_scenes.tcl

# repair
# Setup is repaired at the slow corner, hold at both corners in both modes.
# Hold into the ring banks' data and address pins needs 0.1 ns in hand.
set hold_margin 0.1
repair_design -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# checks
source flow/common/check_constraints.tcl
check_placement

# reports
estimate_parasitics -placement
set stage cts
source flow/common/report.tcl
source flow/common/report_scenes.tcl
report_clock_skew > $results/reports/cts.skew.rpt
report_clock_latency -include_internal_latency >> $results/reports/cts.skew.rpt
utilization::report -names [top_region_names] -file $results/reports/cts.utilization.rpt

source flow/top/report_clock_groups.tcl

# ring bank lead
# Each bank's clock against the mean of its capture registers', midway
# between early and late arrival, with the worst slack from the bank (setup
# at the slow corner, hold at the fast one). The stage fails on a lead short
# of bank_clock_lead at the slow corner.
proc clock_middle {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "ring clock: no clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}
set lead_report [open $results/reports/cts.ring_clock.txt w]
puts $lead_report "scene bank bank_clock capture_clock lead read_slack"
set short {}
foreach scene {func_slow func_fast} {
  foreach bank $banks {
    set name [$bank getName]
    set bank_clock [clock_middle $scene $name/A_CLK]
    set captures [dict get $capture_clock_pins $name]
    set capture_clock [expr {[tcl::mathop::+ {*}[lmap pin $captures {clock_middle $scene $pin}]] / [llength $captures]}]
    set lead [expr {$capture_clock - $bank_clock}]
    set check [dict get {func_slow max func_fast min} $scene]
    with_output_to_variable text {
      report_checks -scenes $scene -path_delay $check -from [get_cells $name] -format end
    }
    set slacks [regexp -all -inline -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text]
    set read [tcl::mathfunc::min {*}[lmap {whole slack} $slacks {set slack}]]
    regexp $bank_index_pattern $name -> index
    puts $lead_report [format "%s %s %.3f %.3f %.3f %.3f" $scene $index $bank_clock $capture_clock $lead $read]
    if {$scene eq "func_slow" && $lead < $bank_clock_lead} {
      lappend short [format "bank %s %.3f ns" $index $lead]
    }
  }
}
close $lead_report
set lead_report [open $results/reports/cts.ring_clock.txt]
puts [read $lead_report]
close $lead_report
if {[llength $short]} { error "ring clock: lead short of $bank_clock_lead ns at [join $short {, }]" }

end_checks placement clocked timed
write_db $results/4_cts.odb
write_def $results/4_cts.def
