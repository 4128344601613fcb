# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps above, and the M6 straps as the block's supply pins.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# STRAPS BESIDE THE MACRO COLUMNS
# The rails of the pin channels and gaps end at the macro halos and were fed from one side only,
# so the macro clock buffers there saw 10 mV. A strap pair just outside each macro edge feeds the
# rail ends.
set chip [ord::get_db_block]
set core_left [expr {[[$chip getCoreArea] xMin] / 1000.0}]
set core_right [expr {[[$chip getCoreArea] xMax] / 1000.0}]
set macro_edges {}
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    set box [$inst getBBox]
    lappend macro_edges [list west [expr {[$box xMin] / 1000.0}]] [list east [expr {[$box xMax] / 1000.0}]]
}
set edge_straps {}
foreach edge [lsort -unique $macro_edges] {
    lassign $edge side x
    set strap_left [expr {$side eq "west" ? $x - 1.112 : $x + 0.8}]
    if {$strap_left < $core_left + 0.3 || $strap_left + 0.312 > $core_right - 0.3} continue
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10 -offset [expr {$strap_left - $core_left}] -number_of_straps 1
    lappend edge_straps $strap_left
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TILE BUFFER MACROS
# Each macro draws about 10 mA through its M4 supply stripes. M5 straps every 0.96 um across the
# macro drop onto every stripe, where the core straps every 5.4 um gave 3.3% of drop.
define_pdn_grid -name banks -macro -cells fakeregfile_32x46 -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 0.96 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# EDGE STRAPS CUT BACK
# The pairs beside the macro columns serve only the rows along the macros. Over the full height
# they took the M5 tracks that the ingress band needs, and global routing overflowed there, so
# below the macro rows their wires and vias are removed.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_bottom 1e12
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} { set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}] }
}
set cut_y [expr {$macro_bottom - round(2.16 * $dbu)}]
set cut_shapes 0
foreach net_name {VDD VSS} {
    foreach swire [[$chip findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] - [$box xMin] > $dbu} continue
            set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set on_edge_strap 0
            foreach strap_left $edge_straps {
                if {$middle_x > $strap_left - 0.01 && $middle_x < $strap_left + 0.322} { set on_edge_strap 1 }
            }
            if {!$on_edge_strap || [$box yMin] >= $cut_y} continue
            set is_strap [expr {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMax] > $cut_y}]
            if {$is_strap} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $cut_y [$box xMax] [$box yMax] [$box getWireShapeType]
            }
            odb::dbSBox_destroy $box
            incr cut_shapes
        }
    }
}
puts "power: [llength $edge_straps] strap pairs beside the macro columns, $cut_shapes shapes below the macro rows removed"
