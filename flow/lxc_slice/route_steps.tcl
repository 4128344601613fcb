source flow/lxc_slice/cts_steps.tcl

proc before_global_route {} {
    set chip [ord::get_db_block]
    split_tree_nets

    # TREE HELD IN PLACE
    # Legalisation after each repair moved tree buffers, and the incremental global route then took
    # their trunk nets onto M3 and M4, outside the trunk layers. The tree cells are held from here
    # to the end of the stage.
    foreach inst [$chip getInsts] {
        if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }

    # TRUNK TOPOLOGY
    # At the stock alpha of 0.3 the router's trees keep wire short, not paths. clknet_5_22_0_core_clk
    # reached its two far loads along 51 um of trunk that wound past every other load, and read
    # 42.9 ps of slew routed against 29.7 ps placed (run make_signoff_r12). At 0.8 its global route
    # reached them in 28 um, for 0.3% more wire over the block.
    foreach net [$chip getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            set_routing_alpha -net [get_nets [$net getName]] 0.8
        }
    }
}

# TRUNK GUIDES AT THE PINS
# The global router's guides below the trunk layers cover the whole routing cell (0.57 um square) at
# each pin of a trunk net, and the detailed router used them to reach the pin along M3 and M4 from a
# trunk run that passed up to half a cell away. Those guides are cut to each pin with 60 nm around
# it. In run slice_trunk_guides, detailed routing from the global routes of make_signoff_r11 so
# left 112.7 um of the trunk's wire off M5 and M6 instead of 158.6 um, with no router markers.
set trunk_guide_margin_nm 60

proc before_detailed_route {} {
    global trunk_layers trunk_guide_margin_nm
    set chip [ord::get_db_block]
    set tech [ord::get_db_tech]
    set margin [expr {round($trunk_guide_margin_nm * [$tech getDbUnitsPerMicron] / 1000.0)}]
    set trunk_level [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
    set cut 0
    set made 0
    foreach net [$chip getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] >= $trunk_level} continue
            set box [$guide getBox]
            set parts {}
            foreach pin $pins {
                set x_min [expr {max([$box xMin], [$pin xMin] - $margin)}]
                set y_min [expr {max([$box yMin], [$pin yMin] - $margin)}]
                set x_max [expr {min([$box xMax], [$pin xMax] + $margin)}]
                set y_max [expr {min([$box yMax], [$pin yMax] + $margin)}]
                if {$x_min < $x_max && $y_min < $y_max} { lappend parts [list $x_min $y_min $x_max $y_max] }
            }
            if {![llength $parts]} continue
            set via_layer [$guide getViaLayer]
            set congested [$guide isCongested]
            set to_term [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            incr cut
            foreach part $parts {
                set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$part] $congested]
                $new_guide setIsConnectedToTerm $to_term
                incr made
            }
        }
    }
    puts "route_steps: $cut trunk guides below [lindex $trunk_layers 0] cut to $made pin boxes"
}

# CHANNEL INPUT CHAINS
# Between a channel input and its first register stand an input buffer and the hold cells, each
# a net of its own. The ingress corner has no room for them beside their pins, so legalisation
# scatters them, and a weak hold cell then drives a long wire. The cells stay where they are, but
# their order along the chain is chosen afresh, so that each wire is driven by a cell that can
# carry its length. Reach is in um at the slow corner under the 60 ps limit.
set chain_reach_um {HB3* 7 HB2* 9 BUFx2_* 22 BUFx3_* 28 BUFx4* 35 BUF* 40}

proc reach {master} {
    global chain_reach_um
    foreach {pattern length} $chain_reach_um {
        if {[string match $pattern $master]} { return $length }
    }
    return 7
}

proc orders {cells} {
    if {[llength $cells] <= 1} { return [list $cells] }
    set result {}
    foreach cell $cells {
        foreach tail [orders [lsearch -all -inline -exact -not $cells $cell]] {
            lappend result [concat [list $cell] $tail]
        }
    }
    return $result
}

proc input_chains {} {
    set chains {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![string match ch_* [$bterm getName]]} continue
        set net [$bterm getNet]
        set nets [list $net]
        set cells {}
        set hold 0
        while {1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB)} $master]} break
            if {[string match HB* $master] || [string match hold* [$inst getName]]} { set hold 1 }
            lappend cells $inst
            set net [[$inst findITerm Y] getNet]
            lappend nets $net
        }
        if {$hold && [llength $cells] >= 2 && [llength $cells] <= 6} {
            lappend chains [list $bterm $cells $nets $loads]
        }
    }
    return $chains
}

proc reorder_input_chains {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set changed 0
    set chains [input_chains]
    foreach chain $chains {
        lassign $chain bterm cells nets loads
        set box [$bterm getBBox]
        set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [centre $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set end [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]

        # The port's driver is taken to reach 40 um. A chain whose wires are all within reach keeps
        # its order. Otherwise the order with the longest total wire among those within reach wins,
        # since a shorter chain loses hold, and with none within reach the smallest worst share.
        set current_worst 0.0
        set best {}
        set best_worst 0
        set best_total 0
        foreach order [concat [list $cells] [orders $cells]] {
            set worst 0.0
            set total 0.0
            set from $start
            set length_reach 40.0
            foreach inst [concat $order [list {}]] {
                set to [expr {$inst eq "" ? $end : [centre [$inst findITerm A]]}]
                set length [expr {double(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / $dbu}]
                set worst [expr {max($worst, $length / $length_reach)}]
                set total [expr {$total + $length}]
                if {$inst ne ""} {
                    set from [centre [$inst findITerm Y]]
                    set length_reach [reach [[$inst getMaster] getName]]
                }
            }
            if {$best eq ""} {
                set current_worst $worst
                if {$worst <= 1.0} break
            }
            set better [expr {$best eq "" || ($worst <= 1.0 ? ($best_worst > 1.0 || $total > $best_total) : $worst < $best_worst)}]
            if {$better} {
                set best $order
                set best_worst $worst
                set best_total $total
            }
        }
        if {$current_worst <= 1.0 || $best_worst >= $current_worst} continue
        if {$best eq $cells} continue

        # Port nets carry bus brackets, so nets are passed as objects, never as patterns.
        foreach inst $cells {
            foreach pin {A Y} {
                disconnect_pin [sta::find_net [[[$inst findITerm $pin] getNet] getName]] [get_pins [$inst getName]/$pin]
            }
        }
        set index 0
        foreach inst $best {
            connect_pin [sta::find_net [[lindex $nets $index] getName]] [get_pins [$inst getName]/A]
            incr index
            connect_pin [sta::find_net [[lindex $nets $index] getName]] [get_pins [$inst getName]/Y]
        }
        incr changed
    }
    puts "route_steps: $changed of [llength $chains] channel input chains reordered"
}

proc slew_violators {{limit_ps 60}} {
    set_max_transition $limit_ps [current_design]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set report [utl::redirectStringEnd]
    set_max_transition 60 [current_design]
    # The timer's net names carry bare bus brackets, where the database's names escape them, so
    # the nets are handed on as database objects.
    set nets {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "route_steps: no pin $name in the slew report" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        dict set nets [$db_net getName] $db_net
    }
    return [dict values $nets]
}

# LONG SIGNAL WIRES
# A net still over the slew limit that runs further than this gets one repeater halfway. The
# ch_wr_ready input wire is such a net: 90 um from its pin to the write-enable logic, where
# setup repair had taken out the repeaters that repair_design put in.
set repeater_span_um 40
set repeater_cell BUFx12f_ASAP7_75t_SL

proc add_repeaters {} {
    global repeater_span_um repeater_cell
    set chip [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    foreach net [slew_violators] {
        if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
        lassign [centre [$net getFirstOutput]] driver_x driver_y
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre $iterm] x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
        if {$loads == 0} continue
        set load_x [expr {$sum_x / $loads}]
        set load_y [expr {$sum_y / $loads}]
        if {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu) < $repeater_span_um} continue
        set location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
        insert_buffer -net [$net getName] -buffer_cell $repeater_cell -location $location \
            -buffer_name repeater -net_name repeater_net
        incr added
    }
    puts "route_steps: $added long-wire repeaters"
}

# Routed slews ran above the global-route estimate, so cells are moved from this slew on.
set move_limit_ps 54

proc move_chain_drivers {} {
    global move_limit_ps
    set chip [ord::get_db_block]
    set moves {}
    foreach net [slew_violators $move_limit_ps] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set source_net [[$inst findITerm A] getNet]
        if {[llength $loads] != 1 || $source_net eq "NULL"} continue
        set source [$source_net getFirstOutput]
        if {$source ne "NULL"} {
            set from [centre $source]
            set source_reach [reach [[[$source getInst] getMaster] getName]]
        } elseif {[llength [$source_net getBTerms]] == 1} {
            set box [[lindex [$source_net getBTerms] 0] getBBox]
            set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set source_reach 40.0
        } else {
            continue
        }
        set to [centre [lindex $loads 0]]
        set fraction [expr {double($source_reach) / ($source_reach + [reach $master])}]
        set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]) - [[$inst getMaster] getWidth] / 2)}]
        set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
        lappend moves [list $inst $x $y]
    }
    global_route -start_incremental
    foreach move $moves {
        lassign $move inst x y
        $inst setLocation $x $y
    }
    detailed_placement
    global_route -end_incremental
    puts "route_steps: [llength $moves] chain cells moved toward their loads"
}

proc after_timing_repair {} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    detailed_placement
    add_repeaters
    detailed_placement
    global_route -end_incremental

    # REMAINING SLEW, SETUP AND HOLD
    # The chains and the repeaters are kept out of these repairs: repair_design would size the hold
    # cells down and lose their delay, and setup repair took the repeaters out before.
    estimate_parasitics -global_routing
    set kept [get_cells -quiet repeater*]
    foreach chain [input_chains] {
        foreach net [lrange [lindex $chain 2] 1 end] { lappend kept [sta::find_net [$net getName]] }
    }
    set kept [concat $kept [get_nets -quiet -of_objects [get_cells -quiet repeater*]]]
    set_dont_touch $kept
    repair_design -slew_margin 0 -cap_margin 0
    repair_timing -setup -repair_tns 100 -max_passes 10
    repair_hold
    unset_dont_touch $kept
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental

    # CHAIN ORDER
    # A resizer step straight after these edits stopped with EST-0104 (inconsistent parasitics
    # state), so the next one comes only after a further incremental route.
    global_route -start_incremental
    detailed_placement
    reorder_input_chains
    detailed_placement
    global_route -end_incremental

    # CELLS MOVED TOWARD THEIR LOADS
    # Where a chain cell still drives past its reach, it is moved onto the line from its source to
    # its load, at the point that shares the length between the two wires by their drivers' reach.
    estimate_parasitics -global_routing
    move_chain_drivers

    # HOLD AFTER THE MOVES
    estimate_parasitics -global_routing
    repair_hold
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental

    # TREE RELEASED
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
    }
}
