# Abstract and timing view of a routed level at one corner

# As for the placed views, each corner gets a session of its own and the
# constraints are read without the port drivers. The clock tree is built, so
# the clocks are propagated, the port budgets count from the mean arrival,
# and the wires are extracted.
set ::timing_view 1
set ::clock_tree_built 1
source flow/common/open.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set views $results/final
file mkdir $views
# The top's clock crossing bounds end inside the block, and a timing model
# cannot carry them. It is then tighter than the block, which is safe.
allow_message LPN-0006
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
write_spef $views/${level}_$corner.spef
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
