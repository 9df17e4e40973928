source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_scan.tcl

open_stage 4_global_place
set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# The clock pin is traced up through buffers, inverters and clock gates to a
# port. The first clock gate on the way names the flop's branch.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_source {net} {
    global clock_cache
    if {[info exists clock_cache($net)]} { return $clock_cache($net) }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set found [list [[lindex $bterms 0] getName] root]
    } else {
        set driver [driver_of $net]
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set found [list [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] [$inst getName]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set found [clock_source [[$inst findITerm A] getNet]]
        } else {
            error "clock net [$net getName] is driven by $master, which the scan stitching cannot trace"
        }
    }
    set clock_cache($net) $found
    return $found
}

# A first synchronizer stage takes its data, through buffers only, from a reset
# port or from a flop of the other clock. No chain may end on one.
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::RESET_PORTS} { return 1 }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match SDF* $master]} {
            return [expr {[lindex [clock_source [[$source findITerm CLK] getNet]] 0] ne $clock}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# ORDER BY PLACE
# Tiles are walked column by column, up one column and down the next. Within a
# tile the flops of one clock-gate branch follow each other.
proc serpentine_key {inst branch} {
    global SCAN_TILE
    lassign [$inst getLocation] x y
    set column [expr {int([um $x] / $SCAN_TILE)}]
    set row [expr {int([um $y] / $SCAN_TILE)}]
    set fine [um $y]
    if {$column % 2} {
        set row [expr {-$row}]
        set fine [expr {-$fine}]
    }
    list $column $row $branch $fine [um $x]
}

set domains [dict create]
foreach inst $flops {
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock branch
    if {$clock ni [list $CORE_CLOCK_PORT $REGISTER_CLOCK_PORT]} { error "[$inst getName] is clocked from $clock" }
    dict lappend domains $clock [list [serpentine_key $inst $branch] $inst $branch]
}
foreach clock [dict keys $domains] {
    set sorted [lsort -dictionary -index 0 [dict get $domains $clock]]
    dict set domains $clock $sorted
}

# CUT INTO CHAINS
# Equal shares, each cut moved to the nearest change of branch within
# SCAN_CUT_SLACK of a chain, then off a first synchronizer stage.
proc cut_chains {entries count clock} {
    global SCAN_CUT_SLACK
    set total [llength $entries]
    set share [expr {double($total) / $count}]
    set slack [expr {int($share * $SCAN_CUT_SLACK / 100.0)}]
    set cuts {0}
    for {set chain 1} {$chain < $count} {incr chain} {
        set ideal [expr {int(round($chain * $share))}]
        set best $ideal
        for {set step 0} {$step <= $slack} {incr step} {
            set found ""
            foreach at [list [expr {$ideal - $step}] [expr {$ideal + $step}]] {
                if {$at > [lindex $cuts end] && $at < $total && [lindex $entries $at-1 2] ne [lindex $entries $at 2]} {
                    set found $at
                    break
                }
            }
            if {$found ne ""} {
                set best $found
                break
            }
        }
        lappend cuts $best
    }
    lappend cuts $total
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains [lmap entry [lrange $entries [lindex $cuts $chain] [lindex $cuts $chain+1]-1] { lindex $entry 1 }]
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lindex $chains $chain]
        if {![first_stage [lindex $members end] $clock]} continue
        set position [expr {[llength $members] - 2}]
        while {$position >= 0 && [first_stage [lindex $members $position] $clock]} { incr position -1 }
        if {$position < 0} { error "chain $chain holds only first synchronizer stages" }
        set last [lindex $members end]
        lset members end [lindex $members $position]
        lset members $position $last
        lset chains $chain $members
    }
    return $chains
}

set first_stages {}
foreach inst $flops {
    if {[first_stage $inst [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]]} { lappend first_stages [$inst getName] }
}
puts "[llength $first_stages] first synchronizer stages, kept off the chain ends: [join $first_stages {, }]"

set core_chains [cut_chains [dict get $domains $CORE_CLOCK_PORT] [expr {$SCAN_CHAINS - 1}] $CORE_CLOCK_PORT]
set register_chain [cut_chains [dict get $domains $REGISTER_CLOCK_PORT] 1 $REGISTER_CLOCK_PORT]
set chains [concat $core_chains $register_chain]

# STITCH
# Each flop's QN feeds the next scan input, so every chain inverts. The last
# flop reaches the scan output through a buffer, which keeps the port load
# off a functional net.
proc port_net {name} { [[ord::get_db_block] findBTerm $name] getNet }
set buffer_master [$db findMaster $SCAN_OUT_BUFFER]
set lengths {}
set orphans {}
set wire 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set members [lindex $chains $chain]
    set net [port_net "$SCAN_IN_PORT\[$chain\]"]
    set previous ""
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$previous ne ""} {
            set wire [expr {$wire + abs([lindex [$inst getLocation] 0] - [lindex [$previous getLocation] 0])
                                  + abs([lindex [$inst getLocation] 1] - [lindex [$previous getLocation] 1])}]
        }
        set previous $inst
    }
    set output [port_net "$SCAN_OUT_PORT\[$chain\]"]
    set driver [driver_of $output]
    if {$driver ne ""} {
        $driver disconnect
        lappend orphans [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $members]
}

# The cells that drove the scan outputs low (a tie cell, perhaps a port buffer)
# go, back to the first one that still drives something else.
while {[llength $orphans]} {
    set inst [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set loaded 1 }
    }
    if {$loaded} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "" && [$driver getInst] ni $orphans} { lappend orphans [$driver getInst] }
    }
}

# REPORT
set core_lengths [lrange $lengths 0 end-1]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set members [lindex $chains $chain]
    puts [format "chain %2d  %5d flops  ends on %s" $chain [lindex $lengths $chain] [[lindex $members end] getName]]
}
puts [format "core chains %d to %d flops (%.1f%% apart), register-port chain %d flops, %.0f um of scan wire" \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] [lindex $lengths end] [um $wire]]
if {100.0 * ($longest - $shortest) / $shortest > $SCAN_BALANCE} { error "core chains differ by more than $SCAN_BALANCE%" }

check_constraints
save_stage 5_scan_stitch
