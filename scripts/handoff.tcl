# Stand-alone constraints of a routed level in one mode

# Read after the clock tree, the port budgets count from the clock pin of the
# register nearest the mean arrival. write_sdc gives that pin as the
# reference pin of every port delay, so the written file needs none of the
# scripts that the project's constraints source. A second session reads the
# written file in place of the project's and must time the level alike.
set ::clock_tree_built 1
source flow/common/open.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set slack [format "setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
puts "worst slack: $slack"

set written $::env(HANDOFF_SDC)
if {$::env(SDC) ne $written} {
    write_sdc -no_timestamp $written
    set record [open $written.slack w]
    puts $record $slack
    close $record
} else {
    set sdc [open $written]
    set text [read $sdc]
    close $sdc
    if {[regexp -line {^\s*source\s} $text]} {
        error "$written sources another file"
    }
    set record [open $written.slack]
    set expected [string trim [read $record]]
    close $record
    if {$slack ne $expected} {
        error "$written times the level at $slack, the project's constraints at $expected"
    }
    puts "$written stands alone: $slack"
}
