# DETAILED ROUTE OF AN ECO
# Sourced by the ECO steps after their edits and the incremental global route.
#
# The router can find a pin with no access point left (DRT-1231) on a cell that the step did not
# touch: in the slice, the scan-enable pin of a register 80 um from every change, twice after its
# own nets had lost their wires. Each further attempt frees a wider patch around the cell named:
# its own nets first, then the signal nets of every cell within 1.5 um, then within 3 um.
proc free_patch {inst radius_um} {
    set chip [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($radius_um * $dbu)}]
    set box [$inst getBBox]
    set cells {}
    foreach other [$chip getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        if {[$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
        lappend cells $other
    }
    set freed 0
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {$cell ne $inst && [$net getSigType] eq "CLOCK"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr freed
            }
        }
    }
    return $freed
}

# Routes and returns the router's marker count from its report.
proc route_eco {step drc_report} {
    set chip [ord::get_db_block]
    set attempts 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} break
        incr attempts
        if {$attempts > 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_log -> inst_name]} {
            error $message
        }
        set inst [$chip findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$chip findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "$step: the router names $inst_name, which the database lacks" }
        set radius [lindex {0 0 1.5 3.0} $attempts]
        set freed [free_patch $inst $radius]
        puts "$step: no access point on $inst_name, $freed nets within $radius um of it routed again"
    }
    return [count_markers $drc_report]
}
