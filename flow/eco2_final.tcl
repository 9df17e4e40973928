source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_route.tcl
source $FLOW_DIR/settings_eco2.tcl

set ::clock_tree_built 1
open_stage eco2_edit both
set_propagated_clock [all_clocks]
set_thread_count $ROUTE_THREADS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# ROUTING LEFT OVER
set channel [open [file join $RESULTS_DIR $ECO2_DRC_REPORT]]
set left [regexp -all {violation type:} [read $channel]]
close $channel
puts "$left routing violations left by the edit"
if {$left > 0} {
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc [file join $RESULTS_DIR $ECO2_DRC_REPORT] -verbose 1 {*}$ROUTE_EXTRA_ARGS
    set channel [open [file join $RESULTS_DIR $ECO2_DRC_REPORT]]
    set left [regexp -all {violation type:} [read $channel]]
    close $channel
    if {$left > 0} { error "$left routing violations left after a second pass" }
}

# BASE LAYERS
# Every cell of release 1.3, filler included, stands with the same master,
# place and orientation, and there is no other.
set release [dict create]
set channel [open [file join $RESULTS_DIR release_cells.txt]]
while {[gets $channel line] >= 0} { dict set release [lindex $line 0] [lrange $line 1 end] }
close $channel
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $release $name]} {
        lappend changed "$name is new"
    } elseif {[dict get $release $name] ne $now} {
        lappend changed "$name was [dict get $release $name], is $now"
    }
    dict unset release $name
}
foreach name [dict keys $release] { lappend changed "$name is gone" }
if {[llength $changed]} { error "the base layers changed:\n[join [lrange $changed 0 19] \n]" }
puts "base layers: [llength [$block getInsts]] cells as in release 1.3"

check_antennas -verbose

# WIRES OF THE REROUTED NETS
# Every shape, in um, for the drc windows that must be drawn.
set channel [open [file join $RESULTS_DIR $ECO2_NETS]]
set rerouted [split [string trim [read $channel]] \n]
close $channel
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set shapes [open [file join $RESULTS_DIR rerouted_shapes.txt] w]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "the rerouted net $name has no wire" }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set layer [expr {[$shape isVia] ? "via" : [[$piece cget -layer] getName]}]
            puts $shapes [format "%s %s %.3f %.3f %.3f %.3f" [string map {" " _} $name] $layer [um [$shape xMin]] \
                [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        }
    }
}
close $shapes

# OUTPUTS
write_db [file join $RESULTS_DIR $ECO2_NAME.odb]
write_def [file join $RESULTS_DIR $ECO2_NAME.def]
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILLER_CELLS] [file join $RESULTS_DIR $ECO2_NAME.v]

# FINAL REPORT
extract_for_timing [file join $RESULTS_DIR $ECO2_NAME.spef]
report_stage_timing "ECO 2 final, extracted, both corners" $WORST_PATHS
report_corner_timing "ECO 2 final, extracted, by corner"
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# NEW PATHS
# Setup and hold slack at each corner on the routed wires, and for the two
# endpoints of the release the cost against release 1.3.
proc pin_pattern {name} { string map {[ \\[ ] \\]} $name }

proc slack_row {args} {
    set row {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths {*}$args -path_delay $delay -corner $corner] 0]
            if {$path eq ""} { error "no path $args" }
            lappend row [get_property $path slack]
        }
    }
    return $row
}

set before [dict create]
set channel [open [file join $RESULTS_DIR release_paths.txt]]
while {[gets $channel line] >= 0} { dict set before [string map {\\ {}} [lindex $line 0]] [lrange $line 1 end] }
close $channel

set used [dict create]
set channel [open [file join $RESULTS_DIR $ECO2_USED_SPARES]]
while {[gets $channel line] >= 0} { dict set used [lindex $line 3] [lindex $line 0] }
close $channel

set ready_gate [dict get $used "ready gate"]
set show_gate [dict get $used "read-back"]
set register [dict get $used register]
set paths [list \
    "ready_next through the ready gate" [list -through [get_pins [pin_pattern $ready_gate/A1]] \
        -to [get_pins [pin_pattern $READY_REGISTER/D]]] [pin_pattern $READY_REGISTER/D] \
    "HOLD to rast_ready" [list -from [get_pins [pin_pattern $register/CLK]] \
        -to [get_pins [pin_pattern $READY_REGISTER/D]]] "" \
    "read value through the read-back gate" [list -through [get_pins [pin_pattern $show_gate/A1]] \
        -to [get_pins [pin_pattern $READ_BACK_REGISTER/D]]] [pin_pattern $READ_BACK_REGISTER/D] \
    "HOLD to the read-back register" [list -from [get_pins [pin_pattern $register/CLK]] \
        -to [get_pins [pin_pattern $READ_BACK_REGISTER/D]]] "" \
    "CONTROL write to HOLD" [list -to [get_pins [pin_pattern $register/D]]] ""]

set channel [open [file join $RESULTS_DIR new_paths.txt] w]
set header [format "%-40s %9s %9s %9s %9s %9s %9s" path "SS setup" "SS hold" "FF setup" "FF hold" \
    "SS cost" "FF cost"]
puts $header
puts $channel $header
foreach {title options endpoint} $paths {
    lassign [slack_row {*}$options] slow_setup slow_hold fast_setup fast_hold
    set slow_cost -
    set fast_cost -
    set key [string map {\\ {}} $endpoint]
    if {$endpoint ne "" && [dict exists $before $key]} {
        lassign [dict get $before $key] was_slow_setup was_slow_hold was_fast_setup was_fast_hold
        set slow_cost [format %.1f [expr {$was_slow_setup - $slow_setup}]]
        set fast_cost [format %.1f [expr {$was_fast_setup - $fast_setup}]]
    }
    set line [format "%-40s %9.1f %9.1f %9.1f %9.1f %9s %9s" $title $slow_setup $slow_hold $fast_setup $fast_hold \
        $slow_cost $fast_cost]
    puts $line
    puts $channel $line
}
close $channel
report_checks -through [get_pins [pin_pattern $ready_gate/A1]] -to [get_pins [pin_pattern $READY_REGISTER/D]] \
    -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
