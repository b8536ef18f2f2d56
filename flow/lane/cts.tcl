# Lane clock tree and timing repair

source flow/common/open.tcl
source flow/lane/settings.tcl
source flow/common/scenes.tcl

# clock tree
# The cells' fan-out limit of 8 holds on clock nets too, so no cluster may
# be larger. Without a bound on skew the builder spends it on timing, which
# would move registers on port paths off the mean arrival. Sign-off allows
# 150 ps of clock slew at the typical corner; 0.2 ns at the slow one, where
# the tree is built, leaves room for the routes.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2 -max_slew 0.2

# port budgets after the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair
# Setup binds at the slow corner and hold at the fast one; all four scenes
# are repaired together, so the scan chains get their shift-mode hold. IHP's
# SRAM inputs need 0.1 ns of hold in hand.
repair_design -slew_margin $slew_margin
repair_timing -setup
set hold_margin 0.1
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
report_clock_latency >> $results/reports/cts.skew.rpt

end_checks placement clocked timed
write_db $results/4_cts.odb
write_def $results/4_cts.def
