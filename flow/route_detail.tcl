source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_route.tcl

set ::clock_tree_built 1
open_stage 9_route_global both
set_propagated_clock [all_clocks]
set_thread_count $ROUTE_THREADS

# DETAILED ROUTE
# Signals stay on M2 to M7. M1 is reached only for pin access.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
read_guides [file join $RESULTS_DIR $ROUTE_GUIDES]
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc [file join $RESULTS_DIR $ROUTE_DRC_REPORT] -verbose 1 {*}$ROUTE_EXTRA_ARGS

set antennas [check_antennas -report_file [file join $RESULTS_DIR $ANTENNA_REPORT]]
puts "antenna violations after detailed routing: $antennas"

save_stage 10_route_detail

extract_for_timing [file join $RESULTS_DIR 10_route_detail.spef]
report_stage_timing "routed, extracted, both corners" $WORST_PATHS
report_corner_timing "routed, extracted, by corner"
report_worst_slack -min -digits 1
