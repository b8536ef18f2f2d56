# Flat timing of fal_top with its lanes linked in, one corner and mode a session

# estimated parasitics of one placed level
# A session on the level's own database writes them; nets that are constant
# in the mode of its constraints are left out of the file.
if {[info exists ::env(SPEF_OUT)]} {
    source flow/common/open.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    return
}

# settings from the make include
set results $::env(RESULTS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode $::env(MODE)
set sdc $::env(SDC)
set macros $::env(MACROS)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "ideal"}]
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : {u_lane0 u_lane1 u_lane2 u_lane3}}]
# 5% of the 6.73 ns period, the placement target
set setup_wns_floor [expr {[info exists ::env(SETUP_WNS_FLOOR)] ? $::env(SETUP_WNS_FLOOR) : -0.34}]
# on the routed design: hold and the electrical limits judged too
set hold_wns_floor [expr {[info exists ::env(HOLD_WNS_FLOOR)] ? $::env(HOLD_WNS_FLOOR) : ""}]
set check_limits [expr {[info exists ::env(CHECK_LIMITS)] && $::env(CHECK_LIMITS)}]
# capacitance unit of both SPEFs: 1 for nominal wires, else the RC corner's scale
set rc_scale [expr {[info exists ::env(RC_SCALE)] ? $::env(RC_SCALE) : 1}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top_module fal_top
set lane_module fal_lane
# path groups and their checks; bounds by set_max_delay have no hold
set timing_groups {clk {setup hold} pclk {setup hold} asynchronous {setup hold} {path delay} setup}

file mkdir $results/reports
set prefix $results/reports/flat_timing.$corner.$mode
set faults {}
set summary [list corner $corner mode $mode tool [file tail [info nameofexecutable]]]

# faults and summary
# Every fault is told as it is found; the summary is written on every exit,
# and the run then ends with 1 if there was any.
proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

proc finish {} {
    set file [open $::prefix.txt w]
    foreach {key value} $::summary {
        puts $file "$key $value"
    }
    puts $file "faults [llength $::faults]"
    puts $file "result [expr {[llength $::faults] ? "fail" : "pass"}]"
    close $file
    puts "summary in $::prefix.txt, [llength $::faults] fault(s)"
    exit [expr {[llength $::faults] > 0}]
}

proc slack_ns {end} {
    format %.3f [sta::time_sta_ui [$end slack]]
}

proc worst_of {ends} {
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

# inputs
set inputs [list $sdc $top_netlist $lane_netlist]
foreach spef [list $top_spef $lane_spef] {
    if {$spef ne ""} { lappend inputs $spef }
}
foreach input $inputs {
    if {![file readable $input]} { fault "missing input $input" }
}
if {($top_spef eq "") != ($lane_spef eq "")} {
    fault "parasitics given for one level only"
}
if {[llength $faults]} finish

# SPEF headers
# Each level's file must be of that level and of this run's RC corner, which
# its capacitance unit tells.
if {![string is double -strict $rc_scale]} {
    fault "capacitance scale '$rc_scale' is no number"
    finish
}
foreach {spef module} [list $top_spef $top_module $lane_spef $lane_module] {
    if {$spef eq ""} continue
    set file [open $spef]
    set design ""
    set unit ""
    while {($design eq "" || $unit eq "") && [gets $file line] >= 0 && ![string match {\*D_NET *} $line]} {
        regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
        regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit
    }
    close $file
    if {$design ne $module} {
        fault "$spef is of design '$design', not $module"
    }
    if {![string is double -strict $unit] || abs($unit - $rc_scale) > 1e-6} {
        fault "$spef has a capacitance unit of '$unit' PF, where this corner wants $rc_scale"
    }
}
lappend summary rc_scale $rc_scale
if {[llength $faults]} finish

# corner names
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# physical views
# OpenROAD itself links only with a technology read, and keeps the lanes'
# pins only with -hier; the others link from Liberty alone.
set openroad [expr {[file tail [info nameofexecutable]] eq "openroad"}]
if {$openroad} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# timing views
# The lanes come from their netlist, so their own timing view is not read.
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

# design
read_verilog $top_netlist
read_verilog $lane_netlist
if {$openroad} {
    link_design -hier $top_module
} else {
    link_design $top_module
}

# lane ports against the top's connections
# A name that the module lacks is dropped at link with a warning at most,
# so the netlists themselves are compared.
set file [open $lane_netlist]
set text [read $file]
close $file
set lane_ports {}
if {[regexp "(?:^|\n)module $lane_module \\((\[^;\]*)\\);" $text -> header]} {
    set lane_ports [lmap port [split $header ","] { string trim $port }]
} else {
    fault "no module $lane_module in $lane_netlist"
}
set file [open $top_netlist]
set text [read $file]
close $file
foreach lane $lanes {
    if {![regexp -indices "\n *$lane_module $lane \\(" $text at]} {
        fault "no instance $lane of $lane_module in $top_netlist"
        continue
    }
    if {$lane_ports eq ""} continue
    set start [lindex $at 1]
    set end [string first ");" $text $start]
    set connections [lmap {- name} [regexp -all -inline {\.(\w+)\(} [string range $text $start $end]] { set name }]
    foreach port $connections {
        if {$port ni $lane_ports} { fault "$lane connects $port, which $lane_module in $lane_netlist lacks" }
    }
    foreach port $lane_ports {
        if {$port ni $connections} { fault "$lane leaves $port of $lane_module open" }
    }
}
unset text

# lanes linked
set lane_cells {}
foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {$instance eq "" || ![get_property $instance is_hierarchical]} {
        fault "$lane is not linked to $lane_module"
        continue
    }
    lappend lane_cells [llength [get_cells -quiet $lane/*]]
}
if {[llength [lsort -unique $lane_cells]] > 1 || [lindex $lane_cells 0] == 0} {
    fault "lanes hold $lane_cells cells"
}
set black_boxes 0
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] in {"" NULL}} {
        if {[incr black_boxes] <= 5} { fault "[get_full_name $instance] has no timing view" }
    }
}
lappend summary lane_cells [lindex $lane_cells 0] black_boxes $black_boxes
if {[llength $faults]} finish

# parasitics, before and after the constraints
# Behind the tree the SDC's port budgets count from the clock arrival, which
# needs the wires. Once the SDC has asked for an arrival, the timer keeps
# each net's reduced model, which the SDC's port loads then miss, so the
# files are read again after it, as at sign-off.
proc read_parasitics {} {
    if {$::top_spef eq ""} return
    read_spef $::top_spef
    foreach lane $::lanes {
        read_spef -path $lane $::lane_spef
    }
}
read_parasitics

# constraints
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
read_parasitics

if {$top_spef ne ""} {
    # drivers without parasitics
    # Constant nets, drivers that nothing reads and ideal clocks need none.
    # A net's pins leave out the port of its own level, so a net that
    # carries a port's name is never taken for unread.
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set listed 0
    set missing 0
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[regexp {^Found (\d+) unannotated drivers\.$} $name -> count]} continue
        if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq "" && [get_ports -quiet $name] ne ""} {
            set driver [sta::get_port_pin [get_ports $name]]
        }
        if {$driver eq ""} {
            fault "unparsed line of the parasitics report: $line"
            continue
        }
        incr listed
        if {[sta::pin_sim_logic_value $driver] in {0 1}} continue
        if {$clocks eq "ideal" && [sta::is_clock $driver]} continue
        # A port's net carries the port's name.
        set net [expr {[get_ports -quiet $name] ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
        if {$net eq ""} continue
        set net_name [get_full_name $net]
        set port_net [expr {[get_pins -quiet $net_name] ne ""
                            || ([get_ports -quiet $net_name] ne "" && [get_ports -quiet $name] eq "")}]
        if {[llength [get_pins -quiet -of_objects $net]] <= 1 && !$port_net} continue
        if {[incr missing] <= 10} { fault "$name drives [get_full_name $net] without parasitics" }
    }
    if {![info exists count] || ![info exists partial]} {
        fault "no counts in the parasitics report"
    } elseif {$listed != $count} {
        fault "parasitics report lists $listed drivers of $count"
    }
    if {[info exists partial] && $partial > 0} {
        fault "$partial drivers with parasitics in part"
    }
    lappend summary unannotated_drivers $count drivers_missing_parasitics $missing
}

# reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
set limit_violations 0
foreach limit {slew capacitance fanout} {
    set count [sta::max_${limit}_violation_count]
    lappend summary max_${limit}_violations $count
    incr limit_violations $count
}

set setup_wns [sta::worst_slack -max]
lappend summary setup_wns_ns [format %.3f $setup_wns]
lappend summary setup_tns_ns [format %.3f [sta::total_negative_slack -max]]
lappend summary hold_wns_ns [format %.3f [sta::worst_slack -min]]
lappend summary hold_tns_ns [format %.3f [sta::total_negative_slack -min]]
lappend summary endpoints [sta::endpoint_count]

# by clock group
dict for {group checks} $timing_groups {
    set key [string map {" " _} $group]
    foreach check $checks {
        set delay [dict get {setup max hold min} $check]
        set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach end $ends {
            set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
        }
        set worst [find_timing_paths -path_delay $delay -path_group [list $group]]
        if {[llength $worst] != 1} {
            fault "no $check path in group $group"
            continue
        }
        lappend summary ${key}_${check}_wns_ns [slack_ns $worst]
        lappend summary ${key}_${check}_tns_ns [format %.3f $tns]
        lappend summary ${key}_${check}_failing_endpoints [llength $ends]
    }
}

# across the lane edges
# The lane's settings give its pins by edge: pixels on the west, results and
# configuration on the east.
source flow/lane/settings.tcl
set west [dict get $pin_sides left]
set east [dict get $pin_sides right]
set crossings [dict create \
    west_inputs [list input $west] \
    east_outputs [list output $east] \
    east_inputs [list input $east]]
set report [open $prefix.crossing.rpt w]
close $report
dict for {crossing side} $crossings {
    lassign $side direction patterns
    set pins [get_pins -quiet -filter "direction == $direction" \
                  [concat {*}[lmap lane $lanes { lmap pattern $patterns { string cat $lane / $pattern } }]]]
    if {$pins eq ""} {
        fault "no lane pins for $crossing"
        continue
    }
    foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_delay $delay -through $pins]
        if {$worst eq ""} {
            fault "no $check path through the lanes' $crossing"
            continue
        }
        set worst [worst_of $worst]
        lappend summary ${crossing}_${check}_wns_ns [slack_ns $worst]
        lappend summary ${crossing}_${check}_worst_end [get_full_name [$worst pin]]
        report_checks -path_delay $delay -through $pins -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded >> $prefix.crossing.rpt
    }
}

# inside each lane, against the lane alone
foreach lane $lanes {
    set cells [get_cells $lane/*]
    foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_delay $delay -from $cells -to $cells]
        if {$worst eq ""} {
            fault "no $check path inside $lane"
            continue
        }
        lappend summary ${lane}_inside_${check}_wns_ns [slack_ns [worst_of $worst]]
    }
}
# The levels' own stage reports are at the slow corner in the functional mode.
if {![regexp {^\d+_(\w+)\.v$} [file tail $top_netlist] -> stage]} {
    fault "no stage in the name of $top_netlist"
}
foreach {level netlist} [expr {$corner eq "slow" && $mode eq "func" && [info exists stage]
                               ? [list top $top_netlist lane $lane_netlist] : {}}] {
    set alone [file dirname $netlist]/reports/$stage.summary.txt
    if {![file readable $alone]} {
        fault "missing $alone"
        continue
    }
    set file [open $alone]
    set found 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(setup_wns_ns|setup_tns_ns|hold_wns_ns) (\S+)$} $line -> key value]} {
            lappend summary ${level}_alone_$key $value
            incr found
        }
    }
    close $file
    if {$found != 3} { fault "$alone lacks setup_wns_ns, setup_tns_ns or hold_wns_ns" }
}

# clock spread
# With propagated clocks: the arrival of clk at the clock pin of every
# edge-triggered register of both levels, midway between early and late,
# and its spread against CLOCK_SPREAD_LIMIT, a share of the period
# (specification, Release 3.0, clock tree: at most 6% flat). The SRAMs are
# timed as registers but are no register of the tree. The registers that
# capture a ring bank's read are late by design, behind the banks' early
# clock, so they are reported apart and held to their own target (the
# banks' lead, which the top's clock tree stage checks).
set spread_limit [expr {[info exists ::env(CLOCK_SPREAD_LIMIT)] ? $::env(CLOCK_SPREAD_LIMIT) : ""}]
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
proc bank_capture {register} {
    set data [get_pins -quiet [get_full_name $register]/D]
    if {$data eq ""} { return 0 }
    foreach net [get_nets -quiet -of_objects $data] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[get_property [$driver instance] ref_name] eq $::bank_master} { return 1 }
        }
    }
    return 0
}
if {$clocks eq "propagated" && $spread_limit ne ""} {
    if {![string is double -strict $spread_limit] || $spread_limit <= 0} {
        fault "clock spread limit '$spread_limit' is no positive share"
    }
    set arrivals [dict create registers {} captures {}]
    set unclocked 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set register [$pin instance]
        if {[string match RM_* [get_property $register ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            if {[incr unclocked] <= 5} { fault "no clock arrival at [get_full_name $pin]" }
            continue
        }
        dict lappend arrivals [expr {[bank_capture $register] ? "captures" : "registers"}] \
            [expr {($early + $late) / 2.0}]
    }
    set period [get_property [get_clocks clk] period]
    dict for {group middles} $arrivals {
        set key [dict get {registers clk captures clk_bank_capture} $group]
        if {![llength $middles]} {
            fault "no $group clocked by clk"
            continue
        }
        set low [tcl::mathfunc::min {*}$middles]
        set high [tcl::mathfunc::max {*}$middles]
        set spread [expr {$high - $low}]
        lappend summary ${key}_registers [llength $middles] ${key}_arrival_low_ns [format %.3f $low] \
            ${key}_arrival_high_ns [format %.3f $high] \
            ${key}_arrival_mean_ns [format %.3f [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]] \
            ${key}_spread_ns [format %.3f $spread] ${key}_spread_share [format %.4f [expr {$spread / $period}]]
        if {$group eq "registers"} {
            lappend summary clk_spread_limit_share $spread_limit
            if {[string is double -strict $spread_limit] && $spread > $spread_limit * $period} {
                fault [format "clk arrives over %.3f ns at its registers, %.1f%% of the period, over %.1f%%" \
                           $spread [expr {100.0 * $spread / $period}] [expr {100.0 * $spread_limit}]]
            }
        }
    }
}

# thresholds
if {$setup_wns < $setup_wns_floor} {
    fault [format "setup WNS %.3f ns below %.3f ns" $setup_wns $setup_wns_floor]
}
lappend summary setup_wns_floor_ns $setup_wns_floor
if {$hold_wns_floor ne ""} {
    set hold_wns [sta::worst_slack -min]
    if {$hold_wns < $hold_wns_floor} {
        fault [format "hold WNS %.3f ns below %.3f ns" $hold_wns $hold_wns_floor]
    }
    lappend summary hold_wns_floor_ns $hold_wns_floor
}
if {$check_limits && $limit_violations > 0} {
    fault "$limit_violations slew, capacitance or fanout violations, in $prefix.limits.rpt"
}
finish
