source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_place.tcl

# A stepping with spare cells starts from the stage that placed them.
open_stage [expr {[info exists PLACE_INPUT_STAGE] ? $PLACE_INPUT_STAGE : "3_scan_swap"}]
check_constraints {*/SI}
check_macros

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
# START FROM A LAYOUT
# A layout that sets PLACE_START_DEF starts from the register places of that
# layout (registers keep their names through synthesis), with every other cell
# at the mean place of the placed cells it connects to. Started from nothing,
# release 1.1's netlist spread the tag store along the whole south band, and
# its nets to the version table crossed over the version-table macros, where
# only M6 runs east and west.
set start_options {}
if {[info exists PLACE_START_DEF]} {
    set block [ord::get_db_block]
    set channel [open $PLACE_START_DEF]
    set seeded 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*-\s+(\S+)\s+(SDF\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} continue
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL" || [$inst isFixed]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr seeded
    }
    close $channel
    if {$seeded == 0} { error "no register of $PLACE_START_DEF is in this netlist" }

    # Nets of more than PLACE_START_FANOUT pins (clock, scan enable, resets)
    # give no place.
    set open {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} { lappend open $inst }
    }
    for {set pass 0} {$pass < $PLACE_START_PASSES && [llength $open]} {incr pass} {
        set places {}
        set still {}
        foreach inst $open {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $PLACE_START_FANOUT} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count} { lappend places $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}] } else { lappend still $inst }
        }
        foreach {inst x y} $places {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        set open $still
    }
    puts "placement start: $seeded registers from $PLACE_START_DEF, [llength $open] cells left to the placer"
    set start_options -skip_initial_place
}

global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED {*}$start_options

estimate_parasitics -placement
report_stage_timing "global placement, SS, ideal clocks"
save_stage 4_global_place
