source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_route.tcl

set ::clock_tree_built 1
open_stage 8_clock_tree both
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
set_global_routing_layer_adjustment M6-M7 $UPPER_LAYER_ADJUSTMENT
global_route -allow_congestion -verbose -congestion_report_file [file join $RESULTS_DIR $ROUTE_CONGESTION_REPORT]
report_overflow [file join $RESULTS_DIR $ROUTE_CONGESTION_REPORT]

estimate_parasitics -global_routing
report_stage_timing "global route after the tree, both corners"
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN
repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose

# The incremental route places only the nets that the repair touched, and can
# leave them over the banks where the first route had found room. A layout
# that sets ROUTE_AFTER_REPAIR to full routes every net again.
if {$ROUTE_AFTER_REPAIR eq "full"} {
    global_route -allow_congestion -verbose -congestion_report_file [file join $RESULTS_DIR $ROUTE_CONGESTION_REPORT]
}

estimate_parasitics -global_routing
report_stage_timing "global route, repaired" $WORST_PATHS
report_worst_slack -min -digits 1
lassign [report_overflow [file join $RESULTS_DIR $ROUTE_CONGESTION_REPORT]] overflow over_banks

# GATE TO DETAILED ROUTING
# With every supply stack on the register files, the global router counts
# 140 to 170 tracks of M6 overflow over the version table, which detailed
# routing cleared in six passes. Over the banks, where only M5 to M7 are
# free, no overflow is let through.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$over_banks > 0 || $overflow > $ROUTE_OVERFLOW_LIMIT || $setup_slack < $ROUTE_START_SLACK} {
    error [format "not ready for detailed routing: overflow %d tracks, %d over the banks, setup slack %.1f ps" \
        $overflow $over_banks $setup_slack]
}

# ANTENNAS
# The derived technology LEF carries the kit's antenna rules, if any; the
# check runs either way and the count is reported.
set antennas [check_antennas -report_file [file join $RESULTS_DIR $ANTENNA_REPORT]]
puts "antenna violations on global routes: $antennas"

write_guides [file join $RESULTS_DIR $ROUTE_GUIDES]
save_stage 9_route_global
