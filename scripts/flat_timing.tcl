# Usage: CORNER=SS|FF MODE=func|shift sta -exit scripts/flat_timing.tcl  (TOP, SLICE, OUT, DAMAGE, PARASITICS optional)
source flow/kit.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set label "$corner $mode"
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/lxc"}]
file mkdir $out_dir
set skew_limit_ps 100.0
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc finish {} {
    if {[llength $::failures]} {
        puts "flat_timing: $::label FAILED with [llength $::failures] faults"
        exit 1
    }
    if {$::bare} {
        puts "flat_timing: $::label passed without parasitics, which is no sign-off result"
    } else {
        puts "flat_timing: $::label passed"
    }
    exit 0
}

# FILES
# TOP and SLICE name the folders that hold each level's 6_final.v and 6_final.spef.
set top_dir [expr {[info exists ::env(TOP)] ? $::env(TOP) : "build/flow/lxc"}]
set slice_dir [expr {[info exists ::env(SLICE)] ? $::env(SLICE) : "build/flow/lxc_slice"}]
# A run without parasitics serves only for work ahead of routing, and must be asked for by name.
set bare [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "none"}]
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }
set needed [list $top_dir/6_final.v $slice_dir/6_final.v constraints/lxc.$mode.sdc tech/lxc_slice.longlife.sdc]
if {!$bare} { lappend needed $top_dir/6_final.spef $slice_dir/6_final.spef }
foreach file $needed {
    if {![file readable $file]} { fail "$file is missing" }
}
if {[llength $failures]} finish

# FLAT DESIGN AT ONE CORNER
foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
}
# Only the physical cells (taps, fill, decap) have no Liberty, and may stand as empty boxes.
sta::redirect_string_begin
read_verilog $slice_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design lxc
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages "\n"] {
    if {[regexp {^Warning 198: .* module (TAPCELL|FILLER|DECAP)\S* not found} $line]} continue
    if {[regexp {^(Warning|Error)} $line]} { fail "netlist: $line" }
}
set slices {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "lxc_slice"} { lappend slices [get_full_name $cell] }
}
if {[llength $slices] != 4} { fail "the top links [llength $slices] slices, not 4" }

# PARASITICS
# The top's SPEF goes first, and each slice's joins its nets at the slice's pins. Read in the other
# order, the top's nets replace the joined ones and lose every load inside the slices. The SDC's
# port loads take effect only once the SPEF is read after them, so all are read again after it.
# Every SPEF line must find its pin or net, so any warning of the first reading fails the run.
proc read_parasitics {judged} {
    sta::redirect_string_begin
    read_spef $::top_dir/6_final.spef
    foreach slice $::slices {
        read_spef -path $slice $::slice_dir/6_final.spef
    }
    set messages [sta::redirect_string_end]
    set lines [lsearch -all -inline -regexp [split $messages "\n"] {^(Warning|Error)}]
    if {$judged && [llength $lines]} {
        foreach line [lrange $lines 0 9] { puts $line }
        fail "the SPEF reader gave [llength $lines] warnings, the first: [lindex $lines 0]"
    }
}
if {$bare} {
    puts "flat_timing: development run on $top_dir and $slice_dir without parasitics"
} else {
    read_parasitics 1
}

# CONSTRAINTS
# The top's set-up sees a slice as one Liberty cell, so the slice's own set-up is added for the
# derates of its typical-only macros.
set ::clock_tree_built 1
read_sdc constraints/lxc.$mode.sdc
source tech/lxc_slice.longlife.sdc
if {[llength [all_clocks]] == 0} { fail "the $mode SDC defines no clock" }
if {!$bare} {
    read_parasitics 0
}
if {[info exists ::env(DAMAGE)]} { source $::env(DAMAGE) }

# ANNOTATION
# A driver that no SPEF covers, and that has a load, would be timed without its wire. Under a
# partly covered driver the report lists the loads that its network misses.
if {!$bare} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set section ""
    set unannotated {}
    set partial {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
            set section partial
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            lappend unannotated $name
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
            lappend partial $name
        } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
            continue
        } elseif {[string trim $line] ne ""} {
            fail "unparsed line in the annotation report: $line"
        }
    }
    if {$section ne "partial"} { fail "the annotation report lacks a section" }
    set loaded {}
    foreach name $unannotated {
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net eq "NULL"} continue
        if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
    }
    if {[llength $loaded]} { fail "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 4]" }
    if {[llength $partial]} { fail "[llength $partial] drivers miss loads in their parasitics: [lrange $partial 0 4]" }
}

# SETUP AND HOLD
set setup_ps [worst_slack -max]
set hold_ps [worst_slack -min]
foreach {check slack} [list setup $setup_ps hold $hold_ps] {
    if {![string is double -strict $slack]} {
        fail "no $check slack at $label"
        continue
    }
    puts [format "flat_timing: %s: worst %s slack %.1f ps" $label $check $slack]
    if {$slack < 0} { fail [format "%s slack %.1f ps at %s" $check $slack $label] }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/flat_setup_${corner}_$mode.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/flat_hold_${corner}_$mode.txt

# SKEW ACROSS THE HIERARCHY
# Every flip-flop and macro clock pin of both levels, grouped by clock. The spread is taken within
# the late arrivals and within the early ones, so that the derates do not count as skew.
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
set macros 0
foreach name $macro_names {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $name" *] {
        incr macros
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property [sta::Pin_liberty_port $pin] is_clock]} { dict set sinks [get_full_name $pin] $pin }
        }
    }
}
if {$macros != 66} { fail "the flat design holds $macros macros, not 66" }
set unclocked {}
dict for {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    foreach clock $clocks {
        set clock_name [get_name $clock]
        foreach side {max min} {
            set arrival [get_property $pin arrival_${side}_rise]
            if {![string is double -strict $arrival]} {
                fail "no $side arrival at $name"
                continue
            }
            lappend arrivals($clock_name,$side) [list $arrival $name]
        }
    }
}
if {[llength $unclocked]} { fail "[llength $unclocked] register clock pins see no clock: [lrange $unclocked 0 4]" }
set table [open $out_dir/flat_skew_${corner}_$mode.txt w]
puts $table "# clock side arrival_ps pin ($label)"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![info exists arrivals($clock_name,max)]} {
        fail "clock $clock_name reaches no register"
        continue
    }
    foreach side {max min} {
        set sorted [lsort -real -index 0 $arrivals($clock_name,$side)]
        lassign [lindex $sorted 0] earliest earliest_pin
        lassign [lindex $sorted end] latest latest_pin
        set spread($side) [expr {$latest - $earliest}]
        foreach row $sorted {
            puts $table [format "%s %s %.1f %s" $clock_name $side {*}$row]
        }
        puts [format "flat_timing: %s: %s %s arrivals over %d pins from %.1f ps (%s) to %.1f ps (%s), spread %.1f ps" \
            $label $clock_name [expr {$side eq "max" ? "late" : "early"}] [llength $sorted] $earliest $earliest_pin $latest $latest_pin $spread($side)]
        if {$spread($side) > $skew_limit_ps} {
            fail [format "%s skew %.1f ps over the %s arrivals at %s, above %.0f ps" $clock_name $spread($side) [expr {$side eq "max" ? "late" : "early"}] $label $skew_limit_ps]
        }
    }
    set mixed [expr {[lindex [lsort -real -index 0 $arrivals($clock_name,max)] end 0] - [lindex [lsort -real -index 0 $arrivals($clock_name,min)] 0 0]}]
    puts [format "flat_timing: %s: %s latest late minus earliest early arrival %.1f ps, not judged" $label $clock_name $mixed]
}
close $table

# CHANNEL REGISTERS AGAINST THE TOP'S MEAN
# The channel budgets count from the mean clock arrival at the top's own registers, as the top's
# set-up takes it with the slices and macros left out, and each slice's channel registers must lie
# within 30 ps of that mean. Each arrival is taken midway between early and late.
set channel_limit_ps 30.0
set top_arrivals {}
set all_arrivals {}
foreach pin [all_registers -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no arrival at the register $name"
        continue
    }
    lappend all_arrivals [expr {($late + $early) / 2}]
    if {[string match u_slice*/* $name] || [get_property [get_cells -of_objects $pin] ref_name] in $macro_names} continue
    lappend top_arrivals [expr {($late + $early) / 2}]
}
set channel_inputs {}
set channel_outputs {}
foreach port [get_ports ch*] {
    if {[get_property $port direction] eq "input"} { lappend channel_inputs $port } else { lappend channel_outputs $port }
}
set channel_cells [dict create]
foreach cell [concat [get_fanout -from $channel_inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $channel_outputs -flat -startpoints_only -only_cells]] {
    dict set channel_cells [get_full_name $cell] 1
}
if {[llength $top_arrivals] == 0} {
    fail "the top has no registers with a clock arrival"
} else {
    set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    set all_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
    puts [format "flat_timing: %s: core_clk mean arrival at the top's %d registers %.1f ps, at both levels' %d %.1f ps" \
        $label [llength $top_arrivals] $top_mean [llength $all_arrivals] $all_mean]
    foreach slice $slices {
        set offsets {}
        dict for {name pin} $sinks {
            if {![string match $slice/* $name]} continue
            if {![dict exists $channel_cells [get_full_name [get_cells -of_objects $pin]]]} continue
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} continue
            lappend offsets [list [expr {($late + $early) / 2 - $top_mean}] $name]
        }
        if {[llength $offsets] == 0} {
            fail "$slice has no channel registers with a clock arrival"
            continue
        }
        set offsets [lsort -real -index 0 $offsets]
        lassign [lindex $offsets 0] first first_pin
        lassign [lindex $offsets end] last last_pin
        puts [format "flat_timing: %s: %s's %d channel registers %+.1f to %+.1f ps from the top's mean" $label $slice [llength $offsets] $first $last]
        foreach {offset name} [list $first $first_pin $last $last_pin] {
            if {abs($offset) > $channel_limit_ps} {
                fail [format "%s channel register %s %+.1f ps from the top's mean at %s, beyond %.0f ps" $slice $name $offset $label $channel_limit_ps]
            }
        }
    }
}
finish
