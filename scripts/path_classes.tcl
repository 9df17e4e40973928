# Setup paths at SS by class: the worst path into every endpoint whose slack is
# under CLASS_LIMIT (ps), sorted into the classes that the speed grade is
# closed by, with the count, worst slack and worst path of each class.
#
#   CLASS_INPUT   the router's database (.odb) of a flow stage
#   CLASS_SPEF    extracted wires for it; without, wires are estimated from
#                 placement (global routes where the database has them)
#   CLASS_LIMIT   endpoints with setup slack under this many ps are counted;
#                 every endpoint is read for the worst slack of each class
#   CLASS_REPORT  the report file; the table is printed as well
#   CLASS_TREE    1 once the clock tree is built (propagated clocks)
# The core period comes from the constraints (CORE_PERIOD_PS).
#
# Classes, first match wins, by the path's start and end:
#   port in, port out       a port starts or ends the path
#   macro read              a macro's output pin starts it
#   macro write             a macro's input pin ends it
#   counter increment       it ends in a counter of the register block
#   scoreboard broadcast    it starts or ends in the wake scoreboard
#   crossbar                it ends in a bank's lane data register, which
#                           the quad crossbar's write and fill sides load
#   UNIT to UNIT            else, the two top-level units or generate
#                           blocks (g_bank: the cache banks' registers)
set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow settings.tcl]
foreach name {CLASS_INPUT CLASS_LIMIT CLASS_REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL path classes: $name is not set"
        exit 1
    }
}
set input $::env(CLASS_INPUT)
set limit $::env(CLASS_LIMIT)
set tree [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE)}]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
foreach lib $LIB_FILES { read_liberty $lib }
read_db $input
if {$tree} { set ::clock_tree_built 1 }
read_sdc $SDC_FILE
if {$tree} { set_propagated_clock [all_clocks] }
source $SET_RC_TCL
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
    set wires "extracted ($::env(CLASS_SPEF))"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

set block [ord::get_db_block]
proc is_macro_pin {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} { return 0 }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}
# The top-level unit or generate block (its index dropped) that holds a pin.
proc unit {name} {
    if {[regexp {^([A-Za-z0-9_]+)(\[\d+\])?[./]} $name -> unit]} { return $unit }
    return top
}
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[get_ports -quiet $start_name] ne ""} { return "port in" }
    if {[get_ports -quiet $end_name] ne ""} { return "port out" }
    if {[is_macro_pin $start]} { return "macro read" }
    if {[is_macro_pin $end]} { return "macro write" }
    if {[string match {u_csr.g_counter*} $end_name] || [regexp {^u_csr\.[^/]*count} $end_name]} {
        return "counter increment"
    }
    if {[unit $start_name] eq "u_board" || [unit $end_name] eq "u_board"} { return "scoreboard broadcast" }
    # The crossbar holds no register and synthesis keeps no name of its
    # gates: its write and fill side ends in each bank's lane data register,
    # and its read and evict side starts at the tile cache (macro read).
    if {[string match {g_bank*.u_bank.lane_data*} $end_name]} { return crossbar }
    return "[unit $start_name] to [unit $end_name]"
}

# Every endpoint's worst path is read, so that each class has its worst slack
# even where none of its endpoints is under the limit.
# Cells on a path between its start and end, as the flow's reports count them.
proc path_levels {path} {
    set start_cell [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
    set cells {}
    foreach point [lrange [get_property $path points] 1 end-1] {
        set cell [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
        if {$cell ne "" && $cell ne $start_cell && $cell ni $cells} { lappend cells $cell }
    }
    llength $cells
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6 -sort_by_slack]
set named {"counter increment" "macro read" "macro write" "scoreboard broadcast" "crossbar" "port in" "port out"}
set total 0
set under 0
set worst_all ""
set count {}
set below {}
set worst {}
set example {}
set levels {}
set failing {}
foreach class $named {
    dict set count $class 0
    dict set below $class 0
    dict set failing $class 0
}
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double $slack]} continue
    set class [path_class $path]
    incr total
    dict incr count $class
    if {![dict exists $below $class]} { dict set below $class 0; dict set failing $class 0 }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set example $class "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        dict set levels $class [path_levels $path]
    }
    if {$worst_all eq "" || $slack < $worst_all} { set worst_all $slack }
    if {$slack < $limit} { incr under; dict incr below $class }
    if {$slack < 0} { dict incr failing $class }
}
if {$total == 0} {
    puts "FAIL path classes: no timed endpoint in $input"
    exit 1
}

set period [get_property [get_clocks clk] period]
set lines {}
lappend lines "path classes: $input, clk period [format %.0f $period] ps, SS, wires $wires, clocks [expr {$tree ? {propagated} : {ideal}}]"
lappend lines [format "%d endpoints timed, %d with setup slack under %s ps, %d under 0; worst %.1f ps" \
    $total $under $limit [tcl::mathop::+ {*}[dict values $failing]] $worst_all]
lappend lines "the named classes always, other classes where an endpoint is under the limit"
lappend lines [format "%-30s %9s %9s %9s %9s %6s  %s" class endpoints "under" failing worst levels "worst path"]
set shown {}
foreach class [dict keys $worst] {
    if {$class in $named || [dict get $below $class] > 0} { lappend shown [list $class [dict get $worst $class]] }
}
foreach entry [lsort -real -index 1 $shown] {
    set class [lindex $entry 0]
    lappend lines [format "%-30s %9d %9d %9d %9.1f %6d  %s" $class [dict get $count $class] [dict get $below $class] \
        [dict get $failing $class] [dict get $worst $class] [dict get $levels $class] [dict get $example $class]]
}
foreach class $named {
    if {![dict exists $worst $class]} { lappend lines [format "%-30s %9d %9s %9s %9s %6s  %s" $class 0 - - - - "no endpoint"] }
}
set channel [open $::env(CLASS_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
