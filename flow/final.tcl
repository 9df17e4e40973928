source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_route.tcl
source $FLOW_DIR/settings_scan.tcl
source $FLOW_DIR/settings_cts.tcl

set ::clock_tree_built 1
open_stage 11_eco both
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Fillers only: a decap cell placed after routing can break spacing to the
# wires beside it. Each Vt has its own, to match the implant of its neighbours.
filler_placement $FILLER_CELLS
global_connect
check_placement
check_macros

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db [file join $RESULTS_DIR $FINAL_NAME.odb]
write_def [file join $RESULTS_DIR $FINAL_NAME.def]
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILLER_CELLS] [file join $RESULTS_DIR $FINAL_NAME.v]

# FINAL REPORT
extract_for_timing [file join $RESULTS_DIR $FINAL_NAME.spef]
report_stage_timing "final, extracted, both corners" $WORST_PATHS
report_corner_timing "final, extracted, by corner"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
source $FLOW_DIR/../scripts/clock_insertion.tcl
