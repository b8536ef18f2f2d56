# Extracted wires of one routed level at the minimum or maximum RC corner

# settings from the make include
set rc_corner $::env(RC_CORNER)
set scale $::env(RC_SCALE)
set spef $::env(SPEF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {$rc_corner ni {min max} || ![string is double -strict $scale] || $scale <= 0} {
    error "RC corner '$rc_corner' with capacitance scale '$scale': give min or max and a positive scale"
}

read_db $::env(DESIGN_IN)

# via resistance
# The layout stages source the platform's wire values, which leave a tenth of
# the technology LEF's via resistance in the database. Extraction takes vias
# from the database, since the rules hold none, so the LEF's own values are
# set back here, as sign-off does.
set tech_lef $platform/lef/sg13g2_tech.lef
set file [open $tech_lef]
set layer ""
set cuts {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cuts $layer $ohms
    }
}
close $file
set tech [ord::get_db_tech]
foreach via {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $cuts $via] || [set tech_layer [$tech findLayer $via]] eq "NULL"} {
        error "no resistance for $via in $tech_lef or no such layer in the database"
    }
    $tech_layer setResistance [dict get $cuts $via]
}
puts "via resistance from the technology LEF: $cuts"

# extraction on the kit's nominal rules
define_process_corner -ext_model_index 0 $rc_corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir [file dirname $spef]
set nominal $spef.nominal
write_spef $nominal

# capacitance spread
# The kit's rules are nominal only. The corner is the nominal extraction
# with its capacitance scaled by the SPEF's capacitance unit, resistance
# left as it is, which is how sign-off makes its corners.
set file [open $nominal]
set text [read $file]
close $file
if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1 || [string first "\n*D_NET " $text] < 0} {
    error "$nominal has no capacitance unit of 1 PF or no net"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
file delete $nominal
puts "wrote $spef: RC corner $rc_corner, capacitance times $scale"
