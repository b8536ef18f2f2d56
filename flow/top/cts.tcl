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

# clock trees
# The cells' fan-out limit of 8 holds on clock nets too. The trunk of clk
# runs from its pin down the lane to ring channel, and branches there west
# to the lanes' clock pins and east over the ring channels to the logic
# column. The lanes' clock pins are sinks with the insertion delay of their
# timing views, so the tree reaches them that much earlier than the top's
# registers.
set cts_max_skew 0.2
set cts_max_slew 0.2
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew $cts_max_skew -max_slew $cts_max_slew
set_propagated_clock [all_clocks]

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
repair_design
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

end_checks placement clocked timed
write_db $results/4_cts.odb
write_def $results/4_cts.def
