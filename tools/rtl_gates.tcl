# Bit-level form of a level's RTL for the proof against another release's RTL

set options [dict merge {macros {} blackboxes {} threads 4} $argv]
foreach key {level out rtl} {
    if {![dict exists $options $key]} { error "rtl_gates.tcl: no $key given" }
}

# libraries, slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [dict get $options macros] {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# sources
# A paired comparison also visits states that the design never reaches, such
# as a segment index past the end of the conversion table. Values that the
# language leaves open are therefore fixed as the design is read, in the same
# way for both releases, or the golden's open bits would leave the proof
# without an answer.
set read_options [list -top [dict get $options level] -undefined fixed]
foreach box [dict get $options blackboxes] { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}[dict get $options rtl]

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count [dict get $options threads]

# clock gates
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

# The form is taken where the words are cut into bits, ahead of the
# bit-level optimisation and the mapping to cells.
synthesize -dump blast=[dict get $options out] -stop_after blast
