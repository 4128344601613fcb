# CLOCK WIRES
# Clock nets are estimated on the lower trunk layer (M5, about 19 ohm/um) instead of the platform's
# 51 ohm/um average, since the trunk is routed there.
set_wire_rc -clock -layer [lindex $trunk_layers 0]

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
# The tree levels start one size up, since with BUFx12 throughout 155 clock pins passed 40 ps of slew
# in the placement estimate, and 58 with BUFx16f. Any tree buffer whose loads still see more is
# upsized after the tree is built.
set clock_tree_buffer BUFx16f_ASAP7_75t_L
set clock_tree_sizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
# The clock pin's 70 um wire to the root buffer took 72 ps of slew from the port's driver, so an
# entry buffer stands a third of the way down. repair_clock_nets would also cut the tree's own
# long segments, which tripled the skew.
set clock_entry_fraction 0.33

# MACRO LEAF BUFFERS
# A 25 fF macro clock pin takes 44 ps from a BUFx12 at SS, so each pin starts at BUFx16f and is
# upsized until its slew is under the margin below the 40 ps limit.
set macro_clock_pins {rclk wclk}
set macro_clock_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_clock_slew_ps 36

# TIMING REPAIR AFTER THE TREE
set hold_margin_ps 5
