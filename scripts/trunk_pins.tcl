# TRUNK WIRE AT THE LOADS' PINS
# A report, not a check: it splits the trunk nets' wire off the trunk layers among the pins of those
# nets, each piece going to the pin nearest its middle, and sums it by how far the pin's M1 bar lies
# from the upright M3 and M5 tracks and by whether the net's M5 run ends over the pin. Run it with
# BLOCK and ODB set; a database without trunk wire stops it.
source flow/kit.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
read_db $::env(ODB)
set chip [ord::get_db_block]
set tech [ord::get_db_tech]
set grids [lmap layer {M3 M5} { $chip findTrackGrid [$tech findLayer $layer] }]

proc track_offset {grid x} {
    lassign [$grid getGridPatternX 0] origin count step
    set rest [expr {($x - $origin) % $step}]
    return [expr {min($rest, $step - $rest)}]
}

# Wire pieces of a net as {layer x0 y0 x1 y1}.
proc pieces {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set result {}
    set layer ""
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set last [$wire getCoord [$decoder getJunctionValue]]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} { lappend result [list $layer {*}$last {*}$point] }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $result
}

set total 0
set off 0
set classes [dict create]
foreach net [$chip getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set at [dict create]
    set m5_runs {}
    foreach piece [pieces $net] {
        lassign $piece layer x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        incr total $length
        if {$layer eq [lindex $trunk_layers 0]} { lappend m5_runs [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] }
        if {$layer in $trunk_layers} continue
        incr off $length
        set mid_x [expr {($x0 + $x1) / 2}]
        set mid_y [expr {($y0 + $y1) / 2}]
        set nearest ""
        set distance 0
        foreach pin $pins {
            set d [expr {abs([lindex $pin 1] - $mid_x) + abs([lindex $pin 2] - $mid_y)}]
            if {$nearest eq "" || $d < $distance} { set nearest [lindex $pin 0]; set distance $d }
        }
        dict incr at $nearest $length
    }
    foreach pin $pins {
        lassign $pin iterm pin_x pin_y
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        # The bar: the pin's tallest M1 shape.
        set bar {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getRoutingLevel] != 1} continue
                set height [expr {[$shape yMax] - [$shape yMin]}]
                if {$bar eq "" || $height > [lindex $bar 0]} { set bar [list $height [expr {([$shape xMin] + [$shape xMax]) / 2}]] }
            }
        }
        set bar_x [lindex $bar 1]
        if {[$inst getOrient] in {MY R180}} { set bar_x [expr {[[$inst getMaster] getWidth] - $bar_x}] }
        set bar_x [expr {[lindex [$inst getLocation] 0] + $bar_x}]
        set offset 0
        foreach grid $grids { incr offset [track_offset $grid $bar_x] }
        set on_tracks [expr {$offset <= 6 ? "on the tracks" : "off the tracks"}]
        # The net's M5 run nearest the pin, among those that reach within 0.6 um of its row.
        set run_dx ""
        foreach run $m5_runs {
            lassign $run x lo hi
            if {$pin_y < $lo - 600 || $pin_y > $hi + 600} continue
            if {$run_dx eq "" || abs($x - $bar_x) < $run_dx} { set run_dx [expr {abs($x - $bar_x)}] }
        }
        set over [expr {$run_dx ne "" && $run_dx < 60 ? "M5 over the pin" : "M5 beside the pin"}]
        set cost [expr {[dict exists $at $iterm] ? [dict get $at $iterm] : 0}]
        foreach key [list "$on_tracks" "$over" "all buffers"] {
            dict incr classes "$key count" 1
            dict incr classes "$key wire" $cost
        }
    }
}
if {$total == 0} { error "trunk_pins: no trunk wire in $::env(ODB)" }
puts [format "trunk wire %.1f um, %.1f um off %s, share %.2f%%" [expr {$total / 1000.0}] [expr {$off / 1000.0}] [join $trunk_layers -] [expr {100.0 * ($total - $off) / $total}]]
foreach key {"on the tracks" "off the tracks" "M5 over the pin" "M5 beside the pin" "all buffers"} {
    if {![dict exists $classes "$key count"]} { puts [format "%-18s   0 buffer pins" $key]; continue }
    set count [dict get $classes "$key count"]
    set wire [dict get $classes "$key wire"]
    puts [format "%-18s %3d buffer pins, %6.1f um off the trunk layers at them, %.2f um a pin" $key $count [expr {$wire / 1000.0}] [expr {$wire / 1000.0 / $count}]]
}
