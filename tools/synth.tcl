# Synthesis of one level, with settings as key and value words

set options [dict merge {macros {} hardened {} resets {} threads 4} $argv]
foreach key {level out sdc rtl} {
    if {![dict exists $options $key]} { error "synth.tcl: no $key given" }
}
set level [dict get $options level]
set out [dict get $options out]
file mkdir $out

# The cells' views come from the kit's flow platform, as sign-off reads them,
# and the SRAMs' from the kit itself.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# libraries, slow corner
# The standard cells come first, because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# hardened levels and macros
set blackboxes {}
foreach block [dict get $options hardened] {
    set view build/$block/final/$block
    if {[file exists ${view}_slow.lib] && [file exists $view.lef]} {
        read_liberty ${view}_slow.lib
        read_lef $view.lef
    } else {
        puts "synth.tcl: no views of $block yet, taken as a black box"
        lappend blackboxes $block
    }
}
foreach macro [dict get $options macros] {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
    read_lef $sram/lef/$macro.lef
}

# cells
# Scan flops stay out so that every register takes a plain flop, which the
# scan swap after the floorplan replaces. Clock gates come only from the RTL.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}

# sources
set read_options [list -top $level]
foreach box $blackboxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}[dict get $options rtl]

# registers
# Registers keep the names and polarity of the source, also where they are
# constant or equal from reset on, so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
if {[llength [dict get $options resets]]} { set_reset_inputs [dict get $options resets] }
set_thread_count [dict get $options threads]

# constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# clock gates
# The instantiated gates stay as placed, an always-open one too.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

# Mapping puts a price on switching (-power 1). At 6.73 ns it took the lane
# from 11.877 to 11.626 mW at sign-off's workload, and the ECO's sizing keeps
# its setup at +0.197 ns (record 029).
synthesize -power 1 -stages $out/stages

# results
write_netlist $out/1_synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 20 > $out/synth_timing.txt

# counts
set total 0
set buffers 0
set ties 0
set registers 0
set clock_gates 0
set macros 0
set logic_area 0.0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} { set area 0.0 }
    incr total
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set logic_area [expr {$logic_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[string match sg13g2_slgcp* $master]} {
        incr clock_gates
    } elseif {[regexp {^sg13g2_(s?dfr|sdfbb|dl)} $master]} {
        incr registers
    }
}
set summary [open $out/synth_counts.txt w]
puts $summary "level $level"
puts $summary "cells $total"
puts $summary "logic_cells [expr {$total - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "registers $registers"
puts $summary "clock_gates $clock_gates"
puts $summary "macros $macros"
puts $summary "stdcell_area_um2 [format %.1f $logic_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "instantiated_clock_gates [llength $gates]"
close $summary
