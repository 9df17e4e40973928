set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow common.tcl]
source [file join $flow settings_scan.tcl]

proc fail {message} {
    puts "FAIL hold buffers: $message"
    exit 1
}

# FAST CORNER
# Only the FF views are loaded, as for the FF timing model, because with the
# slow corner beside them the fast view takes the slow clock-to-output.
set input $::env(HOLD_INPUT)
set spef $::env(HOLD_SPEF)
set report_file [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : ""}]
foreach file [list $input $spef $SDC_FILE] {
    if {![file readable $file]} { fail "cannot read $file" }
}
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
foreach lib $FAST_LIB_FILES { read_liberty $lib }
if {[catch { if {[file extension $input] eq ".def"} { read_def $input } else { read_db $input } } message]} {
    fail "cannot read $input: $message"
}
set block [ord::get_db_block]

# CELL KINDS
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::buffer_masters $master]} {
        set cells [get_lib_cells -quiet */$master]
        dict set ::buffer_masters $master [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
    }
    dict get $::buffer_masters $master
}
set buffer_masters [dict create]

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc unit_of {name} { lindex [split [string map {\\ ""} $name] .] 0 }

# Loads behind a buffer, through further buffers, as {kind instance pin}
# with kind scan, data, macro, port or logic.
proc loads_of {inst} {
    set found {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set buffer [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set output [signal_pin $buffer output]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] ""] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $load]} {
                if {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend pending $load
                }
            } elseif {[[$load getMaster] isBlock]} {
                lappend found [list macro [$load getName] $pin]
            } elseif {[[$load getMaster] isSequential]} {
                lappend found [list [expr {$pin in $::scan_pins ? "scan" : "data"}] [$load getName] $pin]
            } else {
                lappend found [list logic [$load getName] $pin]
            }
        }
    }
    return $found
}

# The source ahead of a buffer, through further buffers, as {kind name}
# with kind port, macro, flop, logic or none.
proc source_of {inst} {
    for {set step 0} {$step < 1000} {incr step} {
        set input [signal_pin $inst input]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list none "[$inst getName] has an open input"] }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list none "[$net getName] has no driver"] }
        set inst [$driver getInst]
        if {[is_buffer $inst]} continue
        if {[[$inst getMaster] isBlock]} { return [list macro [$inst getName]] }
        if {[[$inst getMaster] isSequential]} { return [list flop [$inst getName]] }
        return [list logic [$inst getName]]
    }
    return [list none "a loop of buffers at [$inst getName]"]
}

# SCAN INPUT PINS
# The pin that a scan input port reaches, through buffers only, is the scan
# input of its flop, and every flop pin of that name is one.
set scan_pins {}
foreach bterm [$block getBTerms] {
    if {![string match "$SCAN_IN_PORT\\\[*" [$bterm getName]] && [$bterm getName] ne $SCAN_IN_PORT} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[is_buffer $load]} {
            set loads [loads_of $load]
        } else {
            set loads [list [list [expr {[[$load getMaster] isSequential] ? "data" : "logic"}] [$load getName] \
                [[$iterm getMTerm] getName]]]
        }
        foreach entry $loads {
            lassign $entry kind name pin
            if {$kind eq "data" && $pin ni $scan_pins} { lappend scan_pins $pin }
        }
    }
}
if {![llength $scan_pins]} { fail "no flop behind the $SCAN_IN_PORT ports, so the scan input pin is unknown" }

# HOLD BUFFERS
# The hold repair names each buffer it inserts hold<N>, and the name stays
# through the later stages.
set repair_name {^hold\d+$}
set hold_buffers {}
set masters [dict create]
foreach inst [$block getInsts] {
    if {![regexp $repair_name [$inst getName]]} continue
    lappend hold_buffers $inst
    dict incr masters [[$inst getMaster] getName]
}
if {![llength $hold_buffers]} { fail "no cell is named as the hold repair names its buffers ($repair_name)" }
set found [format "found by the instance name of the hold repair (%s): %s" $repair_name \
    [join [lmap {master count} $masters { format "%s %d" $master $count }] ", "]]
puts $found

# CLASSES
set classes {"scan path" "port input" "macro output" "register to register" "register to macro" "register to port"}
set members [dict create]
set first_load [dict create]
set unclassified {}
foreach inst $hold_buffers {
    set name [$inst getName]
    if {![is_buffer $inst]} {
        lappend unclassified "$name is a [[$inst getMaster] getName], not a buffer"
        continue
    }
    lassign [source_of $inst] source_kind source_name
    set loads [loads_of $inst]
    set load_kinds [lsort -unique [lmap entry $loads { lindex $entry 0 }]]
    set scan_source [expr {$source_kind eq "port" && [string match "$SCAN_IN_PORT*" $source_name]}]
    if {$source_kind eq "none"} {
        lappend unclassified "$name cannot be traced back: $source_name"
        continue
    } elseif {![llength $loads]} {
        lappend unclassified "$name drives nothing"
        continue
    } elseif {"scan" in $load_kinds || $scan_source} {
        set class "scan path"
    } elseif {$source_kind eq "port"} {
        set class "port input"
    } elseif {$source_kind eq "macro"} {
        set class "macro output"
    } elseif {"data" in $load_kinds || "logic" in $load_kinds} {
        set class "register to register"
    } elseif {"macro" in $load_kinds} {
        set class "register to macro"
    } else {
        set class "register to port"
    }
    dict lappend members $class $inst
    lassign [lindex $loads 0] load_kind load_name
    dict set first_load [$inst getName] [expr {$load_kind eq "port" ? "ports" : [unit_of $load_name]}]
}
if {[llength $unclassified]} {
    puts [join [lrange $unclassified 0 19] \n]
    fail "[llength $unclassified] hold buffers cannot be classified"
}

# ENDPOINTS
# A buffer feeds the endpoints of the hold paths through its output. The
# class reports the worst hold slack of all those endpoints, and a buffer
# counts for the unit of its worst endpoint, or of its first load if no hold
# path runs through it.
set ::clock_tree_built 1
if {[catch { read_constraints } message]} { fail $message }
set_propagated_clock [all_clocks]
if {[catch { read_spef $spef } message]} { fail "cannot read $spef: $message" }

set endpoints [dict create]
set untimed [dict create]
set units [dict create]
dict for {class insts} $members {
    set pins [dict create]
    foreach inst $insts {
        set output [[signal_pin $inst output] getMTerm]
        set paths [find_timing_paths -path_delay min -through [get_pins "[$inst getName]/[$output getName]"] \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            dict incr untimed $class
            dict incr units "$class,[dict get $first_load [$inst getName]]"
            continue
        }
        set worst [get_full_name [get_property [lindex $paths 0] endpoint]]
        dict incr units "$class,[expr {[string first / $worst] < 0 ? "ports" : [unit_of $worst]}]"
        foreach path $paths {
            set pin [get_property $path endpoint]
            dict set pins [get_full_name $pin] $pin
        }
    }
    dict set endpoints $class $pins
}

proc worst_slacks {} {
    set worst [dict create]
    dict for {class pins} $::endpoints {
        set slacks [lmap pin [dict values $pins] { get_property $pin slack_min }]
        dict set worst $class [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
    }
    return $worst
}
set routed [worst_slacks]
set routed_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]

# WITHOUT THE BUFFERS
# Taking the buffers out drops the routed wires of their nets, so both sides
# of this comparison use wires estimated from the placement. The routing
# layers are set as in the flow, because a DEF carries none and the estimate
# of the clock nets then shifts hold by over 20 ps.
source $SET_RC_TCL
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement
set estimated [worst_slacks]
set names [lmap inst $hold_buffers { $inst getName }]
# A do-not-touch mark (the spares and their nets) would keep a buffer in
# front of a spare flop. This session writes nothing, so the marks are lifted.
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
remove_buffers [get_cells $names]
foreach name $names {
    if {[$block findInst $name] ne "NULL"} { fail "$name could not be taken out" }
}
estimate_parasitics -placement
set removed [worst_slacks]

# REPORT
proc slack_text {value} {
    if {$value eq ""} { return "-" }
    format "%+.1f" $value
}
set total [llength $hold_buffers]
set lines {}
lappend lines [format "Hold buffers at FF, %s, %d buffers" [file tail $input] $total]
lappend lines $found
lappend lines [format "worst FF hold slack of all endpoints, routed: %+.1f ps" $routed_worst]
lappend lines ""
lappend lines [format "%-20s %8s %7s %9s %8s %10s %10s  %s" class buffers share endpoints routed estimated without \
    "units fed most"]
foreach class $classes {
    if {![dict exists $members $class]} {
        lappend lines [format "%-20s %8d %6.1f%% %9d %8s %10s %10s" $class 0 0.0 0 - - -]
        continue
    }
    set count [llength [dict get $members $class]]
    set fed {}
    dict for {key number} $units {
        lassign [split $key ,] key_class unit
        if {$key_class eq $class} { lappend fed $unit $number }
    }
    set fed [lrange [lsort -integer -decreasing -stride 2 -index 1 $fed] 0 7]
    lappend lines [format "%-20s %8d %6.1f%% %9d %8s %10s %10s  %s" $class $count [expr {100.0 * $count / $total}] \
        [dict size [dict get $endpoints $class]] [slack_text [dict get $routed $class]] \
        [slack_text [dict get $estimated $class]] [slack_text [dict get $removed $class]] \
        [join [lmap {unit number} $fed { format "%s %d" $unit $number }] ", "]]
}
lappend lines ""
lappend lines "Slacks in ps at FF. routed: with the buffers and the routed parasitics. estimated: with the"
lappend lines "buffers, wires estimated from the placement. without: every hold buffer taken out, wires estimated."
dict for {class count} $untimed { lappend lines "$count $class buffers feed no timed hold path" }
puts [join $lines \n]
if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
}
exit 0
