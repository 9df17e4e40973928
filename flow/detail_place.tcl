source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_scan.tcl

open_stage 5_scan_stitch
set block [ord::get_db_block]
check_constraints

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
# PORT BUFFERS
# Every port that switches reaches its logic through a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# SCAN ENABLE TREE
proc fanout_tree {net level} {
    set loads 0
    set buffers 0
    set widest [expr {[llength [$net getITerms]] - 1}]
    set depth $level
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr loads
            continue
        }
        set output [lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
        lassign [fanout_tree [$output getNet] [expr {$level + 1}]] below_loads below_buffers below_widest below_depth
        incr loads $below_loads
        incr buffers [expr {$below_buffers + 1}]
        set widest [expr {max($widest, $below_widest)}]
        set depth [expr {max($depth, $below_depth)}]
    }
    list $loads $buffers $widest $depth
}
lassign [fanout_tree [[$block findBTerm $SCAN_ENABLE_PORT] getNet] 0] loads buffers widest depth
puts "scan enable: $loads loads behind $buffers buffers in $depth levels, at most $widest loads on a net"
if {$buffers == 0} { error "scan enable has no buffer tree" }

estimate_parasitics -placement
report_stage_timing "placed, SS, ideal clocks" $WORST_PATHS

write_def [file join $RESULTS_DIR $PLACED_DEF]
write_verilog -remove_cells [list $TAP_CELL_NAME] [file join $RESULTS_DIR $PLACED_NETLIST]
save_stage 6_detail_place
