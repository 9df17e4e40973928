source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_route.tcl

set ::clock_tree_built 1
open_stage 10_route_detail both
set_propagated_clock [all_clocks]
set_thread_count $ROUTE_THREADS
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

extract_for_timing [file join $RESULTS_DIR 11_eco.spef]
report_stage_timing "routed, before the ECO"
report_worst_slack -min -digits 1

# PORT BUFFERS
# A layout that sets PORT_BUFFER_REACH gives a port whose net reaches logic
# directly, or a cell further than that from its pin, a buffer of its own
# beside the pin. Repair had folded the buffer of l2_req_ready into logic and
# moved others up to 40 um in, and a long port wire gives the timing model a
# large pin capacitance (rast_data[17] of release 1.1, 9.7 fF at 71 um).
set port_fixes {}
if {[info exists PORT_BUFFER_REACH]} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || [$bterm getName] in {clk reg_clk}} continue
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        lassign [$inst getLocation] x y
        set far [expr {abs($x - $pin_x) + abs($y - $pin_y) > [dbu $PORT_BUFFER_REACH]}]
        if {$far || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend port_fixes $bterm
            puts [format "port %s: %s at %.1f um from its pin" [$bterm getName] [[$inst getMaster] getName] \
                [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
        }
    }
}

# REPAIR ON EXTRACTED WIRES
# Cells that stand are locked, so only new and resized cells move when the
# rows are legalized, and only their nets are routed again.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "$limit_faults slew and capacitance violations"
if {$setup_slack < 0 || $hold_slack < 0 || $limit_faults > 0 || [llength $port_fixes]} {
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend standing $inst
        }
    }
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    set buffer_master [[ord::get_db] findMaster $PORT_BUFFER]
    set core [$block getCoreArea]
    foreach bterm $port_fixes {
        set net [$bterm getNet]
        set iterm [lindex [$net getITerms] 0]
        set buffer [odb::dbInst_create $block $buffer_master port_buffer_[regsub -all {\W} [$bterm getName] _]]
        set inner [odb::dbNet_create $block [$buffer getName]_net]
        $iterm disconnect
        $iterm connect $inner
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
            [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        $buffer setPlacementStatus PLACED
        $net setDoNotTouch 1
    }
    if {[llength $port_fixes]} { puts "[llength $port_fixes] port buffers added beside their pins" }
    repair_design
    repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
    repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
    detailed_placement
    foreach inst $standing { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }

    # Nets of new or resized cells lose their wires and are routed again.
    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr touched
            }
        }
    }
    puts "[expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets unrouted for the ECO"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc [file join $RESULTS_DIR $ECO_DRC_REPORT] -verbose 1 {*}$ROUTE_EXTRA_ARGS
    extract_for_timing [file join $RESULTS_DIR 11_eco.spef]
}

# ROUTING LEFT OVER
# A route that stopped with violations goes on from its wires.
set channel [open [file join $RESULTS_DIR $ROUTE_DRC_REPORT]]
set left [regexp -all {violation type:} [read $channel]]
close $channel
if {$left > 0} {
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc [file join $RESULTS_DIR $ECO_DRC_REPORT] -verbose 1 {*}$ROUTE_EXTRA_ARGS
    extract_for_timing [file join $RESULTS_DIR 11_eco.spef]
}

report_stage_timing "after the ECO, both corners" $WORST_PATHS
report_corner_timing "after the ECO, by corner"
report_worst_slack -min -digits 1
save_stage 11_eco
