# FORMAT-TABLE PINS
# The format table's pins stand on M4 at the macros' inner edges, 144 nm apart, and a global route
# that reaches one over its macro on M6 must drop to M4 between its neighbours. M5 and M6 over both
# macros are closed to the global router, so that its routes reach the pins along the pin channel.
set chip [ord::get_db_block]
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] ni $level_macros} continue
    set box [$inst getBBox]
    foreach layer_name {M5 M6} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lappend guide_obstructions [odb::dbObstruction_create $chip $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "route: [llength $guide_obstructions] global-route obstructions over the format table"
