# Each corner's timing view is written in a session of its own, since with several corners loaded
# every view gets the slow clock-to-output.
source flow/kit.tcl
set block $::env(BLOCK)
set corner $::env(CORNER)
set out_dir build/flow/$block
source flow/$block/setup.tcl

# A level with hardened blocks reads their views of the same corner. Without them the top's view
# had no arc for a port that leads into a slice.
set corner_block_libs [lmap lib $block_libs { string map [list _SS.lib _$corner.lib] $lib }]
foreach lib [concat $cell_libs($corner) $macro_libs $corner_block_libs] {
    read_liberty $lib
}
set source $::env(SOURCE)
read_db $source

# VIEW CONSTRAINTS
# The views are written from the clocks and the long-life set-up alone. The mode SDC's port drivers
# would add their delay to every arc, and into the unbuffered clock net several nanoseconds.
create_clock -name core_clk -period $clock_period_ps [get_ports core_clk]
# Every crossing between the two clocks is synchronised inside, and bounded by the mode constraints'
# own maximum delays, so the view gives each port its arcs to its own clock only.
if {[llength [get_ports -quiet ring_clk]]} {
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_clock_groups -asynchronous -group core_clk -group ring_clk
}
source tech/$block.longlife.sdc
source $platform_dir/setRC.tcl
source flow/$block/clock.tcl
# Past placement the clock tree is built, and its latency goes into every arc of the views.
if {[file tail $source] ne "3_place.odb"} {
    set_propagated_clock [all_clocks]
}
# A routed source brings its extracted parasitics, and an earlier one is estimated from placement.
set spef [file rootname $source].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# VIEWS
set view $out_dir/${block}_$corner.lib
write_timing_model -library_name ${block}_$corner $view

# DERATED CHECK ARCS
# write_timing_model leaves the timing derates out. It wrote the slice's view byte for byte the same
# with the long-life derates loaded and without them, and the top then read slice 3's reset 46 ps
# better than flat timing did (run make_signoff_r13). Each setup and hold value of the view is
# measured again here as the slack at its input with the derates in force, and written over. The
# delay arcs stay, since the level above derates them as cell delays.
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set checked [dict create]
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {related_pin : "([^"]+)"} $line -> related]} continue
    if {[regexp {timing_type : (setup|hold)_rising;} $line]} {
        dict lappend checked $related $pin
    }
}
# One clock at a time, since a port's slack is its worst over every clock that launches from it.
set measured [dict create]
foreach related [dict keys $checked] {
    set clock [get_clocks $related]
    set period [get_property $clock period]
    set ports {}
    foreach pin [lsort -unique [dict get $checked $related]] {
        set port [get_ports -quiet $pin]
        if {[llength $port] != 1} { error "abstract: the view's pin $pin is no port of $block" }
        lappend ports $port
    }
    set_input_delay 0 -clock $clock $ports
    foreach port $ports {
        set pin [get_full_name $port]
        foreach transition {rise fall} {
            dict set measured $pin,$related,setup,$transition [expr {$period - [get_property $port slack_max_$transition]}]
            dict set measured $pin,$related,hold,$transition [expr {-[get_property $port slack_min_$transition]}]
        }
    }
    unset_input_delay -clock $clock $ports
}
set kept {}
set patched 0
set type ""
set transition ""
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)"} $line -> related
    if {[regexp {timing_type : (\w+);} $line -> timing_type]} {
        set type [expr {$timing_type eq "setup_rising" ? "setup" : ($timing_type eq "hold_rising" ? "hold" : "")}]
    }
    if {$type ne "" && [regexp {(rise|fall)_constraint\((\w+)\)} $line -> transition template]} {
        if {$template ne "scalar"} { error "abstract: $pin has a $template $type table, not a scalar" }
    } elseif {$type ne "" && $transition ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
        set key $pin,$related,$type,$transition
        if {![dict exists $measured $key]} { error "abstract: $pin was not measured against $related" }
        set value [dict get $measured $key]
        if {abs($value) > 1e6} { error "abstract: no $type path from $pin ($transition) to $related" }
        set line [format {%svalues("%.5f");} $indent $value]
        set transition ""
        incr patched
    }
    lappend kept $line
}
set file [open $view w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "abstract: $patched setup and hold values of [expr {[dict size $measured] / 4}] input and clock pairs measured with the derates"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$block.lef
}

# SUPPLY PIN PIECES
# The drop analysis at the level above feeds a block's current into one node at the middle of each
# supply pin shape. The slice draws its current along the whole of each M6 strap, through its M5
# straps, so each strap is written as pieces of the M5 pitch. Their union is the strap as drawn.
set supply_pin_pieces_um {lxc_slice 5.4}
if {$corner eq "SS" && [dict exists $supply_pin_pieces_um $block]} {
    set supply_pin_piece_um [dict get $supply_pin_pieces_um $block]
    set file [open $out_dir/$block.lef]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set supply_pin ""
    set pieces 0
    foreach line $lines {
        if {[regexp {^\s*PIN (\S+)\s*$} $line -> pin]} { set supply_pin "" }
        if {[regexp {^\s*USE (POWER|GROUND) ;} $line]} { set supply_pin $pin }
        if {[regexp {^\s*END (\S+)\s*$} $line -> ended] && $ended eq $supply_pin} { set supply_pin "" }
        if {$supply_pin ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
            set start [expr {$horizontal ? $x0 : $y0}]
            set end [expr {$horizontal ? $x1 : $y1}]
            for {set low $start} {$low < $end - 1e-6} {set low $high} {
                set high [expr {min($low + $supply_pin_piece_um, $end)}]
                if {$horizontal} {
                    lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $low $y0 $high $y1]
                } else {
                    lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $low $x1 $high]
                }
                incr pieces
            }
            continue
        }
        lappend kept $line
    }
    if {$pieces == 0} { error "abstract: no supply pin shapes in $out_dir/$block.lef" }
    set file [open $out_dir/$block.lef w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    puts "abstract: supply pins written as $pieces pieces of at most $supply_pin_piece_um um"
}

# NOTCH
# The abstract blocks the whole bounding box on every layer. The die of an L-shaped level leaves its
# notch to the chip, so each obstruction becomes the die's rectangles, cut at every corner's height.
set chip [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set points [[$chip getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [$point x] [$point y]]
}
if {$corner eq "SS" && [llength [lsort -unique $outline]] > 4} {
    set heights [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
    set rectangles {}
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings {}
        foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
            lassign $start x0 y0
            lassign $end x1 y1
            if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} { lappend crossings $x0 }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend rectangles [format "     RECT  %g %g %g %g ;" [expr {$left / double($dbu)}] \
                [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
        }
    }
    set box [$chip getDieArea]
    set whole [format "     RECT  %g %g %g %g ;" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set file [open $out_dir/$block.lef]
    set lines [split [read $file] "\n"]
    close $file
    set cut 0
    set kept {}
    foreach line $lines {
        if {$line eq $whole} {
            lappend kept {*}$rectangles
            incr cut
        } else {
            lappend kept $line
        }
    }
    set file [open $out_dir/$block.lef w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    if {$cut == 0} { error "abstract: no obstruction of the whole box ($whole) in $out_dir/$block.lef" }
    puts "abstract: $cut obstructions cut to [llength $rectangles] rectangles of the die"
}
