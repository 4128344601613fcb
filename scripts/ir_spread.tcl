# Usage: DEF=top.def SLICE_LEF=slice.lef SLICE_LIB=slice_TT.lib BUMPS=bumps.toml SLICE_POWER_MW=P OUT=dir openroad -exit scripts/ir_spread.tcl
source flow/kit.tcl
set limit_pct 1.5
set supply_volts 0.7
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc finish {} {
    if {[llength $::failures]} {
        puts "ir_spread: lxc FAILED with [llength $::failures] faults"
        exit 1
    }
    puts "ir_spread: lxc passed"
    exit 0
}

# INPUTS
foreach name {DEF SLICE_LEF SLICE_LIB BUMPS SLICE_POWER_MW OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
        finish
    }
}
foreach file [list $::env(DEF) $::env(SLICE_LEF) $::env(SLICE_LIB) $::env(BUMPS)] {
    if {![file readable $file]} { fail "$file is missing" }
}
if {[llength $failures]} finish
set slice_power_w [expr {$::env(SLICE_POWER_MW) / 1000.0}]
set out_dir $::env(OUT)
file mkdir $out_dir

# SLICE SUPPLY PINS
# The drop analysis feeds a block's current into one node of each supply pin shape, at its middle.
# The slice draws its current along the whole of each M6 pin, through its M5 straps every 5.4 um,
# so each pin shape is cut into pieces of that length. The pin's outline stays the same.
set segment_um 5.4
set source [open $::env(SLICE_LEF)]
set lef [read $source]
close $source
set pieces 0
set split_lef {}
set supply_pin ""
foreach line [split $lef "\n"] {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> name]} { set supply_pin $name }
    if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set supply_pin "" }
    if {$supply_pin ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        for {set x $x0} {$x < $x1 - 1e-6} {set x [expr {min($x + $segment_um, $x1)}]} {
            lappend split_lef [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x $y0 [expr {min($x + $segment_um, $x1)}] $y1]
            incr pieces
        }
        continue
    }
    lappend split_lef $line
}
if {$pieces == 0} {
    fail "$::env(SLICE_LEF) has no VDD or VSS shapes"
    finish
}
set split_file $out_dir/lxc_slice_split.lef
set sink [open $split_file w]
puts $sink [join $split_lef "\n"]
close $sink
puts "ir_spread: slice supply pins cut into $pieces pieces of at most $segment_um um"

# DESIGN
read_lef $tech_lef
foreach lef_file [concat $cell_lefs $macro_lefs [list $split_file]] { read_lef $lef_file }
read_def $::env(DEF)
foreach lib [concat $cell_libs(TT) $macro_libs [list $::env(SLICE_LIB)]] { read_liberty $lib }
set ::clock_tree_built 1
read_sdc constraints/lxc.func.sdc
set chip [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCE
# The kit's LEF has none. Wires take the platform's per-micron figures at their layer's width, vias
# its per-cut figures, and M8, M9 and V9, which the platform leaves out, the sheet and cut
# resistance of the layer below.
set source [open $platform_dir/setRC.tcl]
set rc_text [read $source]
close $source
foreach {match layer_name kohm_per_um} [regexp -all -inline -- {-layer (M[0-9]) -resistance (\S+)} $rc_text] {
    set layer [$tech findLayer $layer_name]
    set sheet($layer_name) [expr {1000.0 * $kohm_per_um * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
}
foreach {match layer_name kohm} [regexp -all -inline -- {-via (V[0-9]) -resistance (\S+)} $rc_text] {
    set sheet($layer_name) [expr {1000.0 * $kohm}]
}
foreach {layer_name below} {M8 M7 M9 M8 V9 V8} {
    if {![info exists sheet($below)]} {
        fail "no resistance for $below in $platform_dir/setRC.tcl"
        finish
    }
    set sheet($layer_name) $sheet($below)
}
foreach layer_name [lsort [array names sheet]] {
    [$tech findLayer $layer_name] setResistance $sheet($layer_name)
}
puts "ir_spread: [join [lmap name [lsort [array names sheet]] { format %s=%.3f $name $sheet($name) }]] ohm"

set slices 0
foreach inst [$chip getInsts] {
    if {[[$inst getMaster] getName] ne "lxc_slice"} continue
    psm::set_inst_power $inst [sta::cmd_scene] $slice_power_w
    incr slices
}
if {$slices != 4} { fail "expected four slices in $::env(DEF), found $slices" }

# BUMPS
# Each source point of the bump file becomes a 1.6 um square on M9, as the pin that feeds the net.
set source [open $::env(BUMPS)]
set bump_text [read $source]
close $source
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set half [expr {round(0.8 * [$tech getDbUnitsPerMicron])}]
foreach rail {VDD VSS} {
    set start [string first "sources.$rail = \[" $bump_text]
    set end [string first "\n\]" $bump_text $start]
    if {$start < 0 || $end < 0} {
        fail "$::env(BUMPS) has no sources for $rail"
        continue
    }
    set body [string range $bump_text $start $end]
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
    if {[llength $points] == 0} {
        fail "$::env(BUMPS) lists no M9 points for $rail"
        continue
    }
    set net [$chip findNet $rail]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $net bump_$rail] }
    set pin [odb::dbBPin_create $port]
    set m9 [$tech findLayer M9]
    foreach {match x y} $points {
        set x [expr {round($x * [$tech getDbUnitsPerMicron])}]
        set y [expr {round($y * [$tech getDbUnitsPerMicron])}]
        odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "ir_spread: $rail fed at [expr {[llength $points] / 3}] bump points"
}
if {[llength $failures]} finish

# DROP
foreach rail {VDD VSS} {
    set voltage_file $out_dir/ir_spread_$rail.csv
    file delete $voltage_file
    analyze_power_grid -net $rail -voltage_file $voltage_file
    if {![file readable $voltage_file]} {
        fail "the analysis of $rail wrote no voltages"
        continue
    }
    set worst 0.0
    set where ""
    set source [open $voltage_file]
    gets $source
    set rows 0
    while {[gets $source line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            fail "unparsed line in $voltage_file: $line"
            break
        }
        lassign $fields inst terminal layer x y volts
        set drop [expr {$rail eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
        incr rows
    }
    close $source
    if {$rows == 0} {
        fail "$voltage_file lists no instances"
        continue
    }
    set percent [expr {100.0 * $worst / $supply_volts}]
    puts [format "ir_spread: %s worst drop %.2f%% (%.1f mV) at %s over %d instances, limit %.1f%%" \
        $rail $percent [expr {1000 * $worst}] $where $rows $limit_pct]
    if {$percent > $limit_pct} { fail [format "%s drops %.2f%% at %s, above %.1f%%" $rail $percent $where $limit_pct] }
}
finish
