source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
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
# A layout on another outline maps each place along each axis through the
# knots of PLACE_START_MAP_X and PLACE_START_MAP_Y, pairs of a place on the
# start's floorplan and the same place on this one (um), linearly between.
proc map_place {value knots} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set value [expr {double($value) / $unit}]
    set pairs [lsort -real -index 0 $knots]
    lassign [lindex $pairs 0] a0 b0
    if {$value <= $a0} { return [expr {round(($b0 + $value - $a0) * $unit)}] }
    foreach pair [lrange $pairs 1 end] {
        lassign $pair a1 b1
        if {$value <= $a1} { return [expr {round(($b0 + ($value - $a0) * ($b1 - $b0) / ($a1 - $a0)) * $unit)}] }
        lassign $pair a0 b0
    }
    expr {round(($b0 + $value - $a0) * $unit)}
}

set start_options {}
if {[info exists PLACE_START_DEF]} {
    set block [ord::get_db_block]
    set channel [open $PLACE_START_DEF]
    set seeded 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*-\s+(\S+)\s+(SDF\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} continue
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL" || [$inst isFixed]} continue
        if {[info exists PLACE_START_MAP_X]} {
            set x [map_place $x $PLACE_START_MAP_X]
            set y [map_place $y $PLACE_START_MAP_Y]
        }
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

# CHANNEL CAPS
# A layout that sets CHANNEL_DENSITY caps the cell density in every pin
# channel between two facing macros, and VERSION_STRIP_DENSITY in the strip
# between the version table and the banks, so that the macros' pin wires and
# the version table's read data keep tracks there. The caps guide global
# placement alone.
set caps {}
if {[info exists CHANNEL_DENSITY]} {
    set columns {}
    foreach inst [macros] {
        set box [$inst getBBox]
        lappend columns [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
    }
    foreach west $columns {
        lassign $west a0 b0 a1 b1 orient
        if {$orient ne "MY"} continue
        foreach east $columns {
            lassign $east c0 d0 c1 d1 other
            if {$other ne "R0" || $c0 <= $a1 || $c0 - $a1 > 2 * $PIN_CHANNEL || abs($d0 - $b0) > 0.01} continue
            lappend caps [list [expr {$a1 + $MACRO_HALO}] $b0 [expr {$c0 - $MACRO_HALO}] $b1] $CHANNEL_DENSITY
        }
    }
}
if {[info exists VERSION_STRIP_DENSITY]} {
    set version_x0 1e9
    set version_x1 -1e9
    set version_top -1e9
    set bank_bottom 1e9
    foreach inst [macros] {
        set box [$inst getBBox]
        if {[string match $VERSION_TABLE_PATTERN [$inst getName]]} {
            set version_x0 [expr {min($version_x0, [um [$box xMin]])}]
            set version_x1 [expr {max($version_x1, [um [$box xMax]])}]
            set version_top [expr {max($version_top, [um [$box yMax]])}]
        } elseif {[[$inst getMaster] getName] eq $TILE_CACHE_MASTER} {
            set bank_bottom [expr {min($bank_bottom, [um [$box yMin]])}]
        }
    }
    lappend caps [list $version_x0 [expr {$version_top + $MACRO_HALO}] $version_x1 [expr {$bank_bottom - $MACRO_HALO}]] \
        $VERSION_STRIP_DENSITY
}
set cap_blockages {}
foreach {area density} $caps {
    lappend cap_blockages [create_blockage -region $area -max_density $density]
    puts [format "cap (%.2f %.2f) (%.2f %.2f) um at %s%% cells" {*}$area $density]
}

global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED {*}$start_options

# The caps guide global placement alone: detailed placement and the checks
# take every blockage as a hard one.
foreach blockage $cap_blockages { odb::dbBlockage_destroy $blockage }

estimate_parasitics -placement
report_stage_timing "global placement, SS, ideal clocks"
save_stage 4_global_place
