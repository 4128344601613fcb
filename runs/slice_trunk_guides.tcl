# TRIALS ON THE TRUNK GUIDES
# The scratch sessions of run record slice_trunk_guides: the slice's repaired global routes are
# changed as TRIAL says and routed in detail as the route stage does. From the project's root:
#   TRIAL=cut|remove|ndr34 IN=<5_1_grt.odb> OUT=<folder> openroad -no_init -exit -threads 7 runs/slice_trunk_guides.tcl
# cut: each trunk net's guides on M2 to M4 cut to its pins with 60 nm around them
# remove: those guides removed
# ndr34: the trunk rule's doubled spacing given to M3 and M4 as well
source flow/kit.tcl
set block lxc_slice
source flow/$block/setup.tcl
read_db $::env(IN)
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set chip [ord::get_db_block]
set tech [ord::get_db_tech]
set trial $::env(TRIAL)

if {$trial in {cut remove}} {
    set margin 60
    set cut 0
    set made 0
    foreach net [$chip getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getName] ni {M2 M3 M4}} continue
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
            if {$trial eq "remove"} continue
            foreach part $parts {
                set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$part] $congested]
                $new_guide setIsConnectedToTerm $to_term
                incr made
            }
        }
    }
    puts "slice_trunk_guides: $trial, $cut guides taken, $made made"
} elseif {$trial eq "ndr34"} {
    foreach rule [$chip getNonDefaultRules] {
        foreach {name width spacing} {M3 18 36 M4 24 48} {
            set layer [$tech findLayer $name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} { set layer_rule [odb::dbTechLayerRule_create $rule $layer] }
            $layer_rule setWidth $width
            $layer_rule setSpacing $spacing
        }
        puts "slice_trunk_guides: rule [$rule getName] given M3 and M4"
    }
} else {
    error "slice_trunk_guides: unknown TRIAL $trial"
}

detailed_route -output_drc $::env(OUT)/route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $::env(OUT)/5_route.odb
