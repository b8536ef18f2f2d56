# Timing scenes of repair: both modes at the slow and the fast corner

# The session was opened at the slow corner. The fast views come on top, and
# setup and hold are then repaired in all four scenes at once, the shift
# mode's scan paths included, which the functional constraints cut by case
# analysis. Views and reports for sign-off keep one corner a session.
set shift_sdc [string map {_func.sdc _shift.sdc} $::env(SDC)]
set slow_views [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_views [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    lappend slow_views $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    lappend fast_views $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach block $hardened {
    lappend slow_views build/$block/final/${block}_slow.lib
    lappend fast_views build/$block/final/${block}_fast.lib
}
# Each scene names its own libraries, so that the cells of both corners may
# share their names.
allow_message STA-9719
foreach view $fast_views {
    read_liberty $view
}

# modes and scenes
# The constraints that the session opened with, which have no mode, give way
# to the two modes. Each mode has its scenes before its constraints are read,
# since after the clock tree the port budgets follow the clock arrival in
# every scene; the constraints are read again once the tree is built.
allow_message STA-3451
# Reading a mode that has two scenes is told once each time; the budgets
# still come from the arrivals in every scene.
allow_message STA-1556
set_mode func
set_mode shift
define_scene func_slow -mode func -liberty $slow_views
define_scene func_fast -mode func -liberty $fast_views
define_scene shift_slow -mode shift -liberty $slow_views
define_scene shift_fast -mode shift -liberty $fast_views

proc read_modes {} {
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift $::shift_sdc
}
read_modes

# hold into macros
# On global routes, hold at the SRAM's inputs reads about 0.08 ns better
# than at sign-off (fast corner, minimum RC): 0.1 ns kept in hand there left
# 0.024 ns. Repair stages call this to add the difference to the hold
# uncertainty at the macros' clock pins, in both modes, and to take it off
# again (none) before the reports.
proc macro_hold_uncertainty {uncertainty} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter {is_register_clock==1}]
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        if {$uncertainty eq "none"} {
            unset_clock_uncertainty -hold $pins
        } else {
            set_clock_uncertainty -hold $uncertainty $pins
        }
    }
    puts "hold uncertainty $uncertainty at [llength $pins] macro clock pins"
}
