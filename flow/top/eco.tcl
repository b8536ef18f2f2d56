# Top post-route ECO: setup, hold and limit repair on extracted wires

source flow/common/open.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set_routing_layers -signal $signal_layers

# The lanes' inputs have no antenna values in their abstract; the diodes
# beside them stand in for these.
allow_message ANT-9312

# margins
# On the routed top of commit 1a16a7f, sign-off read setup 0.08 ns below
# this stage's extraction and hold 0.023 ns below it.
set eco_setup_margin 0.15
set eco_hold_margin 0.03

set eco_slew_margin $slew_margin

# Sizing at sign-off's maximum RC of the slow corner, its capacitance 1.12
# times the extraction's, aims at eco_sizing_slack on every path, as in the
# lane.
set eco_sizing_capacitance 1.12
set eco_sizing_slack 0.2

source flow/common/eco.tcl
