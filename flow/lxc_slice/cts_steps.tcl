# OVERLOADED TREE NETS
# The ingress corner's register buffers hang on one tree net that spans 30 um of that corner, and
# its loads saw up to 63 ps of slew after routing. The level-3 nets that feed the level-5 buffers
# and the macro branch buffers over the pin channels saw up to 57 ps. Such a net is split before
# hold repair, since the split makes its registers earlier: its loads are cut into groups along
# their wider spread, and each group gets its own driver, fed from the same parent net, so the
# tree keeps its depth. The drivers stay at the old driver's place, since placed at
# the group centres they pushed 300 um of cells aside in the crowded corner and made its other
# registers 9 ps later, and the route stage then inserted 224 hold cells instead of 178.
set clock_split_group 5

proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_leaf_* [[$iterm getInst] getName]]} { return 0 }
    }
    return 1
}

proc split_tree_nets {} {
    global clock_split_group clock_tree_buffer macro_clock_slew_ps
    set chip [ord::get_db_block]
    estimate_parasitics -placement

    # NETS TO SPLIT
    set split_nets {}
    foreach net [$chip getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        set loads 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[string match clkbuf_* [[$iterm getInst] getName]]} { incr buffers }
        }
        if {$loads <= $clock_split_group || $buffers < $loads} continue
        if {[load_slew $net] > $macro_clock_slew_ps} { lappend split_nets $net }
    }

    # SPLIT
    set copies 0
    set group_nets {}
    foreach net $split_nets {
        set driver [[$net getFirstOutput] getInst]
        set parent [[$driver findITerm A] getNet]
        set origin [$driver getLocation]
        set master [$driver getMaster]
        if {[leaf_net $net]} { set master [[ord::get_db] findMaster $clock_tree_buffer] }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [concat [list $iterm] [centre $iterm]] }
        }
        set xs [lmap load $loads { lindex $load 1 }]
        set ys [lmap load $loads { lindex $load 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set groups [expr {([llength $loads] + $clock_split_group - 1) / $clock_split_group}]
        set size [expr {double([llength $loads]) / $groups}]
        puts "cts_steps: [$net getName] split into $groups groups, load slew [format %.1f [load_slew $net]] ps"
        lappend group_nets $net
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {round($group * $size)}] [expr {round(($group + 1) * $size) - 1}]]
            if {$group == 0} {
                set buffer $driver
                $buffer swapMaster $master
            } else {
                set buffer [odb::dbInst_create $chip $master [$driver getName]_split_$group]
                set group_net [odb::dbNet_create $chip [$net getName]_split_$group]
                lappend group_nets $group_net
                $group_net setSigType CLOCK
                [$buffer findITerm A] connect $parent
                [$buffer findITerm Y] connect $group_net
                foreach member $members {
                    set iterm [lindex $member 0]
                    $iterm disconnect
                    $iterm connect $group_net
                }
                assign_ndr -ndr trunk -net [$group_net getName]
                incr copies
            }
            $buffer setLocation {*}$origin
            $buffer setPlacementStatus PLACED
        }
    }
    if {$copies} {
        detailed_placement
        estimate_parasitics -placement
        foreach net $group_nets {
            puts "cts_steps: [$net getName] load slew now [format %.1f [load_slew $net]] ps"
        }
    }
}

# CHANNEL INPUT DELAY CELLS
# Each read-data bit needs about 40 ps of hold at its first register at SS and FF, since the port
# budget counts from a register's clock pin with no pessimism removed. Hold repair gave most bits
# two or three delay cells, which filled the ingress corner. One HB3xp67 goes beside each such
# register instead, and an HB2xp67 after it where that is still short.
set input_delay_cells {HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

proc first_registers {} {
    set chip [ord::get_db_block]
    set registers {}
    foreach bterm [$chip getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![string match ch_* [$bterm getName]]} continue
        set loads {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set buffer [$iterm getInst]
            foreach load [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$load isInputSignal]} { lappend loads $load }
            }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {![[[$load getInst] getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} continue
        lappend registers $load
    }
    return $registers
}

proc add_input_delay_cells {} {
    global input_delay_cells hold_margin_ps
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set registers [first_registers]
    set added 0
    foreach master $input_delay_cells {
        estimate_parasitics -placement
        foreach iterm $registers {
            set pin [get_pins [[$iterm getInst] getName]/D]
            if {$master ne [lindex $input_delay_cells 0] && [get_property $pin slack_min] >= $hold_margin_ps} continue
            lassign [[$iterm getInst] getLocation] x y
            insert_buffer -load_pins $pin -buffer_cell $master -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name input_delay_$added -net_name input_delay_net_$added
            incr added
        }
        detailed_placement
    }
    estimate_parasitics -placement
    puts "cts_steps: $added delay cells on [llength $registers] channel inputs"
}

proc before_timing_repair {} {
    split_tree_nets
    add_input_delay_cells
}
