source flow/corners.tcl
source flow/eco_route.tcl

# DATABASE, PARASITICS AND CONSTRAINTS
# The last step on the routed database. It starts from the final views that the steps before it
# wrote, with their extracted parasitics at both corners.
read_db $out_dir/6_final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_final.spef
}
source flow/eco_setup.tcl
set_propagated_clock [all_clocks]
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
        # Names carry bus brackets, which the timer reads as patterns and the database escapes. The
        # pins of a hardened block's instance are found only by the plain name (u_slice1/job_data[123]
        # stopped the top's step in run make_signoff_r12). A name that none of these finds stops the
        # step, since it would leave a miss unrepaired unseen.
        foreach line [split $report "\n"] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
            set pattern [string map {[ \\[ ] \\]} $name]
            set pin [get_pins -quiet $pattern]
            if {$pin eq ""} { set pin [get_pins -quiet $name] }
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
# sizes in the driver's own flavour and in SLVT. A buffer takes the next buffer sizes, and any other
# cell the larger drive strengths that the timer finds equivalent to it.
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

proc drive_strength {base} {
    if {![regexp {x(p?[0-9]+(p[0-9]+)?)[A-Za-z]*$} $base -> size]} { return 0 }
    return [scan [string map {p .} $size] %f]
}

# Sizes of a gate are the cells of its family (the name ahead of the size) that the timer finds
# equivalent to it. The sizes that the cell list keeps out for crowding the pins stay out, unless
# the driver is one of them.
proc larger_sizes {base flavour} {
    global dont_use_cells
    if {![regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?)[A-Za-z]*$} $base -> family]} { return {} }
    set driver [lindex [get_lib_cells */${base}_ASAP7_75t_$flavour] 0]
    set library [get_name [get_property $driver library]]
    set sizes {}
    foreach cell [get_lib_cells -quiet $library/${family}x*_ASAP7_75t_$flavour] {
        set name [get_name $cell]
        if {![regexp {^(.+?)x(p?[0-9]+(p[0-9]+)?)[A-Za-z]*_ASAP7_75t_} $name -> other_family] || $other_family ne $family} continue
        if {![sta::equiv_cells $driver $cell]} continue
        set other [string map [list _ASAP7_75t_$flavour {}] $name]
        if {[drive_strength $other] <= [drive_strength $base]} continue
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name] && ![string match $pattern ${base}_ASAP7_75t_$flavour]} { set barred 1 }
        }
        if {!$barred} { lappend sizes [list $other [drive_strength $other]] }
    }
    return [lmap size [lsort -real -index 1 $sizes] { lindex $size 0 }]
}

proc candidates {master_name} {
    global buffer_sizes db
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} { return {} }
    set names {}
    if {$flavour ne "SL"} { lappend names ${base}_ASAP7_75t_SL }
    set index [lsearch -exact $buffer_sizes $base]
    if {$index >= 0} {
        set sizes [lrange $buffer_sizes [expr {$index + 1}] end]
    } else {
        set sizes [larger_sizes $base $flavour]
    }
    foreach size $sizes {
        lappend names ${size}_ASAP7_75t_$flavour
        if {$flavour ne "SL"} { lappend names ${size}_ASAP7_75t_SL }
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

# FAR LOADS
# The loads are halved along the longer side of their spread, and the half whose centre lies
# further from the driver is returned with that centre.
proc far_loads {net} {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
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
            set far [lmap load $part { lindex $load 0 }]
            set far_x [expr {$sum_x / [llength $part]}]
            set far_y [expr {$sum_y / [llength $part]}]
        }
    }
    return [list $far $far_x $far_y]
}

# CLONED DRIVERS
# A buffer whose net misses even at the largest size shares its loads with a copy of itself, fed
# from the same net and placed among the half of the loads furthest from it.
proc clone_driver {net} {
    global chip
    set inst [[$net getFirstOutput] getInst]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads < 4} { return 0 }
    lassign [far_loads $net] far far_x far_y
    set name [$inst getName]_clone
    set clone [odb::dbInst_create $chip [$inst getMaster] $name]
    set clone_net [odb::dbNet_create $chip ${name}_net]
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $clone_net
    }
    $clone setLocation $far_x $far_y
    $clone setPlacementStatus PLACED
    return 1
}

# BUFFERS AFTER A GATE
# A gate or register that misses at every size drives a new buffer: first one beside it that takes
# every load, then one among the far half of the loads that takes those. Each buffer size is tried
# in the driver's flavour and in SLVT, and the buffer is removed again if none meets. The two nets
# have no extracted wires yet, so both are estimated from the placement for the check.
proc buffer_after {net target hold_before setup_before} {
    global chip db reason
    set driver [$net getFirstOutput]
    regexp {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName] -> flavour
    set sizes [concat [list BUFx2_ASAP7_75t_$flavour] [candidates BUFx2_ASAP7_75t_$flavour]]
    set box [$driver getBBox]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set arrangements [list "every load" $loads [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[llength $loads] >= 2} {
        lassign [far_loads $net] far far_x far_y
        lappend arrangements "the far [llength $far] loads" $far $far_x $far_y
    }
    set index 1
    while {[$chip findInst slew_buffer_$index] ne "NULL" || [$chip findNet slew_buffer_${index}_net] ne "NULL"} { incr index }
    set name slew_buffer_$index
    foreach {label taken x y} $arrangements {
        set buffer [odb::dbInst_create $chip [$db findMaster [lindex $sizes 0]] $name]
        set buffer_net [odb::dbNet_create $chip ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        foreach iterm $taken {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        est::estimate_parasitic_net [get_nets -of_objects [driver_pin $net]]
        est::estimate_parasitic_net [get_nets -of_objects [get_pins $name/Y]]
        foreach size $sizes {
            $buffer swapMaster [$db findMaster $size]
            set passed [acceptable $net $target $hold_before $setup_before]
            set buffer_slew [worst_load_slew $buffer_net]
            append reason [format ", %s %.1f ps after it" $size $buffer_slew]
            if {$passed && $buffer_slew <= $target} {
                return [list $buffer [format "a %s after it for %s, whose loads reach %.1f ps" $size $label $buffer_slew]]
            }
        }
        foreach iterm $taken {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        est::estimate_parasitic_net [get_nets -of_objects [driver_pin $net]]
    }
    return {}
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
set gate_nets {}
foreach net $over {
    set target [expr {[$net getSigType] eq "CLOCK" ? $clock_target_ps : $data_target_ps}]
    set inst [[$net getFirstOutput] getInst]
    set original [$inst getMaster]
    sta::worst_slack -corner SS -max
    set pin [driver_pin $net]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    set slew_before [worst_load_slew $net]
    set reason "no candidate"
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
        # Any other cell that drives data is given a buffer after it, once every net has been seen.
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
        } elseif {[$net getSigType] eq "SIGNAL" && [regexp {_ASAP7_75t_(L|R|SL)$} [$original getName]]
                  && ![regexp {^BUFx} [$original getName]]} {
            lappend gate_nets [list $net $hold_before $setup_before $slew_before]
            continue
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

# BUFFERS AFTER GATES
# The single-net estimate that judges a new buffer crashes until the block has had a full placement
# estimate, so that is made once here and the extracted parasitics are read again over it.
if {[llength $gate_nets] > 0} {
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $out_dir/6_final.spef
    }
}
foreach entry $gate_nets {
    lassign $entry net hold_before setup_before slew_before
    set inst [[$net getFirstOutput] getInst]
    lassign [buffer_after $net $data_target_ps $hold_before $setup_before] buffer chosen
    if {$chosen eq ""} {
        lappend missed [$net getName]
        puts "eco_slew: [$net getName] kept at [format %.1f $slew_before] ps, no candidate meets $data_target_ps ps (last: $reason)"
        continue
    }
    lappend changes [$net getName]
    lappend moved $buffer
    puts "eco_slew: [$net getName] [$inst getName] [[$inst getMaster] getName] with $chosen,\
        [format %.1f $slew_before] to [format %.1f [worst_load_slew $net]] ps"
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
write_eco_reports
