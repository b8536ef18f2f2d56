# Abstract and timing view of a placed level at one corner

# Each corner gets a session of its own, because with several corners loaded
# every view takes the slow corner's clock-to-output. The constraints are
# read without the port drivers, which the view would count into every arc.
set ::timing_view 1
source flow/common/open.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
