# The spare plan's figures from release 1.1 (PLAN_PART): the functions in the
# control units' register cones, ECO 1's functions, and the control units'
# setup slack at SS on the routed layout.
set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow settings.tcl]
source [file join $flow settings_spare.tcl]

proc fail {message} {
    puts "FAIL spare plan: $message"
    exit 1
}
foreach name {PLAN_PART PLAN_REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set part $::env(PLAN_PART)
set lines {}
proc say {line} {
    global lines
    lappend lines $line
    puts $line
}

# The function of a kit cell: its name without drive and Vt, so that AO22x1 and
# AO22x2 count together.
proc function_of {master} {
    if {[regexp {^(.*?)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_[A-Z]+$} $master -> base]} { return $base }
    return $master
}

# The functions that the spare kinds stand for, first match wins: a kind is
# the gate that a change on this block takes for the function, as
# SPARE_FUNCTION_KINDS in the spare settings lists them.
proc kind_of {function} {
    foreach {pattern kind} $::SPARE_FUNCTION_KINDS {
        if {[regexp "^($pattern)\$" $function]} { return $kind }
    }
    return other
}

# Registers, clock gates and macros are not gates of a cone.
proc sequential {master} {
    expr {[regexp {^(DFF|SDF|ICG|ASYNC|DHL|DLL)} $master] || [regexp {^fake} $master] || $master eq $::DESIGN_NAME}
}

proc unit_registers {units} {
    set found {}
    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![regexp {^(DFF|SDF)} $master]} continue
        foreach unit $units {
            if {[string match "$unit.*" $name]} { lappend found $cell }
        }
    }
    return $found
}

proc tally {cells title} {
    set functions [dict create]
    set kinds [dict create]
    foreach cell $cells {
        set master [get_property $cell ref_name]
        if {[sequential $master]} continue
        set function [function_of $master]
        dict incr functions $function
        dict incr kinds [kind_of $function]
    }
    set total [tcl::mathop::+ 0 {*}[dict values $functions]]
    say "$title: $total gates"
    say [format "  %-10s %7s %6s" kind gates share]
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
        say [format "  %-10s %7d %5.1f%%" $kind $count [expr {100.0 * $count / max($total, 1)}]]
    }
    say "  functions, most used first:"
    set row {}
    foreach {function count} [lsort -stride 2 -index 1 -integer -decreasing $functions] {
        lappend row "$function $count"
    }
    say "    [join $row {, }]"
    return $kinds
}

switch -- $part {
    cones {
        if {![info exists ::env(PLAN_NETLIST)]} { fail "PLAN_NETLIST is not set" }
        foreach lib $LIB_FILES { read_liberty $lib }
        if {[catch { read_verilog $::env(PLAN_NETLIST) } message]} { fail "cannot read $::env(PLAN_NETLIST): $message" }
        link_design $DESIGN_NAME
        say "fan-in cones of the control units' registers, $::env(PLAN_NETLIST)"
        set union {}
        set registers 0
        foreach unit $SPARE_CONTROL_UNITS {
            set regs [unit_registers [list $unit]]
            if {![llength $regs]} { fail "no register in $unit" }
            incr registers [llength $regs]
            set cone [get_fanin -to [get_pins -of_objects $regs -filter "direction == input"] -flat -only_cells]
            set gates [llength [lmap cell $cone { if {[sequential [get_property $cell ref_name]]} continue { set cell } }]]
            say [format "%-8s %5d registers, %6d gates in their cones, %.2f gates a register" $unit [llength $regs] \
                $gates [expr {double($gates) / [llength $regs]}]]
            lappend union {*}$cone
        }
        set union [lsort -unique $union]
        set kinds [tally $union "all four units, $registers registers"]
        if {[dict exists $kinds other]} { say "  (other: functions that no spare kind stands for)" }
    }
    eco {
        foreach name {PLAN_NETLIST PLAN_CELLS} {
            if {![info exists ::env($name)]} { fail "$name is not set" }
        }
        foreach lib $LIB_FILES { read_liberty $lib }
        if {[catch { read_verilog $::env(PLAN_NETLIST) } message]} { fail "cannot read $::env(PLAN_NETLIST): $message" }
        link_design $DESIGN_NAME
        if {[catch { open $::env(PLAN_CELLS) } channel]} { fail "cannot read $::env(PLAN_CELLS)" }
        set names [split [string trim [read $channel]] \n]
        close $channel
        set cells {}
        set flops 0
        foreach name $names {
            set cell [get_cells -quiet $name]
            if {$cell eq ""} { fail "ECO cell $name is not in the netlist" }
            if {[sequential [get_property $cell ref_name]]} { incr flops }
            lappend cells $cell
        }
        say "ECO 1's cells, $::env(PLAN_CELLS) on $::env(PLAN_NETLIST): $flops register(s)"
        tally $cells "ECO 1"
    }
    slack {
        foreach name {PLAN_INPUT PLAN_SPEF} {
            if {![info exists ::env($name)]} { fail "$name is not set" }
        }
        read_lef $TECH_LEF
        foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
        foreach lib $LIB_FILES { read_liberty $lib }
        if {[catch { read_db $::env(PLAN_INPUT) } message]} { fail "cannot read $::env(PLAN_INPUT): $message" }
        set ::clock_tree_built 1
        read_sdc $SDC_FILE
        set_propagated_clock [all_clocks]
        source $SET_RC_TCL
        if {[catch { read_spef $::env(PLAN_SPEF) } message]} { fail "cannot read $::env(PLAN_SPEF): $message" }
        set slacks {}
        set worst_name ""
        foreach unit $SPARE_CONTROL_UNITS {
            set regs [unit_registers [list $unit]]
            set pins [get_pins -of_objects $regs -filter "direction == input"]
            set pins [lmap pin $pins { if {[regexp {/D$} [get_full_name $pin]]} { set pin } else continue }]
            set unit_slacks {}
            foreach pin $pins {
                set slack [get_property $pin slack_max]
                if {$slack eq "" || ![string is double $slack] || $slack > 1e6} continue
                lappend unit_slacks $slack
                lappend slacks [list $slack [get_full_name $pin]]
            }
            set sorted [lsort -real $unit_slacks]
            if {![llength $sorted]} { fail "no timed D pin in $unit" }
            say [format "%-8s %5d D pins, setup slack at SS: worst %.1f ps, 5th percentile %.1f ps, median %.1f ps" \
                $unit [llength $sorted] [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 20}]] \
                [lindex $sorted [expr {[llength $sorted] / 2}]]]
        }
        set sorted [lsort -real -index 0 $slacks]
        set count [llength $sorted]
        say [format "all four units, %d D pins: worst %.1f ps (%s)" $count {*}[lindex $sorted 0]]
        foreach share {1 5 10 25 50} {
            set at [expr {int($count * $share / 100.0)}]
            say [format "  %2d%% of the D pins have less than %.1f ps" $share [lindex $sorted $at 0]]
        }
        say "  D pins under $SPARE_SLACK_BUDGET ps: [llength [lmap entry $sorted { if {[lindex $entry 0] < $SPARE_SLACK_BUDGET} { set entry } else continue }]]"
        say "  the 10 worst:"
        foreach entry [lrange $sorted 0 9] { say [format "    %7.1f  %s" {*}$entry] }
    }
    default { fail "unknown part $part" }
}

set channel [open $::env(PLAN_REPORT) w]
puts $channel [join $lines \n]
close $channel
