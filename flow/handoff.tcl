source flow/open.tcl

# MODE CONSTRAINTS
# One mode a session, because read_sdc adds to the constraints already loaded and the shift file
# would otherwise carry the functional false paths. The port budgets are counted from the mean
# arrival at the registers of the final tree.
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF)
read_db $out_dir/6_final.odb
read_spef $out_dir/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$block.$mode.sdc
write_sdc -no_timestamp $handoff_dir/$block.$mode.sdc
