source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_scan.tcl

open_stage 2_pdn
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN TWINS
# ASAP7's scan flops (SDFH, SDFL) have QN only and no asynchronous set or reset,
# so a flop of any other kind has no twin and stops the stage.
proc scan_twin {master} {
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        return [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    }
    if {[regexp {^(DFF|ASYNC)} $name]} { error "flop master $name has no scan twin" }
    return ""
}

set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    dict incr swapped [$twin getName]
}

set total 0
dict for {master count} $swapped {
    puts [format "%6d %s" $count $master]
    incr total $count
}
puts "$total flops swapped to their scan twins, scan inputs open until stitching"

set cell_area 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "cells and macros %.0f um2, %.1f%% of the core" $cell_area \
    [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]]

check_constraints {*/SI}
save_stage 3_scan_swap
