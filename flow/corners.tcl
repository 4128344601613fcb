source flow/kit.tcl
set block $::env(BLOCK)
set out_dir build/flow/$block
source flow/$block/setup.tcl

# LIBERTY AT THE SLOW AND FAST CORNERS
# From the clock tree on, setup and hold are repaired at both corners in one session.
# The typical-only macros stand in at both, and a hardened block brings its own view for each.
define_corners SS FF
foreach corner {SS FF} {
    set corner_block_libs [lmap lib $block_libs { string map [list _SS.lib _$corner.lib] $lib }]
    foreach lib [concat $cell_libs($corner) $macro_libs $corner_block_libs] {
        read_liberty -corner $corner $lib
    }
}

# STAGE FIGURES
# Cell area leaves out the macros, taps and fill, as in the placement report.
proc write_figures {file {extra {}}} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set report [open $file w]
    puts $report "wns_ss_ps [format %.1f [sta::worst_slack -corner SS -max]]"
    puts $report "tns_ss_ps [format %.1f [sta::total_negative_slack -corner SS -max]]"
    puts $report "hold_ss_ps [format %.1f [sta::worst_slack -corner SS -min]]"
    puts $report "hold_ff_ps [format %.1f [sta::worst_slack -corner FF -min]]"
    puts $report "cell_area_um2 [format %.0f $cell_area]"
    puts $report "utilization_pct [format %.1f [expr {100 * [rsz::utilization]}]]"
    puts $report "slew_violations [sta::max_slew_violation_count]"
    foreach {name value} $extra {
        puts $report "$name $value"
    }
    close $report
}

# HOLD REPAIR
# Hold repair may use the HB2xp67 and HB3xp67 delay cells, which give 35 to 65 ps in one cell of a
# plain buffer's area, where a BUFx2 gives 15 ps. Each channel input needs about 47 ps, and with
# plain buffers the 3,182 of them crowded the ingress band. They stay barred elsewhere, and the
# larger HB4xp67 stays barred, since its 78 ps slew broke the 60 ps limit at the port buffers.
proc repair_hold {} {
    global hold_margin_ps
    set hold_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin_ps
    set_dont_use $hold_cells
}

# SCAN INPUT HOLD
# The functional constraints leave the scan inputs untimed, but in shift they reach the first
# flop of each chain straight from the port, 46 ps short of hold at SS. Their hold is repaired
# here with setup left out, since the shift clock gives that path 10 ns. Sign-off times them from
# the shift mode's own reference register, which can differ from the functional one by several ps
# (scan_in[1] missed hold at FF by 0.9 ps after a 5 ps repair), so each chain head still under
# 10 ps more than the margin gets a delay cell of its own. A larger margin for the whole repair
# also put 176 cells into the crowded ingress corner. A chain that enters a hardened block is that
# block's own to repair.
proc repair_scan_input_hold {} {
    global hold_margin_ps
    set scan_inputs [get_ports -quiet {scan_in[*]}]
    if {[llength $scan_inputs] == 0} return
    unset_path_exceptions -from $scan_inputs
    set_false_path -setup -from $scan_inputs
    repair_timing -hold -hold_margin $hold_margin_ps

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    foreach port $scan_inputs {
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        set head ""
        while {$head eq ""} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            if {[[$inst getMaster] isBlock]} break
            if {[[$inst getMaster] isSequential]} {
                set head [lindex $loads 0]
            } else {
                set net [[$inst getFirstOutput] getNet]
            }
        }
        if {$head eq ""} continue
        set pin [get_pins [$inst getName]/[[$head getMTerm] getName]]
        if {[get_property $pin slack_min] >= $hold_margin_ps + 10} continue
        lassign [$inst getLocation] x y
        insert_buffer -load_pins $pin -buffer_cell HB2xp67_ASAP7_75t_R \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name scan_head_delay -net_name scan_head_delay_net
        incr added
    }
    puts "scan input hold: $added chain heads given a delay cell"
    unset_path_exceptions -from $scan_inputs
    set_false_path -from $scan_inputs
}

# TRUNK RULE
# The trunk's non-default rule as the long-life set-up gives it for the level's trunk layers.
proc create_trunk_rule {name} {
    global trunk_layers trunk_rule
    set widths {}
    set spacings {}
    foreach layer $trunk_layers {
        lappend widths $layer [dict get $trunk_rule($layer) width]
        lappend spacings $layer [dict get $trunk_rule($layer) spacing]
    }
    create_ndr -name $name -width $widths -spacing $spacings
}

# FILL, VIEWS AND PARASITICS
# Each threshold flavour has its own implant, so every flavour's fill and decap cells are offered.
# The database and DEF are written before extraction, which drops the router's patches.
proc fill_and_extract {stem} {
    global out_dir platform_dir
    set fill_cells {}
    foreach flavour {L R SL} {
        foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fill_cells ${name}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fill_cells
    check_placement
    global_connect
    write_db $out_dir/$stem.odb
    write_def $out_dir/$stem.def
    write_verilog $out_dir/$stem.v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$stem.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $out_dir/$stem.spef
    }
}

# ROUTER MARKERS
proc count_markers {file} {
    set report [open $file]
    set markers [llength [lsearch -all [split [read $report] "\n"] "violation type*"]]
    close $report
    return $markers
}
