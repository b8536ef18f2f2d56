# Lane post-route ECO: setup, hold and limit repair on extracted wires

source flow/common/open.tcl
source flow/lane/settings.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set_routing_layers -signal Metal2-TopMetal1

# margins
# On the routed lane of commit 1a16a7f, sign-off read setup 0.13 ns below
# this stage's extraction and hold 0.002 ns below it.
set eco_setup_margin 0.15
set eco_hold_margin 0.03

source flow/common/eco.tcl
