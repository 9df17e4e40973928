source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_route.tcl
source $FLOW_DIR/settings_eco1.tcl

set ::clock_tree_built 1
open_stage eco1_edit both
set_propagated_clock [all_clocks]
set_thread_count $ROUTE_THREADS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

foreach corner [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $corner [file join $RESULTS_DIR eco1_edit.spef]
}
report_stage_timing "after the edit, extracted" $WORST_PATHS
report_worst_slack -min -digits 1

# REPAIR ON EXTRACTED WIRES
# As in the release's own ECO stage: cells that stand are locked, so only new
# and resized cells move when the rows are legalized, and only their nets are
# routed again.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $limit_faults]
if {$setup_slack < 0 || $hold_slack < 0 || $limit_faults > 0} {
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
    repair_design
    repair_timing -setup -setup_margin $ECO1_SETUP_MARGIN
    repair_timing -hold -hold_margin $ECO1_HOLD_MARGIN
    detailed_placement
    foreach inst $standing { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }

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
    puts "[expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets unrouted by the repair"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc [file join $RESULTS_DIR $ECO1_DRC_REPORT] -verbose 1 {*}$ROUTE_EXTRA_ARGS
}

# ROUTING LEFT OVER
set channel [open [file join $RESULTS_DIR $ECO1_DRC_REPORT]]
set left [regexp -all {violation type:} [read $channel]]
close $channel
puts "$left routing violations left"
if {$left > 0} {
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc [file join $RESULTS_DIR $ECO1_DRC_REPORT] -verbose 1 {*}$ROUTE_EXTRA_ARGS
}

extract_for_timing [file join $RESULTS_DIR eco1_repair.spef]
report_stage_timing "after the repair, both corners" $WORST_PATHS
report_corner_timing "after the repair, by corner"
report_worst_slack -min -digits 1
save_stage eco1_repair
