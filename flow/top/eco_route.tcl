# Metal-only ECO, second step: the touched nets routed with every other wire held

# A scratch session on the edited DEF. Every net but the touched ones
# becomes special, its wires turned into fixed shapes, so that the router
# can neither move nor reroute them. Only the touched nets' wiring is taken
# from the DEF that this session writes.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results $::env(RESULTS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block_name $::env(HARDENED) {
    read_lef build/$block_name/final/$block_name.lef
}
read_def $::env(DESIGN_IN)
set block [ord::get_db_block]
set top_layer $::env(ECO_TOP_LAYER)

# touched nets
set list [open $results/eco_touched.txt]
set touched [split [string trim [read $list]] \n]
close $list
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no touched net $name" }
    if {[$net getWire] ne "NULL"} { error "eco: touched net $name still has wire" }
    set is_touched($name) 1
}

# held nets
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[info exists is_touched([$net getName])] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as $boxes fixed shapes, [llength $touched] nets to route"

# route on the lower layers only
# The session has no timing, which the global router reports as an error.
allow_message GRT-0300
# The router names the LEF rules that it leaves to the kit's deck.
allow_message DRT-9890
set_routing_layers -signal Metal1-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
    -output_drc $results/reports/eco_route.drc.rpt -verbose 1
detailed_route -check_only -output_drc $results/reports/eco_route.check.rpt
end_checks_now route_violations

# Only the touched nets' wiring is written. The held nets' fixed shapes go,
# since a DEF path can't draw a patch that is odd in both directions.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $results/6_2_route.def
