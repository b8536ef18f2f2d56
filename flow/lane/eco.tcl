# Lane post-route ECO: setup, hold and limit repair on extracted wires

source flow/common/open.tcl
source flow/lane/settings.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set_routing_layers -signal Metal2-TopMetal1

# margins
# On the routed lane of commit 1a16a7f, sign-off read setup 0.13 ns below
# this stage's extraction and hold 0.002 ns below it. At 6.73 ns the gap
# grew to 0.42 ns (run 038), on weak gates of the converter's entry read
# that drive long wires, whose slew the sign-off's 12% more capacitance
# makes much worse.
set eco_setup_margin 0.5
set eco_hold_margin 0.03

set eco_slew_margin $slew_margin

# Sizing at sign-off's maximum RC of the slow corner, its capacitance 1.12
# times the extraction's, aims at eco_sizing_slack on every path. At 6.73 ns
# the project's flat timing read the lane's converter entry read 0.11 ns
# below the lane alone (run 047).
set eco_sizing_capacitance 1.12
set eco_sizing_slack 0.2

source flow/common/eco.tcl
