# Constraint gaps stop the flow

file mkdir $results/reports
check_setup -verbose > $results/reports/check_setup.rpt
set report [open $results/reports/check_setup.rpt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
    puts $gaps
    error "constraint gaps, see $results/reports/check_setup.rpt"
}
