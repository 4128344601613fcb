# TREE HELD IN PLACE
# In the slice's route stage, legalisation after the repairs moved tree buffers, and the
# incremental global route then took their nets onto M3 and M4, outside the trunk layers. The top's
# tree cells are held the same way, from the first global route to the end of the stage's repairs.
proc before_global_route {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
}

proc after_timing_repair {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
    }
}
