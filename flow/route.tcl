source flow/corners.tcl

# DATABASE AND CONSTRAINTS
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source flow/$block/clock.tcl
set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock [join $trunk_layers -]

# LEVEL STEPS
# A level may define before_global_route, run on the built tree, and after_timing_repair, run on
# the legalised repair with its global routes.
if {[file exists flow/$block/route_steps.tcl]} {
    source flow/$block/route_steps.tcl
}
if {[llength [info procs before_global_route]]} {
    before_global_route
}

# GLOBAL ROUTE
# Non-leaf clock nets take the trunk layers, and the leaves route with the signals. The layer
# adjustment is the stock 0.25 unless the level sets its own, for every layer or for some.
# The router stops on any overflow, and detailed routing is then not started.
set_global_routing_layer_adjustment $signal_range [expr {[info exists route_adjustment] ? $route_adjustment : 0.25}]
if {[info exists route_layer_adjustments]} {
    foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
}
pin_access
# A level may close areas to the global router alone; they open again before detailed routing.
set guide_obstructions {}
if {[info exists route_guide_script]} {
    source $route_guide_script
}
global_route -congestion_report_file $out_dir/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 10
repair_hold
repair_scan_input_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_timing.rpt
if {[llength [info procs after_timing_repair]]} {
    after_timing_repair
}
check_placement -verbose
global_connect
write_db $out_dir/5_1_grt.odb

# GLOBAL ROUTE FIGURES
estimate_parasitics -global_routing
write_figures $out_dir/grt_report.txt {overflow 0}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/grt_hold_paths.txt

# Detailed routing takes most of an hour, so it starts only with setup close to met.
set setup_limit_ps -20
set global_wns [sta::worst_slack -corner SS -max]
if {$global_wns < $setup_limit_ps} {
    error "route: setup slack at global route is [format %.1f $global_wns] ps, below $setup_limit_ps ps"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so check_antennas has nothing to check and no
# diodes are inserted.

# DETAILED ROUTE
# The routing layers come from set_routing_layers, since this router refuses its own layer options.
foreach obstruction $guide_obstructions {
    odb::dbObstruction_destroy $obstruction
}
# A level may define before_detailed_route, run on the final guides.
if {[llength [info procs before_detailed_route]]} {
    before_detailed_route
}
# A level may end the router's rounds early and leave its last markers to the ECO stage.
set round_limit [expr {[info exists route_rounds] ? [list -droute_end_iter $route_rounds] : {}}]
detailed_route -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/route_maze.log \
    -drc_report_iter_step 5 -verbose 1 {*}$round_limit
write_db $out_dir/5_route.odb

# FILL AND ROUTED VIEWS
# The ECO stage starts from these and writes the final views.
fill_and_extract 5_routed
set violations [count_markers $out_dir/route_drc.rpt]
write_figures $out_dir/route_report.txt [list overflow 0 drc $violations]
file delete $out_dir/route_clock.txt
foreach corner {SS FF} {
    report_clock_latency -scenes $corner >> $out_dir/route_clock.txt
    report_clock_skew -setup -scenes $corner >> $out_dir/route_clock.txt
    report_clock_skew -hold -scenes $corner >> $out_dir/route_clock.txt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route_electrical.txt
report_design_area
