source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_scan.tcl

open_stage 3_scan_swap
set db [ord::get_db]
set block [ord::get_db_block]
if {![info exists SPARE_MIX]} { error "the spare settings are not read: set FLOW_GRADE_SETTINGS" }

# SPARE GROUPS (Design plan, Spare cells)
# Groups of spare cells stand on a staggered grid over the rows, so that every
# site lies within SPARE_PLACE_REACH of a group's centre; a grid point over a
# macro, its halo or a blockage moves to the nearest rows that hold a group,
# and the site furthest from every group gets one more until none is
# further. The groups are fixed before global placement.

# KINDS
# A group stands in two rows, one above the other, so that it fits the rows
# of a pin channel between two macro columns: the first members in SPARE_MIX's
# order fill the lower row up to half the group's width, the rest the upper.
set group_masters {}
set total_width 0
foreach {kind name count} $SPARE_MIX {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare master $name is not in the kit" }
    for {set k 0} {$k < $count} {incr k} {
        lappend group_masters $kind $k $master
        set total_width [expr {$total_width + [$master getWidth]}]
    }
}
set lower_width 0
set split 0
foreach {kind k master} $group_masters {
    if {$lower_width >= $total_width / 2} break
    set lower_width [expr {$lower_width + [$master getWidth]}]
    incr split 3
}
set group_width [expr {max($lower_width, $total_width - $lower_width)}]

# FREE SITES
# Each row's free stretches, in database units: the row less the cells that
# stand in it (taps), the macros with their halo and the placement blockages.
set hard_keep_outs {}
foreach inst [macros] {
    set box [$inst getBBox]
    set halo [dbu $MACRO_HALO]
    lappend hard_keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend hard_keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_outs $hard_keep_outs
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract {stretches x0 x1} {
    set kept {}
    foreach stretch $stretches {
        lassign $stretch a b
        if {$x1 <= $a || $x0 >= $b} { lappend kept $stretch; continue }
        if {$x0 > $a} { lappend kept [list $a $x0] }
        if {$x1 < $b} { lappend kept [list $x1 $b] }
    }
    return $kept
}

# Rows by their lower edge; a row split by macros has several pieces.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach keep_out $keep_outs {
        lassign $keep_out a b c d
        if {$d <= $y0 || $b >= $y1} continue
        set stretches [subtract $stretches $a $c]
    }
    dict lappend rows $y0 [list $row $y1 $stretches]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# The free stretches of the rows with lower edge y (all pieces), with the
# piece each stretch belongs to.
proc stretches_at {y} {
    global rows
    set found {}
    if {![dict exists $rows $y]} { return $found }
    foreach piece [dict get $rows $y] {
        lassign $piece row y1 stretches
        foreach stretch $stretches { lappend found [list $row {*}$stretch] }
    }
    return $found
}

proc inside {stretches x0 x1} {
    foreach stretch $stretches {
        lassign $stretch row a b
        if {$x0 >= $a && $x1 <= $b} { return $row }
    }
    return ""
}

# The nearest place to (x, y) on the site grid where the group's two rows fit,
# each free over the group's width: {lower_row upper_row x} or empty.
proc group_place {x y} {
    global rows group_width site_width row_height
    set best ""
    set best_distance 1e18
    foreach y0 [dict keys $rows] {
        set dy [expr {abs($y0 + $row_height - $y)}]
        if {$dy >= $best_distance} continue
        set upper [stretches_at [expr {$y0 + $row_height}]]
        if {![llength $upper]} continue
        foreach stretch [stretches_at $y0] {
            lassign $stretch row a b
            if {$b - $a < $group_width} continue
            set origin [[$row getBBox] xMin]
            set start [expr {min(max($x - $group_width / 2, $a), $b - $group_width)}]
            set start [expr {$origin + int(ceil(double($start - $origin) / $site_width)) * $site_width}]
            if {$start + $group_width > $b} { set start [expr {$start - $site_width}] }
            # Slide along the stretch, nearest first, until the upper row is free too.
            set placed ""
            for {set shift 0} {$shift <= $b - $a} {incr shift $site_width} {
                foreach candidate [list [expr {$start - $shift}] [expr {$start + $shift}]] {
                    if {$candidate < $a || $candidate + $group_width > $b} continue
                    set upper_row [inside $upper $candidate [expr {$candidate + $group_width}]]
                    if {$upper_row ne ""} {
                        set placed [list $row $upper_row $candidate]
                        break
                    }
                }
                if {$placed ne ""} break
                if {$start - $shift < $a && $start + $shift + $group_width > $b} break
            }
            if {$placed eq ""} continue
            set distance [expr {abs([lindex $placed 2] + $group_width / 2 - $x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $placed
            }
        }
    }
    return $best
}

proc take {row x0 x1} {
    global rows
    set y0 [[$row getBBox] yMin]
    set pieces {}
    foreach piece [dict get $rows $y0] {
        lassign $piece other y1 stretches
        if {$other eq $row} { set stretches [subtract $stretches $x0 $x1] }
        lappend pieces [list $other $y1 $stretches]
    }
    dict set rows $y0 $pieces
}

# GRID
set reach [dbu $SPARE_PLACE_REACH]
set centres {}
set row_index 0
for {set y [expr {[$core yMin] + $reach / 2}]} {$y < [$core yMax]} {incr y $reach} {
    set offset [expr {$row_index % 2 ? $reach : 0}]
    for {set x [expr {[$core xMin] + $reach / 2 + $offset}]} {$x < [$core xMax] + $reach} {incr x [expr {2 * $reach}]} {
        lappend centres [list [expr {min($x, [$core xMax] - $reach / 4)}] $y]
    }
    incr row_index
}
set groups {}
proc add_group {x y} {
    global groups group_width row_height
    set found [group_place $x $y]
    if {$found eq ""} { error "no rows near ([um $x], [um $y]) hold a spare group" }
    lassign $found lower upper start
    set centre [list [expr {$start + $group_width / 2}] [expr {[[$lower getBBox] yMin] + $row_height}]]
    # A grid point that lands on another group's place adds nothing.
    foreach group $groups {
        lassign [lindex $group 3] cx cy
        if {abs($cx - [lindex $centre 0]) + abs($cy - [lindex $centre 1]) < $::reach / 2} { return 0 }
    }
    take $lower $start [expr {$start + $group_width}]
    take $upper $start [expr {$start + $group_width}]
    lappend groups [list $lower $upper $start $centre]
    return 1
}
set grid_groups 0
foreach centre $centres { incr grid_groups [add_group {*}$centre] }

# COVER
# The rows are sampled every SPARE_SAMPLE_STEP, along each row and across
# the rows. The sample furthest from every group centre gets a group while it
# lies beyond reach.
set step [dbu $SPARE_SAMPLE_STEP]
set samples {}
set last_y -1e18
foreach row [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]] {
    set box [$row getBBox]
    if {[$box yMin] != $last_y && [$box yMin] - $last_y < $step} continue
    set last_y [$box yMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach keep_out $hard_keep_outs {
        lassign $keep_out a b c d
        if {$d <= [$box yMin] || $b >= [$box yMax]} continue
        set stretches [subtract $stretches $a $c]
    }
    foreach stretch $stretches {
        lassign $stretch a b
        for {set x $a} {$x <= $b} {incr x $step} { lappend samples $x $y }
    }
}
proc furthest {} {
    global samples groups
    set worst -1
    set where {}
    foreach {x y} $samples {
        set nearest 1e18
        foreach group $groups {
            lassign [lindex $group 3] cx cy
            set d [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$d < $nearest} { set nearest $d }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set where [list $x $y]
        }
    }
    list $worst {*}$where
}
set cover_groups 0
while 1 {
    lassign [furthest] worst x y
    if {$worst <= $reach} break
    if {$cover_groups >= $SPARE_MAX_COVER_GROUPS} {
        error [format "a site stays %.1f um from every spare group after %d groups" [um $worst] $cover_groups]
    }
    if {![add_group $x $y]} { error [format "no group can be added near (%.1f, %.1f) um" [um $x] [um $y]] }
    incr cover_groups
}
puts [format "%d spare groups: %d on the grid, %d added for cover; every site within %.1f um of a group centre" \
    [llength $groups] $grid_groups $cover_groups [um $worst]]

# CELLS
# In each group the cells stand side by side in SPARE_MIX's order. Every
# input but a flop's clock and scan pins is on the group's TIELO, and the
# TIEHI waits for a change. A layout that sets SPARE_TIEHI_KINDS puts the
# inputs of those kinds on the group's TIEHI instead, so that the TIEHI is on
# a net from the start. A flop is clocked from the core clock, takes the
# scan enable, and gets its scan input and output when the chains are
# stitched; the other outputs stay open.
set clock_net [[$block findBTerm $CORE_CLOCK_PORT] getNet]
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set cells 0
set area 0.0
set index 0
foreach group [lsort -command {apply {{a b} {
        set ya [lindex $a 3 1]; set yb [lindex $b 3 1]
        if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
        expr {[lindex $a 3 0] < [lindex $b 3 0] ? -1 : 1}
    }}} $groups] {
    lassign $group lower upper start
    set prefix [format "%sg%02d" $SPARE_PREFIX $index]
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high ""
    set members {}
    set row $lower
    set x $start
    set position 0
    foreach {kind k master} $group_masters {
        if {$position == $split} {
            set row $upper
            set x $start
        }
        incr position 3
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        set x [expr {$x + [$master getWidth]}]
        lappend members $kind $inst
        incr cells
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    foreach {kind inst} $members {
        if {$kind eq "tiehi" && [info exists SPARE_TIEHI_KINDS] && [llength $SPARE_TIEHI_KINDS]} {
            set high [odb::dbNet_create $block ${prefix}_hi]
            [$inst findITerm H] connect $high
        }
    }
    foreach {kind inst} $members {
        switch -- $kind {
            tielo { [$inst findITerm L] connect $low }
            tiehi {}
            flop {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm D] connect $low
                set qn [odb::dbNet_create $block [$inst getName]_qn]
                [$inst findITerm QN] connect $qn
            }
            default {
                set tie $low
                if {[info exists SPARE_TIEHI_KINDS] && $kind in $SPARE_TIEHI_KINDS} {
                    if {$high eq ""} { error "SPARE_TIEHI_KINDS needs a TIEHI in SPARE_MIX" }
                    set tie $high
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie }
                }
            }
        }
        $inst setPlacementStatus FIRM
    }
    $low setDoNotTouch 1
    if {$high ne ""} { $high setDoNotTouch 1 }
    incr index
}

# Repair, resizing and buffering leave the spares and their tie nets alone.
# The flops are held once the clock tree stands, since the tree builder moves
# them to their quadrant's tap.
foreach inst [$block getInsts] {
    if {[string match ${SPARE_PREFIX}* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
puts [format "%d spare cells in %d groups of %d, %.1f um2" $cells [llength $groups] [expr {[llength $group_masters] / 3}] $area]

global_connect
check_constraints {*/SI}
save_stage 3_spares
