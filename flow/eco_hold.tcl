source flow/corners.tcl
source flow/eco_route.tcl

# DATABASE, PARASITICS AND CONSTRAINTS
read_db $out_dir/6_final.odb
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/6_final.spef
}
source flow/eco_setup.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# HOLD ON EXTRACTED PARASITICS
# The route stage repairs hold on global-route estimates. Extracted, the slice of run
# make_signoff_r12 came out 1.0 ps short at FF on the port path job_data[7] into
# u_sequencer.job_record_base[6], and sign-off read it 0.54 ps short. Only the endpoints under the
# level's margin are repaired here, with plain buffers, and no other cell moves.
set hold_before [sta::worst_slack -corner FF -min]
set setup_before [sta::worst_slack -corner SS -max]
puts "eco_hold: before, hold [format %.1f [sta::worst_slack -corner SS -min]] ps at SS and\
    [format %.1f $hold_before] ps at FF, WNS [format %.1f $setup_before] ps at SS"
if {min([sta::worst_slack -corner SS -min], $hold_before) >= $hold_margin_ps} {
    puts "eco_hold: nothing under the margin of $hold_margin_ps ps"
    exit
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$chip getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
set insts_before [llength [$chip getInsts]]
set held {}
foreach inst [$chip getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 10
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco_hold: [expr {[llength [$chip getInsts]] - $insts_before}] cells added"

# WIRES OF CHANGED NETS
set rerouted 0
foreach net [$chip getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco_hold: $rerouted nets routed again"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
set markers [route_eco eco_hold $out_dir/eco_hold_drc.rpt]
file copy -force $out_dir/eco_hold_drc.rpt $out_dir/eco_drc.rpt

# FINAL VIEWS
fill_and_extract 6_final
puts "eco_hold: after, hold [format %.1f [sta::worst_slack -corner SS -min]] ps at SS and\
    [format %.1f [sta::worst_slack -corner FF -min]] ps at FF, WNS [format %.1f [sta::worst_slack -corner SS -max]] ps\
    at SS, $markers router markers"
write_figures $out_dir/eco_report.txt [list drc $markers rerouted_nets $rerouted]
write_eco_reports
