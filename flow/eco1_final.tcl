source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_route.tcl
source $FLOW_DIR/settings_scan.tcl
source $FLOW_DIR/settings_cts.tcl
source $FLOW_DIR/settings_eco1.tcl

set ::clock_tree_built 1
open_stage eco1_repair both
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Every filler of the release that no new cell covers goes back under its own
# name and place, and only the gaps beside the new cells get new fillers.
set release_cells [dict create]
set channel [open [file join $RESULTS_DIR $RELEASE_CELLS]]
foreach name [split [string trim [read $channel]] \n] { dict set release_cells $name 1 }
close $channel

set covered [dict create]
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} continue
    incr new_cells
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
puts "$new_cells cells are new since the release"

set restored 0
set dropped {}
set channel [open [file join $RESULTS_DIR $RELEASE_FILLERS]]
while {[gets $channel line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            lassign $span left end
            if {$x < $end && $left < $right} { set free 0; break }
        }
    }
    if {!$free} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $channel
puts "$restored fillers of the release put back, [llength $dropped] covered by new cells: [join $dropped { }]"
filler_placement -prefix $ECO_FILLER_PREFIX $FILLER_CELLS
global_connect
check_placement
check_macros

# OUTPUTS
write_db [file join $RESULTS_DIR $ECO1_NAME.odb]
write_def [file join $RESULTS_DIR $ECO1_NAME.def]
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILLER_CELLS] [file join $RESULTS_DIR $ECO1_NAME.v]

# FINAL REPORT
extract_for_timing [file join $RESULTS_DIR $ECO1_NAME.spef]
report_stage_timing "ECO 1 final, extracted, both corners" $WORST_PATHS
report_corner_timing "ECO 1 final, extracted, by corner"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
