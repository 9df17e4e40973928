source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_route.tcl

open_stage 6_detail_place
set block [ord::get_db_block]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $RESULTS_DIR $CONGESTION_REPORT] \
    -guide_file [file join $RESULTS_DIR $ROUTE_GUIDES]

# OVERFLOW
# Each overflowing gcell of the report counts, in total and where it lies over
# the tile cache (the banks with their pin channels).
source $FLOW_DIR/settings_floorplan.tcl
set banks {}
foreach inst [macros] {
    if {[[$inst getMaster] getName] ne $TILE_CACHE_MASTER} continue
    set box [$inst getBBox]
    set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {$banks eq ""} { set banks $outline }
    lassign $banks a b c d
    set banks [list [expr {min($a, [lindex $outline 0])}] [expr {min($b, [lindex $outline 1])}] \
        [expr {max($c, [lindex $outline 2])}] [expr {max($d, [lindex $outline 3])}]]
}
lassign $banks bank_x0 bank_y0 bank_x1 bank_y1
set channel [open [file join $RESULTS_DIR $CONGESTION_REPORT]]
set report [read $channel]
close $channel
set total 0
set gcells 0
set over_banks 0
set bank_gcells 0
foreach {- excess x0 y0 x1 y1} [regexp -all -inline \
        {congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
    incr total $excess
    incr gcells
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x >= $bank_x0 && $x <= $bank_x1 && $y >= $bank_y0 && $y <= $bank_y1} {
        incr over_banks $excess
        incr bank_gcells
    }
}
puts [format "overflow %d tracks in %d gcells, %d tracks in %d gcells over the banks (%.1f, %.1f) to (%.1f, %.1f) um" \
    $total $gcells $over_banks $bank_gcells $bank_x0 $bank_y0 $bank_x1 $bank_y1]

estimate_parasitics -global_routing
report_stage_timing "global route, SS, ideal clocks"
save_stage 7_global_route
