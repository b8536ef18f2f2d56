# Timing by path class and pipeline stage, for one level alone or the top with its lanes linked in

# settings from the make include
set results $::env(RESULTS)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set rc_scale $::env(RC_SCALE)
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : ""}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : ""}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set lane_view [expr {[info exists ::env(LANE_VIEW)] ? $::env(LANE_VIEW) : ""}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set top_sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Setup is judged at the slow corner and hold at the fast one.
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
set period [expr {$mode eq "func" ? 6.73 : 40.0}]

file mkdir $results/reports
set prefix $results/reports/$level.$corner.$mode
set faults {}
set summary [list level $level corner $corner mode $mode check $check rc_scale $rc_scale]

# faults and summary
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
    foreach text $::faults {
        puts $file "fault $text"
    }
    puts $file "result [expr {[llength $::faults] ? "fail" : "pass"}]"
    close $file
    puts "summary in $::prefix.txt, [llength $::faults] fault(s)"
    exit [expr {[llength $::faults] > 0}]
}

proc ns {time} {
    format %.3f [sta::time_sta_ui $time]
}

# inputs
switch $level {
    fal_lane { set spefs [list $lane_spef fal_lane] }
    fal_top { set spefs [list $top_spef fal_top] }
    flat { set spefs [list $top_spef fal_top $lane_spef fal_lane] }
    default { fault "unknown level $level"; finish }
}
set inputs [dict get [list fal_lane [list $sdc $lane_netlist] fal_top [list $sdc $top_netlist $lane_view] \
                    flat [list $sdc $top_netlist $lane_netlist]] $level]
foreach {spef module} $spefs { lappend inputs $spef }
foreach input $inputs {
    if {$input eq "" || ![file readable $input]} { fault "missing input '$input'" }
}
if {[llength $faults]} finish

# SPEF headers
# Each file must be of its level and of this corner's RC, which its
# capacitance unit tells.
foreach {spef module} $spefs {
    set file [open $spef]
    set design ""
    set unit ""
    while {($design eq "" || $unit eq "") && [gets $file line] >= 0 && ![string match {\*D_NET *} $line]} {
        regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
        regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit
    }
    close $file
    if {$design ne $module} { fault "$spef is of design '$design', not $module" }
    if {![string is double -strict $unit] || abs($unit - $rc_scale) > 1e-6} {
        fault "$spef has a capacitance unit of '$unit' PF, where this corner wants $rc_scale"
    }
}
if {[llength $faults]} finish

# timing views
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
set macros [dict get [list fal_lane $lane_sram fal_top $top_sram flat [list $lane_sram $top_sram]] $level]
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
if {$level eq "fal_top"} {
    read_liberty $lane_view
}

# design
if {$level eq "fal_lane"} {
    read_verilog $lane_netlist
    link_design fal_lane
} elseif {$level eq "fal_top"} {
    read_verilog $top_netlist
    link_design fal_top
} else {
    read_verilog $top_netlist
    read_verilog $lane_netlist
    link_design fal_top
}
set black_boxes 0
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] in {"" NULL}} {
        if {[incr black_boxes] <= 5} { fault "[get_full_name $instance] has no timing view" }
    }
}
lappend summary black_boxes $black_boxes
if {[llength $faults]} finish

# parasitics, before and after the constraints
# The port budgets count from the mean clock arrival, which needs the wires,
# and the timer keeps the reduced nets that it made for that arrival, which
# the SDC's port loads then miss. The files are read again after the SDC.
proc read_parasitics {} {
    foreach {spef module} $::spefs {
        if {$::level eq "flat" && $module eq "fal_lane"} {
            foreach lane $::lanes { read_spef -path $lane $spef }
        } else {
            read_spef $spef
        }
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# drivers without parasitics
# Constant nets and drivers of one pin need none. A level's own ports are
# not pins of its nets, so a net named like a port is counted as driven.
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
    set net [expr {[get_ports -quiet $name] ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net eq ""} continue
    set net_name [get_full_name $net]
    set port_net [expr {[get_pins -quiet $net_name] ne ""
                        || ([get_ports -quiet $net_name] ne "" && [get_ports -quiet $name] eq "")}]
    if {[llength [get_pins -quiet -of_objects $net]] <= 1 && !$port_net} continue
    if {[incr missing] <= 10} { fault "$name drives $net_name without parasitics" }
}
if {![info exists count] || ![info exists partial]} {
    fault "no counts in the parasitics report"
} elseif {$listed != $count} {
    fault "parasitics report lists $listed drivers of $count"
} elseif {$partial > 0} {
    fault "$partial drivers with parasitics in part"
}
lappend summary drivers_missing_parasitics $missing

# unconstrained endpoints
with_output_to_variable report { check_setup -unconstrained_endpoints }
set unconstrained [llength [lsearch -all -inline -not [split [string trim $report] "\n"] ""]]
if {$unconstrained} {
    fault "check_setup reports unconstrained endpoints, in $prefix.unconstrained.rpt"
    set file [open $prefix.unconstrained.rpt w]
    puts $file $report
    close $file
}
lappend summary check_setup_lines $unconstrained
if {[llength $faults]} finish

# units
# Every endpoint and startpoint is named by the first pattern that matches
# its pin, and an endpoint takes the class of its unit. Paths from a reset,
# recovery and removal checks, the set_max_delay bounds and the scan inputs
# of the flops have classes of their own. A unit with no class is allowed
# only under those.
set lane_units {
    {pix_*} "pixel ports" "west inputs"
    {cfg_*} "configuration ports" "table write and read"
    {rst_n} "reset port" resets
    {scan_* test_mode} "scan ports" "scan chains"
    {lum_*/*} "L5 luminance registers" "lane outputs"
    {lum_* cnt_*} "output ports" "lane outputs"
    {data_l1*/* valid_l1*/* sof_l1*/* eof_l1*/* sol_l1*/* eol_l1*/*} "L1 pixel registers" "west inputs"
    {last_beat*/* last_line*/* delta_min*/* dark_max*/* table_write*/* table_index*/* table_entry*/* u_config_gate.*}
        "settings registers" "table write and read"
    {u_table.*} "table entries" "table write and read"
    {g_pixel*.base_l3* g_pixel*.slope_l3* g_pixel*.offset_l3*} "L3 entry registers" "table write and read"
    {g_pixel*.code_l2* g_pixel*.segment*} "L2 segment registers" converter
    {g_pixel*.luminance*} "L4 luminance registers" converter
    {marker_delay*} "L2 to L4 markers" converter
    {u_classify.*} "L5 classification" classifier
    {u_geometry.*} "L2 geometry" "cell counts with their SRAM"
    {u_cells.u_ram.u_macro/*} "lane SRAM" "cell counts with their SRAM"
    {u_cells.captured*} "SRAM capture" "cell counts with their SRAM"
    {u_cells.stored_* u_cells.u_stored_gate.*} "held SRAM word" "cell counts with their SRAM"
    {u_cells.line_*} "L6 line counts" "cell counts with their SRAM"
    {u_cells.total_* u_cells.write_column* u_cells.u_total_gate.*} "L7 totals" "cell counts with their SRAM"
    {u_cells.cnt_* u_cells.u_count_gate.*} "L8 count registers" "lane outputs"
    {u_cells.*} "cell control" "cell counts with their SRAM"
    {spare_*} "spare cells" "spare cells"
}
set top_units {
    {in_*} "pixel ports" "west inputs"
    {u_lane*/pix_*} "lane pixel pins" "west inputs"
    {u_lane*/cfg_*} "lane configuration pins" "register block and crossings"
    {u_lane*/rst_n} "lane reset pins" resets
    {u_lane*/scan_*} "lane scan pins" "scan chains"
    {u_lane*/lum_* u_lane*/cnt_*} "lane output pins" "lane sums"
    {rst_n presetn} "reset ports" resets
    {scan_* test_mode} "scan ports" "scan chains"
    {paddr* psel penable pwrite pwdata* prdata* pready pslverr} "APB ports" "register block and crossings"
    {out_*/*} "east output registers" "east outputs"
    {out_* rec_*} "east output ports" "east outputs"
    {u_measure.in_* u_measure.open*/* u_measure.measure*/* u_measure.done*} "T1 lane registers and frame state" "lane sums"
    {u_measure.u_window.row* u_measure.u_window.column* u_measure.u_window.sum_*} "T2 cell sums" "lane sums"
    {u_measure.u_window.*} "T3 integrals and window sums" "window array"
    {u_measure.u_ring.g_bank*.u_ram.u_macro/A_DIN* u_measure.u_ring.g_bank*.u_ram.u_macro/A_BM*}
        "ring SRAM data pins" "ring writes"
    {u_measure.u_ring.g_bank*.buffer_* u_measure.u_ring.g_bank*.u_buffer_gate.*} "ring write buffers" "ring writes"
    {u_measure.u_ring.g_bank*.u_ram.u_macro/*} "ring SRAM" "ring reads and crossbar"
    {u_measure.u_ring.g_bank*.ram_*} "ring port registers" "ring reads and crossbar"
    {u_measure.u_ring.g_bank*.capture_data*} "ring capture" "ring reads and crossbar"
    {u_measure.u_ring.g_bank*} "ring holding and read tracking" "ring reads and crossbar"
    {u_measure.u_ring.u_fetch.*} "read scheduler" "ring reads and crossbar"
    {u_measure.u_ring.u_queue.*} "operand queue" "ring reads and crossbar"
    {u_measure.u_ring.*} "crossbar and operands" "ring reads and crossbar"
    {u_measure.u_max_*} "running maxima" "running maximum"
    {u_measure.u_flash.rec_* u_measure.u_flash.u_port_gate.*} "T7 record port" "flash unit"
    {u_measure.u_flash.count_* u_measure.u_flash.group_count* u_measure.u_flash.u_count_gate.*} "T6 flash count" "flash unit"
    {u_measure.u_flash.*} "T5 flash rule and history" "flash unit"
    {u_regs.*} "register block" "register block and crossings"
    {u_apb.*} "APB slave" "register block and crossings"
    {u_sync_reset_*} "reset synchronizers" resets
    {spare_*} "spare cells" "spare cells"
    {_*_/*} "unnamed gates" ""
    {lane_diode_*/* ANTENNA_*/*} "antenna diodes" ""
}

# A lane's pins in the flat design go by the lane's own names.
proc unit_of {name} {
    set table [expr {$::level eq "fal_lane" ? $::lane_units : $::top_units}]
    set label ""
    if {$::level eq "flat" && [regexp {^u_lane[0-3]/(.*)$} $name -> inside]} {
        set table $::lane_units
        set name $inside
        set label "lane "
    }
    foreach {patterns unit class} $table {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return [list "$label$unit" [expr {$class eq "" || [string match "lane *" $class] ? $class : "$label$class"}]]
            }
        }
    }
    return {}
}

proc endpoint_class {end start_unit end_class} {
    if {[$end check_role] in {recovery removal}} { return resets }
    if {$start_unit in {"reset port" "reset ports" "reset synchronizers" "lane reset port"}} { return resets }
    set pin [get_full_name [$end pin]]
    if {[regexp {/SC[DE]$} $pin]} {
        return [expr {[regexp {^u_lane[0-3]/} $pin] ? "lane scan chains" : "scan chains"}]
    }
    if {[$end path_group_name] eq "path delay"} {
        return [expr {$start_unit eq "reset ports" ? "resets" : "register block and crossings"}]
    }
    return $end_class
}

# path details
# Launch is the clock-to-output of the first register or macro, or the
# input delay of a port. Logic depth counts the cells after it, and fanout
# is the largest number of leaf loads of a net on the path.
proc launch_time {first} {
    set arrival [sta::time_sta_ui [$first arrival]]
    set pin [$first pin]
    if {[$pin is_top_level_port]} { return $arrival }
    foreach name {CLK A_CLK clk} {
        set clock_pin [[$pin instance] find_pin $name]
        if {$clock_pin ne "NULL"} break
    }
    if {$clock_pin eq "NULL"} {
        fault "no clock pin on [get_full_name [$pin instance]]"
        return 0.0
    }
    with_output_to_variable text { report_arrival -digits 6 $clock_pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fault "no clock arrival read at [get_full_name $clock_pin]"
        return 0.0
    }
    expr {$arrival - ($::delay eq "max" ? $late : $early)}
}

proc path_details {end} {
    set points [$end points]
    set first [[lindex $points 0] pin]
    set launch_cell ""
    if {![$first is_top_level_port]} {
        set launch_cell [get_property [$first instance] ref_name]
    }
    set launch [launch_time [lindex $points 0]]
    set cells 0.0
    set wires 0.0
    set depth 0
    set fanout 0
    set previous [sta::time_sta_ui [[lindex $points 0] arrival]]
    foreach point $points {
        set pin [$point pin]
        set arrival [sta::time_sta_ui [$point arrival]]
        if {$point ne [lindex $points 0]} {
            if {[$pin is_driver]} {
                set cells [expr {$cells + $arrival - $previous}]
                incr depth
            } else {
                set wires [expr {$wires + $arrival - $previous}]
            }
        }
        set previous $arrival
        if {[$pin is_driver]} {
            set loads 0
            set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
            set connected [$net connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
            }
            $connected finish
            set fanout [expr {max($fanout, $loads)}]
        }
    }
    set end_cell [expr {[[$end pin] is_top_level_port] ? "" : [get_property [[$end pin] instance] ref_name]}]
    set macro_launch [expr {[string match RM_* $launch_cell] ? [format %.3f $launch] : "-"}]
    set macro_check [expr {[string match RM_* $end_cell] ? [ns [$end margin]] : "-"}]
    list [ns [$end slack]] [format %.3f $launch] $depth [format %.3f $cells] [format %.3f $wires] $fanout \
        $macro_launch $macro_check [ns [$end margin]] [ns [$end clk_skew]] \
        [get_full_name $first] [get_full_name [$end pin]]
}
set detail_header [list slack launch depth cell_delay wire_delay fanout macro_clock_to_output macro_check \
    end_check clock_skew start end]

proc write_table {file header rows} {
    puts $file [join $header "\t"]
    foreach row $rows {
        puts $file [join $row "\t"]
    }
}

# every endpoint with its worst path
set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
set worst {}
foreach end $ends {
    if {[$end is_unconstrained]} continue
    set pin [get_full_name [$end pin]]
    if {![dict exists $worst $pin] || [$end slack] < [[dict get $worst $pin] slack]} {
        dict set worst $pin $end
    }
}
lappend summary endpoints_timed [dict size $worst] endpoints [sta::endpoint_count]

# classes
set rows {}
set class_worst {}
set total_tns 0.0
set total_failing 0
dict for {pin end} $worst {
    set start [get_full_name [[$end startpoint] pin]]
    set start_unit [lindex [unit_of $start] 0]
    if {$start_unit eq ""} {
        fault "startpoint $start of $pin is in no unit"
        continue
    }
    lassign [unit_of $pin] end_unit end_class
    set class [endpoint_class $end $start_unit $end_class]
    if {$end_unit eq "" || $class eq ""} {
        fault "endpoint $pin ([$end check_role], [$end path_group_name]) is in no class"
        continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    set key [list $class $start_unit $end_unit]
    if {![dict exists $rows $key]} {
        dict set rows $key [list $slack 0.0 0 0]
    }
    lassign [dict get $rows $key] row_worst row_tns row_failing row_count
    set row_worst [expr {min($row_worst, $slack)}]
    if {$slack < 0} {
        set row_tns [expr {$row_tns + $slack}]
        incr row_failing
        set total_tns [expr {$total_tns + $slack}]
        incr total_failing
    }
    dict set rows $key [list $row_worst $row_tns $row_failing [incr row_count]]
    if {![dict exists $class_worst $class] || [$end slack] < [[dict get $class_worst $class] slack]} {
        dict set class_worst $class $end
    }
}
if {[llength $faults]} finish

# The table must add up to the timer's own totals.
set timer_tns [sta::total_negative_slack -$delay]
if {abs($timer_tns - $total_tns) > 0.01} {
    fault [format "classes add up to a TNS of %.3f ns, the timer gives %.3f ns" $total_tns $timer_tns]
}
set timer_failing [sta::endpoint_violation_count $delay]
if {$timer_failing != $total_failing} {
    fault "classes hold $total_failing failing endpoints, the timer counts $timer_failing"
}
lappend summary ${check}_wns_ns [format %.3f [sta::worst_slack -$delay]] ${check}_tns_ns [format %.3f $timer_tns] \
    ${check}_failing_endpoints $timer_failing

set table {}
foreach key [lsort [dict keys $rows]] {
    lassign [dict get $rows $key] row_worst row_tns row_failing row_count
    lappend table [concat $key [format %.3f $row_worst] [format %.3f $row_tns] $row_failing $row_count]
}
set file [open $prefix.classes.txt w]
write_table $file {class start_unit end_unit worst_slack tns failing endpoints} $table
close $file

set table {}
set paths [open $prefix.paths.rpt w]
foreach class [lsort [dict keys $class_worst]] {
    set end [dict get $class_worst $class]
    lappend table [concat [list $class] [path_details $end]]
    with_output_to_variable text {
        report_checks -path_delay $delay -from [[$end startpoint] pin] -to [$end pin] \
            -fields {fanout cap slew} -format full_clock_expanded
    }
    puts $paths "class $class\n$text"
}
close $paths
set file [open $prefix.worst.txt w]
write_table $file [concat class $detail_header] $table
close $file

# bounded paths
# The set_max_delay bounds stay at the locked 8.5 ns, one core period of
# release 2.0, so each bounded path is also given against 6.73 ns.
set table {}
dict for {pin end} $worst {
    if {[$end path_group_name] ne "path delay"} continue
    set margin_8_5 [sta::time_sta_ui [$end slack]]
    lappend table [list [get_full_name [[$end startpoint] pin]] $pin [ns [$end data_arrival_time]] \
        [format %.3f $margin_8_5] [format %.3f [expr {$margin_8_5 - (8.5 - 6.73)}]]]
}
set table [lsort -real -index 3 $table]
set file [open $prefix.bounded.txt w]
write_table $file {start end arrival slack_at_8.5 slack_at_6.73} $table
close $file

# pipeline stages
# Each stage is the worst path from its registers to the next stage's. In
# the flat design a lane's names take the lanes' prefix. A pattern names
# cells unless it says port: or pin:.
set lane_stages {
    "L1 to L2 segment" {data_l1*} {g_pixel*.code_l2* g_pixel*.segment*}
    "table to L2 segment" {u_table.*} {g_pixel*.segment*}
    "L2 to L3 entry" {g_pixel*.code_l2* g_pixel*.segment*} {g_pixel*.base_l3* g_pixel*.slope_l3* g_pixel*.offset_l3*}
    "table to L3 entry" {u_table.*} {g_pixel*.base_l3* g_pixel*.slope_l3* g_pixel*.offset_l3*}
    "L3 to L4 luminance" {g_pixel*.base_l3* g_pixel*.slope_l3* g_pixel*.offset_l3*} {g_pixel*.luminance*}
    "L4 to L5 luminance outputs" {g_pixel*.luminance* marker_delay*} {lum_*}
    "L4 to L5 classification" {g_pixel*.luminance*} {u_classify.*}
    "settings to L5 classification" {delta_min* dark_max*} {u_classify.*}
    "L1 to L2 geometry" {valid_l1* sof_l1* eof_l1* sol_l1* eol_l1*} {u_geometry.*}
    "L2 geometry loop" {u_geometry.*} {u_geometry.*}
    "L2 geometry to L3" {u_geometry.*} {u_cells.*}
    "L5 classification to L6 line counts" {u_classify.* u_cells.count_l5* u_cells.restart_l5*} {u_cells.line_*}
    "L6 to L7 totals" {u_cells.line_* u_cells.done_l6* u_cells.add_stored_l6* u_cells.column_l6*}
        {u_cells.total_* u_cells.write_column* u_cells.u_total_gate.*}
    "held word to L7 totals" {u_cells.stored_*} {u_cells.total_*}
    "L7 to L8 count registers" {u_cells.total_* u_cells.send*} {u_cells.cnt_* u_cells.u_count_gate.*}
    "frame tokens L3 to L8" {u_cells.start_delay* u_cells.end_delay* u_cells.error_delay*}
        {u_cells.start_delay* u_cells.end_delay* u_cells.error_delay* u_cells.cnt_*}
    "SRAM request" {u_cells.*} {u_cells.u_ram.u_macro}
    "SRAM read to capture" {u_cells.u_ram.u_macro} {u_cells.captured*}
    "capture to held word" {u_cells.captured*} {u_cells.stored_* u_cells.u_stored_gate.*}
}
set top_stages {
    "T1 to T2 cell sums" {u_measure.in_*} {u_measure.u_window.sum_*}
    "T1 frame state" {u_measure.in_* u_measure.open* u_measure.measure*}
        {u_measure.open* u_measure.measure* u_measure.done* u_measure.u_window.row* u_measure.u_window.column*
         u_measure.u_window.sum_valid*}
    "T2 to T3 integrals and window sums" {u_measure.u_window.*}
        {u_measure.u_window.write_data* u_measure.u_window.window_area* u_measure.u_window.prefix_*}
    "queue head to T3" {u_measure.u_ring.u_queue.*} {u_measure.u_window.*}
    "T3 to T4 running maxima" {u_measure.u_window.*} {u_measure.u_max_*}
    "T4 running maximum loop" {u_measure.u_max_*} {u_measure.u_max_*}
    "T4 to T5 flash rule" {u_measure.u_max_* u_measure.done* u_measure.u_flash.* u_regs.*}
        {u_measure.u_flash.record_* u_measure.u_flash.stored* u_measure.u_flash.open* u_measure.u_flash.history*
         u_measure.u_flash.frame* u_measure.u_flash.u_history_gate.* u_measure.u_flash.u_record_gate.*}
    "T5 to T6 flash count" {u_measure.u_flash.* u_regs.*}
        {u_measure.u_flash.count_* u_measure.u_flash.group_count* u_measure.u_flash.u_count_gate.*}
    "T6 to T7 record" {u_measure.u_flash.*} {u_measure.u_flash.rec_* u_measure.u_flash.u_port_gate.*}
    "T7 to record ports" {u_measure.u_flash.rec_*} {port:rec_*}
    "east output registers to ports" {out_*} {port:out_*}
    "window sums to ring write buffers" {u_measure.u_window.*}
        {u_measure.u_ring.g_bank*.buffer_* u_measure.u_ring.g_bank*.u_buffer_gate.*}
    "read scheduler to ring port registers" {u_measure.u_ring.u_fetch.*} {u_measure.u_ring.g_bank*.ram_*}
    "ring port registers and buffers to SRAM" {u_measure.u_ring.g_bank*.ram_* u_measure.u_ring.g_bank*.buffer_*}
        {u_measure.u_ring.g_bank*.u_ram.u_macro}
    "ring SRAM read to capture" {u_measure.u_ring.g_bank*.u_ram.u_macro} {u_measure.u_ring.g_bank*.capture_data*}
    "ring capture to holding" {u_measure.u_ring.g_bank*.capture_data*}
        {u_measure.u_ring.g_bank*.hold_data* u_measure.u_ring.g_bank*.u_hold_gate.*}
    "holding to crossbar operands" {u_measure.u_ring.*}
        {u_measure.u_ring.above* u_measure.u_ring.upper* u_measure.u_ring.left* u_measure.u_ring.corner*
         u_measure.u_ring.u_first_gate.* u_measure.u_ring.u_second_gate.*}
    "operands to queue" {u_measure.u_ring.*} {u_measure.u_ring.u_queue.*}
}
set top_alone_stages {
    "west ports to lane pins" {port:in_*} {pin:u_lane*/pix_*}
    "register block to lane pins" {u_regs.*} {pin:u_lane*/cfg_*}
    "lane luminance pins to east output registers" {pin:u_lane*/lum_*} {out_*}
    "lane count pins to T1" {pin:u_lane*/cnt_*} {u_measure.in_*}
}
set flat_stages {
    "west ports to lane L1" {port:in_*} {u_lane*/data_l1* u_lane*/valid_l1* u_lane*/sof_l1* u_lane*/eof_l1*
                                         u_lane*/sol_l1* u_lane*/eol_l1*}
    "register block to lane settings" {u_regs.*} {u_lane*/last_beat* u_lane*/last_line* u_lane*/delta_min*
        u_lane*/dark_max* u_lane*/table_write* u_lane*/table_index* u_lane*/table_entry* u_lane*/u_config_gate.*}
    "lane L5 to east output registers" {u_lane*/lum_*} {out_*}
    "lane L8 to T1" {u_lane*/u_cells.cnt_*} {u_measure.in_*}
}

proc stage_objects {patterns lane_prefix} {
    set objects {}
    foreach pattern $patterns {
        if {[regexp {^port:(.*)$} $pattern -> name]} {
            set found [get_ports -quiet $name]
        } elseif {[regexp {^pin:(.*)$} $pattern -> name]} {
            set found [get_pins -quiet $name]
        } else {
            set found [get_cells -quiet $lane_prefix$pattern]
        }
        if {$found eq ""} {
            fault "stage pattern $lane_prefix$pattern names nothing"
        }
        lappend objects {*}$found
    }
    return $objects
}

# Stages are a matter of the period, so only the setup runs time them.
set stages {}
if {$check eq "setup" && $level in {fal_lane flat}} {
    foreach {name from to} $lane_stages {
        lappend stages "lane $name" $from $to [expr {$level eq "flat" ? "u_lane*/" : ""}]
    }
}
if {$check eq "setup" && $level in {fal_top flat}} {
    foreach {name from to} $top_stages { lappend stages $name $from $to "" }
}
if {$check eq "setup" && $level eq "fal_top"} {
    foreach {name from to} $top_alone_stages { lappend stages $name $from $to "" }
}
if {$check eq "setup" && $level eq "flat"} {
    foreach {name from to} $flat_stages { lappend stages $name $from $to "" }
}
proc add_stage {name end} {
    set details [path_details $end]
    lappend ::stage_table [concat [list $name [format %.3f [expr {$::period - [lindex $details 0]}]]] $details]
    with_output_to_variable text {
        report_checks -path_delay $::delay -from [[$end startpoint] pin] -to [$end pin] \
            -fields {fanout cap slew} -format full_clock_expanded
    }
    puts $::stage_paths "stage $name\n$text"
}

proc worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

if {$check eq "setup"} {
    set stage_table {}
    set stage_paths [open $prefix.stages.rpt w]
    foreach {name from to lane_prefix} $stages {
        set end [worst_end [find_timing_paths -path_delay $delay -from [stage_objects $from $lane_prefix] \
                                -to [stage_objects $to $lane_prefix] -group_path_count 1 -endpoint_path_count 1]]
        if {$end eq ""} {
            fault "no path for stage $name"
        } else {
            add_stage $name $end
        }
    }

    # running maximum, each register to itself
    if {$level in {fal_top flat}} {
        set loop ""
        foreach cell [get_cells u_measure.u_max_*.max_area*] {
            set end [worst_end [find_timing_paths -path_delay $delay -from $cell -to $cell]]
            if {$end ne "" && ($loop eq "" || [$end slack] < [$loop slack])} { set loop $end }
        }
        if {$loop eq ""} {
            fault "no path from a running maximum register to itself"
        } else {
            add_stage "T4 running maximum, register to itself" $loop
        }
    }
    close $stage_paths
    set file [open $prefix.stages.txt w]
    write_table $file [concat stage period_needed $detail_header] $stage_table
    close $file
}

# clock arrival at the registers
# Each register's arrival is taken midway between early and late, so the
# derates do not count as skew. Macros and lanes are groups of their own.
set groups {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {$cell eq "fal_lane"} continue
        set group [expr {[string match RM_* $cell] ? "${name}_macros" : "${name}_registers"}]
        if {$level eq "flat" && [string match u_lane* [get_full_name $pin]]} {
            set group lane_$group
        }
        dict lappend groups $group $pin
    }
}
if {$level eq "fal_top"} {
    foreach lane $lanes { dict lappend groups clk_lane_pins [get_pins $lane/clk] }
}
set table {}
dict for {group pins} $groups {
    set clock [expr {[string match *pclk* $group] ? "pclk" : "clk"}]
    set middles {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -digits 4 $pin }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend middles [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $middles] != [llength $pins]} {
        fault "clock arrival read at [llength $middles] of [llength $pins] pins of $group"
        continue
    }
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set clock_period [expr {$clock eq "pclk" && $mode eq "func" ? 20.0 : $period}]
    lappend table [list $group [llength $pins] [format %.3f $low] [format %.3f $high] [format %.3f $mean] \
        [format %.3f [expr {$high - $low}]] [format %.1f [expr {100.0 * $mean / $clock_period}]] \
        [format %.1f [expr {100.0 * ($high - $low) / $clock_period}]]]
}
set file [open $prefix.clock.txt w]
write_table $file {group pins earliest latest mean spread mean_pct_of_period spread_pct_of_period} $table
close $file

finish
