# DESIGN
set design_file designs/lxc_slice.json
set hard_blocks {}
set block_lefs {}
set block_libs {}
set clock_period_ps 1000

# LEVEL RULES
source tech/lxc_slice.trunk.tcl
set level_macros {fakeregfile_32x46}
set scan_groups {core_clk {0 1 2 3 4 5 6 7}}

# PLACEMENT
set place_density 0.62


# ROUTING
# The west end of the read-data pins crowds M2 and M3 in the ingress corner, where global routing
# at the stock 0.25 left eleven gcells one track over.
set route_layer_adjustments {M2 0.15 M3 0.15}
