source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_route.tcl

open_stage 6_detail_place
set block [ord::get_db_block]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
set_global_routing_layer_adjustment M6-M7 $UPPER_LAYER_ADJUSTMENT
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $RESULTS_DIR $CONGESTION_REPORT] \
    -guide_file [file join $RESULTS_DIR $PLACEMENT_GUIDES]

report_overflow [file join $RESULTS_DIR $CONGESTION_REPORT]

estimate_parasitics -global_routing
report_stage_timing "global route, SS, ideal clocks"
save_stage 7_global_route
