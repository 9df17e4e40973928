source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_place.tcl

open_stage 3_scan_swap
check_constraints {*/SI}
check_macros

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED

estimate_parasitics -placement
report_stage_timing "global placement, SS, ideal clocks"
save_stage 4_global_place
