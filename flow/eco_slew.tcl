source flow/corners.tcl
source flow/eco_route.tcl

# DATABASE, PARASITICS AND CONSTRAINTS
# The last step on the routed database. It starts from the final views that the steps before it
# wrote, with their extracted parasitics at both corners.
read_db $out_dir/6_final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock [join $trunk_layers -]
set_global_routing_layer_adjustment $signal_range [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
if {[info exists route_layer_adjustments]} {
    foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
}
set chip [ord::get_db_block]
set db [ord::get_db]

# TARGETS
# The routed slews that the route stage leaves over the limits are repaired at their drivers. A net
# whose wires stay keeps its extracted slew, which sign-off read the same to 0.1 ps in run
# slice_signoff_r5, so a net is taken up only near the specification's 60 ps for data and 40 ps for
# the clock tree. A repaired driver is judged on its present wires, and a resized one is routed
# again, so the repair aims lower.
set data_select_ps 59.0
set data_target_ps 57.0
set clock_select_ps 39.6
set clock_target_ps 39.4
# In run slice_signoff_r5 the slice's misses were five nets: the ch_wr_ready enable net, a BUFx24
# with 49 gates in a 5 by 9 um patch (69 ps at its far gates, 60 ps still with the largest
# SLVT buffer), three placement buffers and one register output (64 to 67 ps), and a clock-tree
# net whose ten leaf buffers spread 16 by 18 um (42.2 ps). At the top they were six BUFx2
# repeaters on long wires in the strip under the notch (up to 84 ps).

# NET SLEWS
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# The nets over their target, data nets from the timer's report and clock nets by their loads.
proc nets_over_target {} {
    global chip data_select_ps clock_select_ps
    set nets {}
    set_max_transition $data_select_ps [current_design]
    foreach corner {SS FF} {
        utl::redirectStringBegin
        report_check_types -max_slew -violators -corner $corner
        set report [utl::redirectStringEnd]
        # Names carry bus brackets, which the timer reads as patterns and the database escapes. A
        # name that neither finds stops the step, since it would leave a miss unrepaired unseen.
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
            set pattern [string map {[ \\[ ] \\]} $name]
            set pin [get_pins -quiet $pattern]
            if {$pin eq ""} { set pin [get_ports -quiet $pattern] }
            if {[llength $pin] != 1} { error "eco_slew: the slew report names $name, which the timer does not find" }
            set net_name [get_full_name [get_nets -of_objects $pin]]
            set net [$chip findNet $net_name]
            if {$net eq "NULL"} { set net [$chip findNet [string map {[ \\[ ] \\]} $net_name]] }
            if {$net eq "NULL"} { error "eco_slew: the database lacks the net $net_name of $name" }
            if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
            if {$net ni $nets} { lappend nets $net }
        }
    }
    set_max_transition 60 [current_design]
    foreach net [$chip getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        if {[worst_load_slew $net] > $clock_select_ps} { lappend nets $net }
    }
    return $nets
}

# CANDIDATE MASTERS
# The same cell in SLVT first, which keeps its outline and pins and needs no new wire; then larger
# buffers in the driver's own flavour and in SLVT. Other cells keep their size.
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

proc candidates {master_name} {
    global buffer_sizes db
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} { return {} }
    set names {}
    if {$flavour ne "SL"} { lappend names ${base}_ASAP7_75t_SL }
    set index [lsearch -exact $buffer_sizes $base]
    if {$index >= 0} {
        foreach size [lrange $buffer_sizes [expr {$index + 1}] end] {
            lappend names ${size}_ASAP7_75t_$flavour
            if {$flavour ne "SL"} { lappend names ${size}_ASAP7_75t_SL }
        }
    }
    return [lmap name $names { if {[$db findMaster $name] eq "NULL"} continue; set name }]
}

# A change stands only if the net meets its target and the driver keeps its hold and setup: hold
# no lower than the level's margin or than it was, setup no lower than 10 ps or than it was.
# A clock buffer moves the arrival of its whole branch, so the block's worst setup at SS and hold
# at FF may not fall below zero or below what they were.
proc acceptable {net target hold_before setup_before} {
    global hold_margin_ps block_setup block_hold reason
    # The block's slacks are asked first: asked after the pins' own, they once read 900 ps short
    # after a swap, and a full update gave the true figures.
    set worst_setup [sta::worst_slack -corner SS -max]
    set worst_hold [sta::worst_slack -corner FF -min]
    set pin [driver_pin $net]
    set slew [worst_load_slew $net]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set reason [format "slew %.1f ps, hold %.1f ps, setup %.1f ps, block %.1f / %.1f ps" $slew $hold $setup $worst_setup $worst_hold]
    return [expr {$slew <= $target
                  && $hold >= min($hold_before, $hold_margin_ps)
                  && $setup >= min($setup_before, 10.0)
                  && $worst_setup >= min($block_setup, 0.0)
                  && $worst_hold >= min($block_hold, 0.0)}]
}

# CLONED DRIVERS
# A buffer whose net misses even at the largest size shares its loads with a copy of itself, fed
# from the same net and placed among the half of the loads furthest from it. The loads are halved
# along the longer side of their spread.
proc clone_driver {net} {
    global chip
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] < 4} { return 0 }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set origin [expr {$axis == 1 ? $driver_x : $driver_y}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    set best_distance -1
    foreach part $parts {
        set sum_x 0
        set sum_y 0
        foreach load $part {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set centre [expr {($axis == 1 ? $sum_x : $sum_y) / [llength $part]}]
        if {abs($centre - $origin) > $best_distance} {
            set best_distance [expr {abs($centre - $origin)}]
            set far $part
            set far_x [expr {$sum_x / [llength $part]}]
            set far_y [expr {$sum_y / [llength $part]}]
        }
    }
    set name [$inst getName]_clone
    set clone [odb::dbInst_create $chip [$inst getMaster] $name]
    set clone_net [odb::dbNet_create $chip ${name}_net]
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $clone_net
    }
    $clone setLocation $far_x $far_y
    $clone setPlacementStatus PLACED
    return 1
}

# NETS BEFORE THE EDITS
# A net keeps its wires unless its pins change, one of its cells moves, or one of its cells takes
# another outline. A cell's outline is its master's name without the flavour, since the three
# flavours share their layout but for the implant.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} outline
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:$outline"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$chip getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# REPAIRS
set over [nets_over_target]
set block_setup [sta::worst_slack -corner SS -max]
set block_hold [sta::worst_slack -corner FF -min]
puts "eco_slew: [llength $over] nets near the limits, WNS [format %.1f [sta::worst_slack -corner SS -max]] ps at SS,\
    hold [format %.1f [sta::worst_slack -corner FF -min]] ps at FF"
set changes {}
set missed {}
set moved {}
foreach net $over {
    set target [expr {[$net getSigType] eq "CLOCK" ? $clock_target_ps : $data_target_ps}]
    set inst [[$net getFirstOutput] getInst]
    set original [$inst getMaster]
    sta::worst_slack -corner SS -max
    set pin [driver_pin $net]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    set slew_before [worst_load_slew $net]
    set chosen ""
    foreach name [candidates [$original getName]] {
        $inst swapMaster [$db findMaster $name]
        if {[acceptable $net $target $hold_before $setup_before]} {
            set chosen $name
            break
        }
    }
    if {$chosen eq ""} {
        $inst swapMaster $original
        # A data buffer that misses at every size is cloned, at the smallest size that then meets.
        if {[$net getSigType] eq "SIGNAL" && [regexp {^BUFx} [$original getName]] && [clone_driver $net]} {
            set clone [$chip findInst [$inst getName]_clone]
            set clone_net [$chip findNet [$inst getName]_clone_net]
            foreach name [concat [list [$original getName]] [candidates [$original getName]]] {
                $inst swapMaster [$db findMaster $name]
                $clone swapMaster [$db findMaster $name]
                if {[acceptable $net $target $hold_before $setup_before] && [worst_load_slew $clone_net] <= $target} {
                    set chosen "$name and a clone, whose loads reach [format %.1f [worst_load_slew $clone_net]] ps"
                    break
                }
            }
            if {$chosen eq ""} {
                set chosen "[$original getName] and a clone, still over: $reason"
                $inst swapMaster $original
                $clone swapMaster $original
            }
        }
    }
    set slew_after [worst_load_slew $net]
    if {$chosen eq ""} {
        lappend missed [$net getName]
        puts "eco_slew: [$net getName] kept at [format %.1f $slew_before] ps, no candidate meets $target ps (last: $reason)"
        continue
    }
    lappend changes [$net getName]
    if {[[$inst getMaster] getWidth] != [$original getWidth]} { lappend moved $inst }
    set clone [$chip findInst [$inst getName]_clone]
    if {$clone ne "NULL"} { lappend moved $clone }
    puts "eco_slew: [$net getName] [$inst getName] [$original getName] to $chosen,\
        [format %.1f $slew_before] to [format %.1f $slew_after] ps"
}
if {[llength $changes] == 0} {
    puts "eco_slew: nothing changed"
    write_figures $out_dir/eco_slew_report.txt [list slew_nets_changed 0 slew_nets_missed [llength $missed]]
    if {![file exists $out_dir/eco_drc.rpt]} { close [open $out_dir/eco_drc.rpt w] }
    exit
}

# PLACEMENT
# Only the resized and new cells move, each with a site free on either side: every other cell is
# held while the legaliser runs, the swapped twins too. Placed against a scan flop, a resized buffer
# once left its scan-enable pin without an access point (DRT-1231) in every route attempt.
remove_fillers
set held {}
foreach inst [$chip getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
if {[llength $moved] > 0} {
    set_placement_padding -instances [get_cells [lmap inst $moved { $inst getName }]] -left 1 -right 1
}
global_route -start_incremental
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES OF CHANGED NETS
# A driver swapped to its SLVT twin keeps its outline and pins, and its nets keep their wires.
set rerouted 0
foreach net [$chip getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco_slew: $rerouted nets routed again"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# The next step routes again the nets that the router leaves marked, from the report named here.
set markers 0
if {$rerouted > 0} {
    set markers [route_eco eco_slew $out_dir/eco_slew_drc.rpt]
    file copy -force $out_dir/eco_slew_drc.rpt $out_dir/eco_drc.rpt
} elseif {![file exists $out_dir/eco_drc.rpt]} {
    close [open $out_dir/eco_drc.rpt w]
}

# FINAL VIEWS
fill_and_extract 6_final
set left [nets_over_target]
puts "eco_slew: after, [llength $left] nets near the limits, WNS [format %.1f [sta::worst_slack -corner SS -max]] ps at SS,\
    hold [format %.1f [sta::worst_slack -corner FF -min]] ps at FF, $markers router markers"
write_figures $out_dir/eco_slew_report.txt [list drc $markers slew_nets_changed [llength $changes] \
    slew_nets_missed [llength $missed] slew_nets_left [llength $left] rerouted_nets $rerouted]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco_electrical.txt
