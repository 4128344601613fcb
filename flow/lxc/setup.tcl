# DESIGN
set design_file design.json
set hard_blocks {lxc_slice}
# SLICE_VIEWS may name another folder of the slice's views, for work ahead of the routed slice.
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/flow/lxc_slice"}]
set block_lefs [list $slice_views/lxc_slice.lef]
set block_libs [list $slice_views/lxc_slice_SS.lib]
set clock_period_ps 1000

# LEVEL RULES
source tech/lxc.trunk.tcl
set level_macros {fakeram7_128x64}
set scan_groups {core_clk {32 33 34 35} ring_clk {36}}

# PLACEMENT
set place_density 0.55

# ROUTING
# The strip under the notch carries 470 nets past the notch corner on M2, M4 and M6 alone. The 15 um
# strip leaves them a quarter of its tracks at a 10% derate. Everywhere else the top uses under a
# tenth of its tracks.
set route_adjustment 0.10
set route_rounds 40
set route_guide_script flow/lxc/route_guides.tcl
