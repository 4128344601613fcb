source flow/corners.tcl

# DATABASE AND CONSTRAINTS
read_db $out_dir/3_place.odb
read_sdc constraints/$block.func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source flow/$block/clock.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# TRUNK RULE
create_trunk_rule trunk

# A level with a trunk of its own builds its whole tree in its own script.
if {[info exists clock_tree_script]} {
    source $clock_tree_script
} else {
    # MACRO CLOCK PINS
    # The tree builder would give the macros a tree of their own, clocked well ahead of the registers.
    # Their clock pins leave the clock net here and join the register tree once it is built.
    set chip [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clock_net [[[$chip findBTerm core_clk] getNet] getName]
    set macros {}
    foreach inst [$chip getInsts] {
        if {[[$inst getMaster] getName] ni $level_macros} continue
        lappend macros $inst
        foreach pin_name $macro_clock_pins {
            [$inst findITerm $pin_name] disconnect
        }
    }
    puts "cts: [llength $macros] macros taken off $clock_net"

    # CLOCK TREE
    clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -tree_buf $clock_tree_buffer \
        -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        -apply_ndr none

    # MACRO LEAF BUFFERS
    # Each macro gets a copy of the tree buffer that drives its nearest register leaf buffer, placed
    # beside that buffer, and each clock pin a leaf buffer beside it fed from that copy. The pins then
    # sit at the registers' depth of the tree without loading the registers' own branch. A copy placed
    # in the pin channel instead stretched the branch above it and made its registers 40 ps late.
    set register_leaves {}
    foreach inst [$chip getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]]} { lappend register_leaves $inst }
    }
    if {[llength $register_leaves] == 0} { error "cts: the tree has no register leaf buffers" }
    set macro_leaves {}
    set branches 0
    set index 0
    foreach macro $macros {
        set pin_box [[$macro findITerm [lindex $macro_clock_pins 0]] getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
        set nearest ""
        set best 1e12
        foreach leaf $register_leaves {
            set leaf_box [$leaf getBBox]
            set distance [expr {abs([$leaf_box xMin] - [$pin_box xMin]) + abs([$leaf_box yMin] - $pin_y)}]
            if {$distance < $best} { set best $distance; set nearest $leaf }
        }
        set tree_buffer [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
        set branch [odb::dbInst_create $chip [$tree_buffer getMaster] clkbuf_macro_branch_$branches]
        set branch_net [odb::dbNet_create $chip clknet_macro_branch_$branches]
        $branch_net setSigType CLOCK
        [$branch findITerm A] connect [[$tree_buffer findITerm A] getNet]
        [$branch findITerm Y] connect $branch_net
        $branch setLocation {*}[$tree_buffer getLocation]
        $branch setPlacementStatus PLACED
        foreach pin_name $macro_clock_pins {
            set iterm [$macro findITerm $pin_name]
            set pin_box [$iterm getBBox]
            set leaf [odb::dbInst_create $chip [[ord::get_db] findMaster [lindex $macro_clock_buffers 0]] clkbuf_macro_$index]
            set leaf_net [odb::dbNet_create $chip clknet_macro_$index]
            $leaf_net setSigType CLOCK
            [$leaf findITerm A] connect $branch_net
            [$leaf findITerm Y] connect $leaf_net
            $iterm connect $leaf_net
            $leaf setLocation [expr {[$pin_box xMin] + $side * round(0.6 * $dbu)}] [$pin_box yMin]
            $leaf setPlacementStatus PLACED
            lappend macro_leaves $leaf
            incr index
        }
        incr branches
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # Upsize any macro leaf buffer whose pin slew is still over the margin.
    foreach leaf $macro_leaves {
        set pin [get_pins [$leaf getName]/Y]
        foreach master [lrange $macro_clock_buffers 1 end] {
            if {[get_property $pin slew_max] <= $macro_clock_slew_ps} break
            replace_cell [get_cells [$leaf getName]] $master
            estimate_parasitics -placement
        }
    }
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean arrival at the registers, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# TREE BUFFER SIZES
# Where a tree net's loads see more than the margin under the clock slew limit, its driver is
# upsized. A larger buffer loads the net above it, so the passes run until none is left.
if {![info exists clock_tree_script]} {
    foreach pass {1 2 3} {
        set upsized 0
        foreach inst [$chip getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set size [lsearch $clock_tree_sizes [[$inst getMaster] getName]]
            if {$size < 0 || $size == [llength $clock_tree_sizes] - 1} continue
            set worst 0.0
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $load slew_max])}]
            }
            if {$worst <= $macro_clock_slew_ps} continue
            replace_cell [get_cells [$inst getName]] [lindex $clock_tree_sizes [expr {$size + 1}]]
            incr upsized
        }
        estimate_parasitics -placement
        puts "cts: pass $pass, $upsized tree buffers upsized"
        if {$upsized == 0} break
    }
}

# LEVEL STEPS
# A level may define before_timing_repair, run on the built tree ahead of its repairs.
if {[file exists flow/$block/cts_steps.tcl]} {
    source flow/$block/cts_steps.tcl
}
if {[llength [info procs before_timing_repair]]} {
    before_timing_repair
}

# TIMING REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10
repair_hold

# Hold buffers on the port registers' outputs, once legalized, load those weak flops past the
# 60 ps limit.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_hold

# CLOCK ENTRY BUFFER
# It goes in after timing repair. It delays every sink alike, and with it in place setup repair
# ended 35 ps worse on the same paths. A trunk of its own already starts with a buffer at the pin.
if {![info exists clock_tree_script]} {
    set pin_box [[$chip findBTerm core_clk] getBBox]
    foreach iterm [[$chip findNet $clock_net] getITerms] {
        if {[$iterm isInputSignal]} { set root [$iterm getInst] }
    }
    lassign [$root getLocation] root_x root_y
    set entry_x [expr {([$pin_box xMin] + $clock_entry_fraction * ($root_x - [$pin_box xMin])) / double($dbu)}]
    set entry_y [expr {([$pin_box yMin] + $clock_entry_fraction * ($root_y - [$pin_box yMin])) / double($dbu)}]
    insert_buffer -net $clock_net -buffer_cell $clock_buffer -location [list $entry_x $entry_y] \
        -buffer_name clkbuf_entry_core_clk -net_name clknet_entry_core_clk
}

detailed_placement
optimize_mirroring
check_placement -verbose

# TRUNK RULE
# Nets whose every load is another clock buffer form the trunk. They take the long-life trunk rule
# and, as non-leaf clock nets, the trunk layers in the global router.
set trunk_nets 0
foreach net [$chip getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set buffer_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set load_name [[$iterm getInst] getName]
        if {[string match clkbuf_* $load_name] || [string match clkload* $load_name]} { incr buffer_loads }
    }
    if {$loads == 0 || $buffer_loads < $loads} continue
    assign_ndr -ndr trunk -net [$net getName]
    incr trunk_nets
}
puts "cts: trunk rule on $trunk_nets nets"
global_connect

write_db $out_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
write_figures $out_dir/cts_report.txt
file delete $out_dir/cts_clock.txt
foreach corner {SS FF} {
    report_clock_latency -scenes $corner >> $out_dir/cts_clock.txt
    report_clock_skew -setup -scenes $corner >> $out_dir/cts_clock.txt
    report_clock_skew -hold -scenes $corner >> $out_dir/cts_clock.txt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_electrical.txt
report_design_area
