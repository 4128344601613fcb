# TREE SETTINGS
set clock_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx12_ASAP7_75t_L
# Each leaf buffer is a trunk load whose input pin is reached through about half a micron of M2
# to M5. With clusters of 20 the top had 301 such loads and 94.9% of its trunk on M6 and M7 (run
# make_signoff_r8), and with 28 it has 253 and 95.8% (run top_clusters_28).
set clock_cluster_size 28
set clock_cluster_diameter 30
# Trunk repeaters stand at most 70 um apart, which keeps a BUFx12 on M6 under the 40 ps clock limit at SS.
set clock_segment_um 70
set clock_leaf_offset_um 2.0

# A 25 fF macro clock pin takes 44 ps from a BUFx12 at SS, so each pin starts at BUFx16f.
set macro_clock_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_clock_slew_ps 36

# Clock buffers whose loads see more than this are upsized in turn to the larger buffers.
set clock_slew_margin_ps 36
set clock_larger_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The top's registers are balanced to the middle of the slice's latency window. Balanced to a
# quarter of the way in, the top's register mean came 20 to 49 ps ahead of the slices' channel
# registers (late arrivals at SS, run make_signoff_r13), where 30 ps are allowed, since the input
# registers lie in the window's middle and the write-data registers in its late half.
set clock_slice_target 0.5

set chip [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::dbu)}] }

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A clock buffer at (x, y) in um, driven from net; returns the net that it drives.
proc clock_buffer {name master x y net} {
    set inst [odb::dbInst_create $::chip [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::chip [string map {clkbuf_ clknet_} $name]]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $output
}

# Repeaters along an L-shaped path, first along x and then along y, with no segment longer than
# segment_um. The last one stands at the far end, unless the path ends at a buffer already.
proc clock_leg {net name from to {last 1} {segment_um 0}} {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$segment_um == 0} { set segment_um $::clock_segment_um }
    set run_x [expr {abs($x1 - $x0)}]
    set length [expr {$run_x + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $segment_um)))}]
    for {set index 1} {$index <= $count - 1 + $last} {incr index} {
        set distance [expr {$length * $index / $count}]
        if {$distance <= $run_x} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $run_x)}]
        }
        set net [clock_buffer ${name}_$index $::clock_buffer $x $y $net]
    }
    return $net
}

# One more buffer ahead of the given pins, beside the driver of their net.
proc clock_delay {iterms name} {
    set net [[lindex $iterms 0] getNet]
    lassign [center [[[$net getFirstOutput] getInst] getBBox]] x y
    foreach iterm $iterms { $iterm disconnect }
    set output [clock_buffer $name $::clock_delay_buffer $x $y $net]
    foreach iterm $iterms { $iterm connect $output }
}

# Clock buffers below net, found through the tree.
proc tree_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match clkbuf_* [$inst getName]]} continue
            lappend found $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $found
}

# The slice's clock latency at a corner, from its own timing view: {earliest latest} in ps.
proc slice_latency {corner} {
    set file [string map [list _SS.lib _$corner.lib] [lindex $::block_libs 0]]
    set view [open $file]
    set text [read $view]
    close $view
    set window {}
    foreach side {min max} {
        set start [string first "timing_type : ${side}_clock_tree_path;" $text]
        if {$start < 0 || ![regexp -start $start {values\("([-0-9.eE+]+)"\)} $text -> latency]} {
            error "tree: $file gives no ${side}_clock_tree_path"
        }
        lappend window $latency
    }
    return $window
}

# The clock arrival at one pin at a corner, midway between early and late, in ps.
proc pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

# CLOCK PINS
# Slices, format-table macros and registers each get their own branch, so every load leaves the
# port's net first.
set port_net [[$chip findBTerm core_clk] getNet]
lassign [center [[$chip findBTerm core_clk] getBBox]] pin_x pin_y
set slice_pins {}
set macro_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {$master in $hard_blocks} {
        lappend slice_pins $iterm
    } elseif {$master in $level_macros} {
        lappend macro_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
if {[llength $slice_pins] != 4} { error "tree: expected 4 slice clock pins, found [llength $slice_pins]" }
foreach iterm [concat $slice_pins $macro_pins $register_pins] { $iterm disconnect }
puts "tree: [llength $slice_pins] slices, [llength $macro_pins] macros, [llength $register_pins] registers"

# TRUNK
# The clock pin stands at the west end of the strip under the notch, and the trunk runs east along
# the strip to the middle of the slice row, where the H-tree and the register tree part.
set slice_pins [lsort -real -index 0 [lmap iterm $slice_pins { list [lindex [center [$iterm getBBox]] 0] $iterm }]]
set leaf_y [expr {[[[[lindex $slice_pins 0 1] getInst] getBBox] yMax] / double($dbu) + $clock_leaf_offset_um}]
set split_x [expr {([lindex $slice_pins 0 0] + [lindex $slice_pins end 0]) / 2}]
set trunk_y $pin_y
set net [clock_buffer clkbuf_trunk_0 $clock_buffer [expr {$pin_x + $clock_leaf_offset_um}] $pin_y $port_net]
set split_net [clock_leg $net clkbuf_trunk [list [expr {$pin_x + $clock_leaf_offset_um}] $trunk_y] [list $split_x $trunk_y]]

# H-TREE
# Each half of the row gets a branch to the middle of its two slices, and each slice a leaf buffer
# beside its clock pin. The slices stand evenly spaced, so all four legs have the same length.
# The two legs of a half share their first net, and the strip's M6 tracks are mostly taken, so
# the router put 54 um of one such 138 um net on M4 and its far end saw 51 ps at SS. The legs
# get repeaters at half the trunk spacing.
set clock_leg_um [expr {$clock_segment_um / 2.0}]
set leaf_buffers {}
foreach half {west east} pair [list [lrange $slice_pins 0 1] [lrange $slice_pins 2 3]] {
    set middle_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
    set branch_net [clock_leg $split_net clkbuf_h_$half [list $split_x $trunk_y] [list $middle_x $trunk_y]]
    foreach slice $pair {
        lassign $slice slice_x iterm
        set name [[$iterm getInst] getName]
        set leaf_net [clock_leg $branch_net clkbuf_h_$name [list $middle_x $trunk_y] [list $slice_x $leaf_y] 1 $clock_leg_um]
        $iterm connect $leaf_net
        lappend leaf_buffers [[$leaf_net getFirstOutput] getInst]
    }
}
set h_inputs {}
foreach iterm [$split_net getITerms] {
    if {[$iterm isInputSignal]} { lappend h_inputs $iterm }
}

# REGISTER TREES
# The registers hang on their own tap at the split, and the ring clock gets a small tree of its own.
set register_net [clock_buffer clkbuf_register_tap $clock_buffer $split_x $trunk_y $split_net]
foreach iterm $register_pins { $iterm connect $register_net }
set ring_port_net [[$chip findBTerm ring_clk] getNet]
set ring_pins [lmap iterm [$ring_port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $ring_pins { $iterm disconnect }
lassign [center [[$chip findBTerm ring_clk] getBBox]] ring_x ring_y
set ring_net [clock_buffer clkbuf_ring_tap $clock_buffer [expr {$ring_x + $clock_leaf_offset_um}] $ring_y $ring_port_net]
foreach iterm $ring_pins { $iterm connect $ring_net }

# The builder's dummy loads are left out, since each would be one more trunk load that clocks nothing.
clock_tree_synthesis -clk_nets [list [$register_net getName] [$ring_net getName]] \
    -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none -dont_use_dummy_load

# REGISTER TREE ABOVE THE LEAVES
# The top's registers lie in a strip some 380 um wide and 50 um tall. The tree builder's H-tree
# halves north and south as often as east and west, so half its levels stood two buffers at one
# spot and the rest spanned twice the distance. Its level-1 net on the west half then took the
# copies of the slew passes as far as 80 um out, and two of its loads read 69 and 64 ps at SS
# (run top_signoff_r7). Only its leaf buffers are kept. Above them the tree is built again: the
# leaves are halved by count across the longer side of their box to one depth for all, each node
# buffer stands midway between its two children, and every arm of a level gets the same number of
# repeaters, at most a leg's spacing apart, so that every leaf sees the same stages.
set register_tree_fanout 6
proc is_leaf {inst} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { return 0 }
    }
    return 1
}
set register_tap [[$register_net getFirstOutput] getInst]
set register_leaves {}
set upper_buffers {}
foreach inst [tree_buffers $register_net] {
    if {[is_leaf $inst]} { lappend register_leaves $inst } else { lappend upper_buffers $inst }
}
# A register that the builder hung on an upper level gets a leaf buffer of its own beside it.
set lone_registers {}
foreach net [concat [list $register_net] [lmap inst $upper_buffers { [$inst findITerm Y] getNet }]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} { lappend lone_registers $iterm }
    }
}
set index 0
foreach iterm $lone_registers {
    lassign [center [[$iterm getInst] getBBox]] x y
    $iterm disconnect
    set leaf_net [clock_buffer clkbuf_reg_lone_$index $clock_buffer $x $y $register_net]
    $iterm connect $leaf_net
    lappend register_leaves [[$leaf_net getFirstOutput] getInst]
    incr index
}
# Some of the builder's leaves are far wider than its cluster diameter: one reached 100 um of the
# strip, and the slew passes then hung a copy of it 50 um from the tree. Such a leaf's registers are
# halved across the longer side of their box until each part fits a box of the cluster diameter,
# and each part gets a leaf buffer at its middle.
proc register_groups {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] < 2 || max($width, $height) <= $::clock_cluster_diameter} { return [list $points] }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [register_groups [lrange $sorted 0 $half-1]] [register_groups [lrange $sorted $half end]]]
}
set wide_leaves 0
set index 0
foreach inst $register_leaves {
    set net [[$inst findITerm Y] getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend points [concat [center [[$iterm getInst] getBBox]] [list $iterm]] }
    }
    set groups [register_groups $points]
    if {[llength $groups] == 1} continue
    incr wide_leaves
    foreach group $groups first [concat 1 [lrepeat [expr {[llength $groups] - 1}] 0]] {
        set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
        if {$first} {
            $inst setLocation [um $x] [um $y]
            continue
        }
        set leaf_net [clock_buffer clkbuf_reg_leaf_$index [[$inst getMaster] getName] $x $y $register_net]
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        lappend register_leaves [[$leaf_net getFirstOutput] getInst]
        incr index
    }
}
puts "tree: $wide_leaves leaves wider than $clock_cluster_diameter um parted, $index leaf buffers added"
foreach inst $register_leaves { [$inst findITerm A] disconnect }
set upper_nets [lmap inst $upper_buffers { [$inst findITerm Y] getNet }]
foreach inst $upper_buffers { odb::dbInst_destroy $inst }
foreach net $upper_nets { odb::dbNet_destroy $net }
puts "tree: [llength $register_leaves] register leaves kept ([llength $lone_registers] of them for registers on upper levels), [llength $upper_buffers] upper buffers taken out"

# A node is {x y children leaves}, in um.
proc halve_leaves {leaves depth} {
    set points [lmap inst $leaves { concat [center [$inst getBBox]] [list $inst] }]
    if {$depth == 0} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        return [list $x $y {} $leaves]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points] { lindex $point 2 }]
    set half [expr {[llength $sorted] / 2}]
    set first [halve_leaves [lrange $sorted 0 $half-1] [expr {$depth - 1}]]
    set second [halve_leaves [lrange $sorted $half end] [expr {$depth - 1}]]
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
    set y [expr {([lindex $first 1] + [lindex $second 1]) / 2.0}]
    return [list $x $y [list $first $second] {}]
}
proc longest_arms {node level} {
    lassign $node x y children
    foreach child $children {
        lassign $child child_x child_y
        set arm [expr {abs($child_x - $x) + abs($child_y - $y)}]
        if {![info exists ::arm_um($level)] || $arm > $::arm_um($level)} { set ::arm_um($level) $arm }
        longest_arms $child [expr {$level + 1}]
    }
}
# Repeaters along an L-shaped arm, first along x and then along y, count of them evenly spaced, and
# the node buffer at its end; returns the net that the node buffer drives.
proc clock_arm {net name from to count} {
    lassign $from x0 y0
    lassign $to x1 y1
    set run_x [expr {abs($x1 - $x0)}]
    set length [expr {$run_x + abs($y1 - $y0)}]
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$length * $index / ($count + 1)}]
        if {$distance <= $run_x} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $run_x)}]
        }
        set net [clock_buffer ${name}_repeater_$index $::clock_buffer $x $y $net]
    }
    return [clock_buffer $name $::clock_buffer $x1 $y1 $net]
}
proc build_node {node net name level} {
    lassign $node x y children leaves
    foreach inst $leaves { [$inst findITerm A] connect $net }
    set index 0
    foreach child $children {
        lassign $child child_x child_y
        set child_net [clock_arm $net ${name}_$index [list $x $y] [list $child_x $child_y] $::arm_repeaters($level)]
        build_node $child $child_net ${name}_$index [expr {$level + 1}]
        incr index
    }
}
set register_depth [expr {max(1, int(ceil(log(double([llength $register_leaves]) / $register_tree_fanout) / log(2))))}]
set register_root [halve_leaves $register_leaves $register_depth]
array unset arm_um
longest_arms $register_root 1
for {set level 1} {$level <= $register_depth} {incr level} {
    set arm_repeaters($level) [expr {max(0, int(ceil($arm_um($level) / $clock_leg_um)) - 1)}]
    puts [format "tree: register level %d, longest arm %.1f um, %d repeaters an arm" $level $arm_um($level) $arm_repeaters($level)]
}
$register_tap setLocation [um [lindex $register_root 0]] [um [lindex $register_root 1]]
build_node $register_root $register_net clkbuf_reg 1

# The wire from the split to the register tap gets repeaters as the trunk does, and the ring's tap,
# which the tree builder moved to the middle of its registers, a buffer at its pin again.
set tap_input [$register_tap findITerm A]
$tap_input disconnect
$tap_input connect [clock_leg $split_net clkbuf_register_leg [list $split_x $trunk_y] [center [$register_tap getBBox]] 0]
set ring_tap [[$ring_net getFirstOutput] getInst]
set ring_input [$ring_tap findITerm A]
$ring_input disconnect
set ring_pin_net [clock_buffer clkbuf_ring_pin $clock_buffer [expr {$ring_x + $clock_leaf_offset_um}] $ring_y $ring_port_net]
$ring_input connect [clock_leg $ring_pin_net clkbuf_ring_leg [list $ring_x $ring_y] [center [$ring_tap getBBox]] 0]

# Any clock wire still longer than a trunk segment, in the ring's tree or a long leaf, gets a
# repeater. The repair picks any buffer (a BUFx6f here), so each repeater becomes a BUFx12, named as
# a clock buffer for the trunk rule. It takes the SLVT flavour, since in LVT the registers behind
# three such repeaters on the west edge came 23 ps later in an earlier tree.
foreach inst [$chip getInsts] { set placed([$inst getName]) 1 }
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_segment_um
set index 0
foreach inst [$chip getInsts] {
    if {[info exists placed([$inst getName])]} continue
    replace_cell [get_cells [$inst getName]] [string map {_75t_L _75t_SL} $clock_buffer]
    $inst rename clkbuf_repeater_$index
    incr index
}
puts "tree: $index repeaters on clock wires over $clock_segment_um um"

# MACRO LEAF BUFFERS
# Each format-table clock pin gets a leaf buffer beside it, and both leaves hang on one branch buffer
# north of the macros, a copy of the tree buffer that drives the register leaf nearest to it. A
# branch at the registers 60 um south ran its trunk-rule net up the pin channel, where the channel's
# M7 strap pair leaves no room for it.
set table_boxes [lmap iterm $macro_pins { [$iterm getInst] getBBox }]
set channel_west [tcl::mathfunc::min {*}[lmap box $table_boxes { $box xMax }]]
set channel_east [tcl::mathfunc::max {*}[lmap box $table_boxes { $box xMin }]]
set table_south [tcl::mathfunc::min {*}[lmap box $table_boxes { $box yMin }]]
set table_north [tcl::mathfunc::max {*}[lmap box $table_boxes { $box yMax }]]
set branch_x [expr {($channel_west + $channel_east) / 2.0 / $dbu}]
set branch_y [expr {$table_north / double($dbu) + 1.2}]
set register_leaves {}
foreach inst [tree_buffers $register_net] {
    lassign [center [$inst getBBox]] x y
    if {$x * $dbu > $channel_west && $x * $dbu < $channel_east && $y * $dbu > $table_south} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match clk* [[$iterm getInst] getName]]} {
            lappend register_leaves $inst
            break
        }
    }
}
set nearest ""
set best 1e12
foreach leaf $register_leaves {
    lassign [center [$leaf getBBox]] x y
    set distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
    if {$distance < $best} { set best $distance; set nearest $leaf }
}
set tree_buffer [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
set branch_net [clock_buffer clkbuf_macro_branch [[$tree_buffer getMaster] getName] $branch_x $branch_y \
    [[$tree_buffer findITerm A] getNet]]
puts [format "tree: format-table branch at (%.1f, %.1f) um beside %s" $branch_x $branch_y [$tree_buffer getName]]
set macro_leaves {}
set index 0
foreach iterm $macro_pins {
    set macro [$iterm getInst]
    lassign [center [$iterm getBBox]] macro_pin_x macro_pin_y
    set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    set leaf_net [clock_buffer clkbuf_macro_$index [lindex $macro_clock_buffers 0] \
        [expr {$macro_pin_x + $side * 0.6}] $macro_pin_y $branch_net]
    $iterm connect $leaf_net
    lappend macro_leaves [[$leaf_net getFirstOutput] getInst]
    incr index
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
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

# LONE REGISTERS
# The tree builder can hang a register on an upper level beside that level's buffers, a stage ahead
# of the rest. One such register came 34 ps ahead of every other sink after routing, and the skew
# across the hierarchy reached 107 ps. Each gets a leaf buffer of its own beside it.
set lone 0
foreach inst [concat [tree_buffers $register_net] [tree_buffers $ring_net]] {
    set net [[$inst findITerm Y] getNet]
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match clkbuf_* [[$iterm getInst] getName]]} { incr buffers } else { lappend registers $iterm }
    }
    if {$buffers == 0} continue
    foreach iterm $registers {
        lassign [center [[$iterm getInst] getBBox]] x y
        set leaf_net [clock_buffer clkbuf_lone_$lone $clock_buffer $x $y $net]
        $iterm disconnect
        $iterm connect $leaf_net
        incr lone
    }
}
detailed_placement
estimate_parasitics -placement
puts "tree: $lone registers on upper tree levels given a leaf buffer"

# CLOCK SLEW
# The register tree's upper levels fan out over the whole north strip, and some of their loads see
# more than the 40 ps limit at SS from a BUFx12. Those drivers are upsized before the balance.
proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set sizes [concat $clock_buffer $clock_larger_buffers]
foreach master $clock_larger_buffers {
    set upsized 0
    foreach inst [$chip getInsts] {
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {![string match clkbuf_* [$inst getName]] || $size < 0 || $size >= [lsearch $sizes $master]} continue
        if {[worst_load_slew $inst] <= $clock_slew_margin_ps} continue
        replace_cell [get_cells [$inst getName]] $master
        incr upsized
    }
    estimate_parasitics -placement
    puts "tree: $upsized clock buffers upsized to $master"
}

# Where even the largest buffer of a register tree leaves loads over the margin, its wire is too
# long: the loads on the side of the farthest one, beyond half its distance, get a copy of the
# buffer among them, fed from the same net. One ring leaf spread over 95 um left five registers at
# 51 ps. The trunk and H-tree keep their shape. Only leaf buffers are split: a copy of an upper
# buffer stood among its far loads and stretched the net above it, which read 69 ps at SS once
# routed (run top_signoff_r7).
#
# A net whose loads stand on both sides of a format-table half is routed around the macro, where
# the placement estimate takes a straight wire. With the table beside the sequencers, one leaf of
# 20 staging registers, west of the table and in its pin channel, read 57 ps once routed. The loads
# behind a half get a copy of the buffer among them as well.
set table_boxes_um [lmap box $table_boxes {
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]
proc behind_table {x y load_x load_y} {
    foreach box $::table_boxes_um {
        lassign $box x0 y0 x1 y1
        set crosses_rows [expr {($y >= $y0 && $y <= $y1) || ($load_y >= $y0 && $load_y <= $y1)}]
        if {$crosses_rows && min($x, $load_x) <= $x0 && max($x, $load_x) >= $x1} { return 1 }
    }
    return 0
}

proc tree_loads {inst} {
    lassign [center [$inst getBBox]] x y
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center [[$iterm getInst] getBBox]] load_x load_y
        lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm [expr {$load_x - $x}] $load_x $load_y]
    }
    return $loads
}

proc far_loads {loads} {
    lassign [lindex [lsort -real -decreasing -index 0 $loads] 0] farthest - side
    set chosen {}
    foreach load $loads {
        lassign $load distance - offset
        if {$distance < $farthest / 2 || $offset * $side < 0} continue
        lappend chosen $load
    }
    return $chosen
}

# The chosen loads move to a copy of the buffer at their centre, fed from the same net.
proc split_off {inst loads chosen} {
    set count [llength $chosen]
    if {$count == 0 || $count == [llength $loads]} { return 0 }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $chosen {
        lassign $load - - - load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
    }
    set copy_net [clock_buffer clkbuf_split_$::copies [[$inst getMaster] getName] [expr {$sum_x / $count}] \
        [expr {$sum_y / $count}] [[$inst findITerm A] getNet]]
    foreach load $chosen {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $copy_net
    }
    incr ::copies
    return 1
}

set copies 0
set copies_behind 0
foreach inst [concat [tree_buffers $register_net] [tree_buffers $ring_net]] {
    lassign [center [$inst getBBox]] x y
    set loads [tree_loads $inst]
    set behind {}
    foreach load $loads {
        lassign $load - - - load_x load_y
        if {[behind_table $x $y $load_x $load_y]} { lappend behind $load }
    }
    if {![is_leaf $inst]} continue
    if {[llength $behind] > 0 && [llength $behind] < [llength $loads]} {
        incr copies_behind [split_off $inst $loads $behind]
    } elseif {[worst_load_slew $inst] > $clock_slew_margin_ps} {
        split_off $inst $loads [far_loads $loads]
    }
}
detailed_placement
estimate_parasitics -placement
puts "tree: $copies clock buffers split, $copies_behind of them for loads behind a format-table half"

# BALANCE AGAINST THE SLICES
# The top's registers are brought into each slice's register latency window, as the slice's
# timing view at the slow corner gives it, by delay buffers ahead of the register tap when the
# slices are late, or ahead of the H-tree when they are early.
proc balance_offset {} {
    lassign [slice_latency SS] earliest latest
    set slice_pin [lindex $::slice_pins 0 1]
    set pin [[$slice_pin getInst] getName]/[[$slice_pin getMTerm] getName]
    set target [expr {$earliest + $::clock_slice_target * ($latest - $earliest)}]
    return [expr {[pin_arrival $pin SS] + $target - [mean_clock_arrival core_clk SS]}]
}
set offset [balance_offset]
puts "tree: the slices' target [format %.1f $offset] ps behind the registers' mean at SS"
set delay_loads [expr {$offset > 0 ? [list $tap_input] : $h_inputs}]
clock_delay $delay_loads clkbuf_delay_0
estimate_parasitics -placement
set stage [expr {abs($offset - [balance_offset])}]
if {$stage < 1.0} { error "tree: a delay stage moved the balance by [format %.2f $stage] ps" }
set stages [expr {int(round(abs($offset) / $stage))}]
for {set index 1} {$index < $stages} {incr index} {
    clock_delay $delay_loads clkbuf_delay_$index
}
if {$stages == 0} {
    # One stage overshoots: take it out again.
    set delay [$chip findInst clkbuf_delay_0]
    set delay_net [[$delay findITerm Y] getNet]
    foreach iterm $delay_loads { $iterm disconnect; $iterm connect [[$delay findITerm A] getNet] }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
}
detailed_placement
estimate_parasitics -placement
puts "tree: [format %.1f $stage] ps a delay stage, $stages stages, the slices' target [format %.1f [balance_offset]] ps behind at SS"
# CLEAR OF THE STRAPS
# The global router charges a trunk-rule net a hundred times its cost in every 0.57 um routing cell
# where no trunk layer has two free tracks, and each M6 or M7 strap pair leaves one or two such
# cells across the die. A clock buffer standing in that shadow leaves its net no way in, so every
# clock buffer is moved out of it, with a cell's margin beyond the rule's spacing.
set shadow_margin [um 0.65]
set shadows {}
foreach layer_name $trunk_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set reach [expr {[um [dict get $trunk_rule($layer_name) spacing]] + [$layer getWidth] / 2 + $shadow_margin}]
    set bands {}
    foreach supply {VDD VSS} {
        foreach swire [[$chip findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    lappend bands [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
                } else {
                    lappend bands [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
                }
            }
        }
    }
    set merged {}
    foreach band [lsort -integer -index 0 [lsort -unique $bands]] {
        if {[llength $merged] && [lindex $band 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $band 1], [lindex $merged end 1])}]
        } else {
            lappend merged $band
        }
    }
    dict set shadows [$layer getDirection] $merged
}

proc out_of_shadow {value bands} {
    foreach band $bands {
        lassign $band low high
        if {$value > $low && $value < $high} { return [expr {$value - $low < $high - $value ? $low : $high}] }
    }
    return $value
}

proc shadowed_buffers {} {
    set found {}
    foreach inst [$::chip getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set clear_x [out_of_shadow $x [dict get $::shadows VERTICAL]]
        set clear_y [out_of_shadow $y [dict get $::shadows HORIZONTAL]]
        if {$clear_x != $x || $clear_y != $y} { lappend found [list $inst [expr {$clear_x - $x}] [expr {$clear_y - $y}]] }
    }
    return $found
}
# Moves go in whole sites and rows, so that legalization leaves them where they land.
proc whole_steps {distance step} {
    return [expr {$distance == 0 ? 0 : ($distance > 0 ? 1 : -1) * int(ceil(abs($distance) / double($step))) * $step}]
}
set site [[lindex [$chip getRows] 0] getSite]
set shadowed [shadowed_buffers]
foreach item $shadowed {
    lassign $item inst dx dy
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [whole_steps $dx [$site getWidth]]}] [expr {$y + [whole_steps $dy [$site getHeight]]}]
}
detailed_placement
estimate_parasitics -placement
puts "tree: [llength $shadowed] clock buffers moved out of the strap shadows, [llength [shadowed_buffers]] left in them"

# LAST SLEW PASS
# The balance and the moves out of the shadows change the tree after its repair, and a split
# lengthens the net above it. In one build a leaf over 75 um of the strip and an upper net that had
# taken a split's copy still read 50 and 53 ps in the estimate, and 49 and 56 ps once routed. Each
# register-tree buffer over the margin is upsized, or split where it is the largest and a leaf,
# until none is; an upper buffer still over is reported.
set sizes [concat $clock_buffer $clock_larger_buffers]
for {set round 0} {$round < 3} {incr round} {
    set repaired 0
    foreach inst [concat [tree_buffers $register_net] [tree_buffers $ring_net]] {
        if {[worst_load_slew $inst] <= $clock_slew_margin_ps} continue
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {$size >= 0 && $size < [llength $sizes] - 1} {
            replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {$size + 1}]]
            incr repaired
        } elseif {[is_leaf $inst]} {
            set loads [tree_loads $inst]
            incr repaired [split_off $inst $loads [far_loads $loads]]
        }
    }
    if {$repaired == 0} break
    detailed_placement
    estimate_parasitics -placement
    puts "tree: last slew pass $round, $repaired clock buffers upsized or split"
}
set over {}
foreach inst [concat [tree_buffers $register_net] [tree_buffers $ring_net]] {
    if {[worst_load_slew $inst] > $clock_slew_margin_ps} { lappend over [$inst getName] }
}
puts "tree: [llength $over] register-tree buffers still over [format %.0f $clock_slew_margin_ps] ps in the estimate: [lrange $over 0 9]"

lassign [::clock_arrival::measure core_clk] name register_arrivals
foreach corner {SS FF} {
    set arrivals [lmap {pin corners} $register_arrivals { sta::time_sta_ui [dict get $corners $corner] }]
    puts [format "tree: %s top registers %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    lassign [slice_latency $corner] earliest latest
    foreach slice $slice_pins {
        set iterm [lindex $slice 1]
        set arrival [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
        puts [format "tree: %s %s pin %.1f ps, registers %.1f to %.1f ps, top mean %.1f ps" $corner \
            [[$iterm getInst] getName] $arrival [expr {$arrival + $earliest}] [expr {$arrival + $latest}] \
            [mean_clock_arrival core_clk $corner]]
    }
}
