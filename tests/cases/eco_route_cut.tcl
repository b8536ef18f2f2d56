# Routing obstructions on Metal2 to Metal4 over the pins of every net that
# the repair touched, so that the router can't reach them cleanly
set tech [$block getTech]
set blocked 0
foreach name [dict keys $touched] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        foreach layer {Metal2 Metal3 Metal4} {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] [expr {[$box xMax] + 200}] [expr {[$box yMax] + 200}]
        }
        incr blocked
    }
}
puts "eco case: $blocked pins of [dict size $touched] touched nets under obstructions"
