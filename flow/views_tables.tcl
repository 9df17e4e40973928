# The model writer misses every path through a cell arc that starts at an
# output pin (a full adder's CON to SN), so the setup, hold and clock-to-output
# tables of its model are filled again here from flat timing (run 25).

namespace eval views_tables {
    variable slots {}
    variable templates {}
}

proc views_tables::fail {message} {
    error "views tables: $message"
}

# A number as the writer prints it: two decimals, trailing zeros cut.
proc views_tables::number {value} {
    set text [format %.2f $value]
    if {[string match *.* $text]} { set text [string trimright [string trimright $text 0] .] }
    if {$text eq "-0"} { set text 0 }
    return $text
}

proc views_tables::index_values {text} {
    set values [split [string map {" " ""} $text] ,]
    foreach value $values {
        if {![string is double -strict $value]} { fail "index value '$value' is not a number" }
    }
    return $values
}

# Reads the writer's model. Returns its lines, and records in slots every
# table that this step fills: line range, pin, related pin, timing type,
# whether the group is the early one (sdf_cond), table kind and template.
proc views_tables::read_model {file} {
    variable slots
    variable templates
    set slots {}
    set templates {}
    if {![file readable $file]} { fail "cannot read $file" }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    set pin ""
    set template ""
    set in_timing 0
    set count [llength $lines]
    for {set at 0} {$at < $count} {incr at} {
        set line [lindex $lines $at]
        if {[regexp {^\s*lu_table_template\((\w+)\)\s*\{} $line -> template]} {
            dict set templates $template {}
            continue
        }
        if {$template ne "" && [regexp {^\s*(variable_[12]|index_[12])\s*(?::\s*(\w+)|\("([^"]*)"\));} $line -> key word list]} {
            dict set templates $template $key [expr {$word ne "" ? $word : [index_values $list]}]
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} { set template ""; set in_timing 0; continue }
        if {!$in_timing && $pin ne "" && [regexp {^\s*capacitance\s*:\s*([-\d.eE+]+);} $line -> capacitance]} {
            variable pin_capacitance
            set pin_capacitance($pin) $capacitance
            continue
        }
        if {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set template ""
            set in_timing 1
            set related ""
            set type ""
            set early 0
            continue
        }
        if {!$in_timing} continue
        regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related
        regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type
        if {[regexp {^\s*sdf_cond\s*:} $line]} { set early 1 }
        if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{} $line -> kind table_template]} {
            if {$type in {setup_rising hold_rising rising_edge}} {
                if {$table_template eq "scalar" || ![dict exists $templates $table_template]} {
                    fail "$pin: $type $kind uses template $table_template, which has no index"
                }
                # The values run from the next line to the closing brace.
                set first [expr {$at + 1}]
                set last $first
                while {$last < $count && ![regexp {^\s*\}} [lindex $lines $last]]} { incr last }
                if {$last >= $count || ![regexp {^\s*values\(} [lindex $lines $first]]} {
                    fail "$pin: cannot read the values of $type $kind"
                }
                lappend slots [dict create pin $pin related $related type $type early $early kind $kind \
                    template $table_template first $first last [expr {$last - 1}]]
            } elseif {$type ni {min_pulse_width minimum_period min_clock_tree_path max_clock_tree_path}} {
                fail "$pin: timing type '$type' is not one that this step knows"
            }
            continue
        }
    }
    if {![llength $slots]} { fail "$file holds no setup, hold or clock-to-output table" }
    return $lines
}

# Index lists of one slot, by variable name.
proc views_tables::axes {slot} {
    variable templates
    set template [dict get $templates [dict get $slot template]]
    set axes {}
    foreach n {1 2} {
        if {[dict exists $template variable_$n]} {
            if {![dict exists $template index_$n]} { fail "template [dict get $slot template] has no index_$n" }
            dict set axes [dict get $template variable_$n] [dict get $template index_$n]
        }
    }
    return $axes
}

proc views_tables::clock_period {clock} {
    return [get_property [get_clocks $clock] period]
}

# The worst path from or to a port, of one edge and delay, captured or
# launched by the clock given; "" where there is none.
proc views_tables::worst_from {port edge delay clock} {
    return [lindex [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
        -path_delay $delay -sort_by_slack] 0]
}

proc views_tables::worst_to {port edge delay clock} {
    return [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
        -path_delay $delay -sort_by_slack] 0]
}

proc views_tables::characterize {writer_lib tables_lib} {
    variable slots
    set lines [read_model $writer_lib]

    # Clock ports and their clocks.
    set clock_of_port {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of_port [get_full_name $source] [get_full_name $clock]
        }
    }

    # The arcs by port: related clock pin, and the slots of each.
    variable related_port
    set related_port {}
    set inputs {}
    set outputs {}
    foreach slot $slots {
        set pin [dict get $slot pin]
        set related [dict get $slot related]
        if {[dict exists $related_port $pin] && [dict get $related_port $pin] ne $related} { fail "$pin: arcs to $related and [dict get $related_port $pin]" }
        dict set related_port $pin $related
        if {![dict exists $clock_of_port $related]} { fail "$pin: related pin $related is no clock port" }
        set clock [dict get $clock_of_port $related]
        if {[dict get $slot type] eq "rising_edge"} {
            if {[dict exists $outputs $pin] && [dict get $outputs $pin] ne $clock} { fail "$pin: arcs from two clocks" }
            dict set outputs $pin $clock
        } else {
            if {[dict exists $inputs $pin] && [dict get $inputs $pin] ne $clock} { fail "$pin: arcs to two clocks" }
            dict set inputs $pin $clock
        }
    }

    # Every port with a path in flat timing, under the views' own port
    # delays, must have its arcs in the model.
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[dict exists $clock_of_port $name] || [dict exists $inputs $name]} continue
        foreach path [find_timing_paths -from $port -path_delay min_max] {
            if {[get_property $path endpoint_clock] ne ""} {
                fail "$name has a path to [get_full_name [get_property $path endpoint]] in flat timing, and no setup or hold arc in $writer_lib"
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {[dict exists $outputs $name]} continue
        foreach clock [all_clocks] {
            if {[llength [find_timing_paths -from $clock -to $port -path_delay max]]} {
                fail "$name has a path from [get_full_name $clock] in flat timing, and no clock-to-output arc in $writer_lib"
            }
        }
    }

    # The session's constraints, made into the characterization's: no
    # uncertainty, no port delays but the ones set here, no driving cell.
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup 0 $clock
        set_clock_uncertainty -hold 0 $clock
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[dict exists $clock_of_port $name]} continue
        foreach clock [all_clocks] { unset_input_delay -clock $clock $port }
        if {[dict exists $inputs $name]} { set_input_delay -clock [dict get $inputs $name] 0 $port }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach clock [all_clocks] { unset_output_delay -clock $clock $port }
        if {[dict exists $outputs $name]} { set_output_delay -clock [dict get $outputs $name] 0 $port }
    }

    # Each table's points are kept by value: a port's slews and loads are
    # the union of its tables' index points, and a clock port's slews the
    # union of its arcs' clock index points. Every point of that product is
    # timed, one timing update a point.
    set values {}
    set input_slots [lsearch -all -inline -regexp $slots {type (setup|hold)_rising}]
    set output_slots [lsearch -all -inline -regexp $slots {type rising_edge}]
    lassign [points $input_slots related_pin_transition constrained_pin_transition] clock_points input_points
    lassign [points $output_slots input_net_transition total_output_net_capacitance] output_clock_points output_points

    # INPUTS, with the constraints' derates.
    sweep $clock_points $input_points set_input_transition [list apply {{pin clock_slew slew} {
        upvar 1 values values inputs inputs
        set clock [dict get $inputs $pin]
        foreach edge {rise fall} {
            set setup [views_tables::worst_from $pin $edge max $clock]
            set hold [views_tables::worst_from $pin $edge min $clock]
            if {$setup eq "" || $hold eq ""} {
                views_tables::fail "$pin: no $edge path to $clock at clock slew $clock_slew, data slew $slew"
            }
            dict set values setup_rising $pin $edge $clock_slew $slew \
                [expr {[views_tables::clock_period $clock] - [get_property $setup slack]}]
            dict set values hold_rising $pin $edge $clock_slew $slew [expr {-[get_property $hold slack]}]
        }
    }}]

    # OUTPUTS, without derates. The transition tables are indexed by the load
    # alone: they take the slew at the clock port's first slew point.
    unset_timing_derate
    set_input_transition 0 [all_inputs]
    sweep $output_clock_points $output_points views_tables::set_external_load [list apply {{pin clock_slew load} {
        upvar 1 values values outputs outputs
        set clock [dict get $outputs $pin]
        foreach edge {rise fall} {
            foreach delay {max min} group {late early} {
                set path [views_tables::worst_to $pin $edge $delay $clock]
                if {$path eq ""} { views_tables::fail "$pin: no $edge path from $clock at clock slew $clock_slew, load $load" }
                dict set values cell_$edge $group $pin $clock_slew $load [get_property $path arrival]
                set slew [get_property [get_ports $pin] slew_${delay}_$edge]
                if {![string is double -strict $slew]} { views_tables::fail "$pin: no $edge slew at load $load" }
                dict set values ${edge}_transition $group $pin $clock_slew $load $slew
            }
        }
    }}]
    set first_clock_slew {}
    dict for {port slews} $output_clock_points { dict set first_clock_slew $port [lindex $slews 0] }
    dict set values first_clock_slew $first_clock_slew

    # The writer's lines, with each table's values written again.
    set output {}
    set next 0
    set changed 0
    set largest {}
    foreach slot $slots {
        lappend output {*}[lrange $lines $next [expr {[dict get $slot first] - 1}]]
        set old [table_values [lrange $lines [dict get $slot first] [dict get $slot last]]]
        set new [slot_values $slot $values]
        if {[llength $old] != [llength $new] || [llength [lindex $old 0]] != [llength [lindex $new 0]]} {
            fail "[dict get $slot pin]: [dict get $slot type] [dict get $slot kind] has [llength $old] rows in the writer's model and [llength $new] here"
        }
        foreach old_row $old new_row $new {
            foreach a $old_row b $new_row {
                set difference [expr {$b - $a}]
                set key "[dict get $slot type] [dict get $slot kind][expr {[dict get $slot early] ? " early" : ""}]"
                if {![dict exists $largest $key] || abs($difference) > abs([lindex [dict get $largest $key] 0])} {
                    dict set largest $key [list $difference [dict get $slot pin]]
                }
                if {abs($difference) > 0.05} { incr changed }
            }
        }
        lappend output {*}[format_values $new]
        set next [expr {[dict get $slot last] + 1}]
    }
    lappend output {*}[lrange $lines $next end]
    set output [linsert $output 1 "/* Setup, hold and clock-to-output tables filled from flat timing of the routed layout by flow/views_tables.tcl. */"]
    set channel [open $tables_lib w]
    puts -nonewline $channel [join $output \n]
    close $channel
    puts "views tables: [llength $slots] tables filled from flat timing, $changed values differ from the writer's by more than 0.05 ps"
    dict for {key figure} $largest {
        puts [format "views tables: largest change in %-36s %+8.2f ps at %s" $key {*}$figure]
    }
}

# The union of the index points of the slots' tables: each clock port's
# slews, and each port's points of the second variable (or of the only one).
proc views_tables::points {slots clock_variable port_variable} {
    set clock_points {}
    set port_points {}
    foreach slot $slots {
        set axes [axes $slot]
        set pin [dict get $slot pin]
        if {![dict exists $axes $port_variable]} { fail "$pin: [dict get $slot kind] has no $port_variable" }
        dict lappend port_points $pin {*}[dict get $axes $port_variable]
        if {[dict exists $axes $clock_variable]} {
            dict lappend clock_points [dict get $slot related] {*}[dict get $axes $clock_variable]
        } elseif {[dict size $axes] != 1} {
            fail "$pin: [dict get $slot kind] has an index other than $clock_variable and $port_variable"
        }
    }
    if {![dict size $clock_points]} { fail "no table is indexed by $clock_variable" }
    foreach name {clock_points port_points} {
        dict for {key list} [set $name] { dict set $name $key [lsort -real -unique $list] }
    }
    return [list $clock_points $port_points]
}

# Times every point: the clock ports' slews by row, each port's own point by
# column (its last point where it has fewer), and calls body on each port
# and point that it has.
proc views_tables::sweep {clock_points port_points set_point body} {
    variable related_port
    upvar 1 values values inputs inputs outputs outputs
    set rows [tcl::mathfunc::max {*}[lmap {port list} $clock_points { llength $list }]]
    set columns [tcl::mathfunc::max {*}[lmap {port list} $port_points { llength $list }]]
    for {set row 0} {$row < $rows} {incr row} {
        dict for {port list} $clock_points {
            set_input_transition [lindex $list [expr {min($row, [llength $list] - 1)}]] [get_ports $port]
        }
        for {set column 0} {$column < $columns} {incr column} {
            dict for {pin list} $port_points {
                {*}$set_point [lindex $list [expr {min($column, [llength $list] - 1)}]] [get_ports $pin]
            }
            dict for {pin list} $port_points {
                set slews [dict get $clock_points [dict get $related_port $pin]]
                if {$column >= [llength $list] || $row >= [llength $slews]} continue
                {*}$body $pin [lindex $slews $row] [lindex $list $column]
            }
        }
    }
}

proc views_tables::set_external_load {total port} {
    variable pin_capacitance
    set pin [get_full_name $port]
    if {![info exists pin_capacitance($pin)]} { fail "$pin has no capacitance in the writer's model" }
    set_load [expr {max(0.0, $total - $pin_capacitance($pin))}] $port
}

proc views_tables::table_values {lines} {
    set text [join $lines " "]
    if {![regexp {values\((.*)\);} $text -> body]} { fail "cannot read the values '$text'" }
    set rows {}
    foreach {- row} [regexp -all -inline {"([^"]*)"} $body] {
        lappend rows [index_values $row]
    }
    return $rows
}

proc views_tables::slot_values {slot values} {
    set axes [axes $slot]
    set pin [dict get $slot pin]
    set type [dict get $slot type]
    set kind [dict get $slot kind]
    set group [expr {[dict get $slot early] ? "early" : "late"}]
    set rows {}
    switch -glob $kind {
        *_constraint {
            set edge [lindex [split $kind _] 0]
            foreach clock_slew [dict get $axes related_pin_transition] {
                lappend rows [lmap slew [dict get $axes constrained_pin_transition] {
                    dict get $values $type $pin $edge $clock_slew $slew
                }]
            }
        }
        cell_* {
            foreach clock_slew [dict get $axes input_net_transition] {
                lappend rows [lmap load [dict get $axes total_output_net_capacitance] {
                    dict get $values $kind $group $pin $clock_slew $load
                }]
            }
        }
        *_transition {
            set clock_slew [dict get $values first_clock_slew [dict get $slot related]]
            lappend rows [lmap load [dict get $axes total_output_net_capacitance] {
                dict get $values $kind $group $pin $clock_slew $load
            }]
        }
    }
    return $rows
}

proc views_tables::format_values {rows} {
    set texts [lmap row $rows { format {"%s"} [join [lmap value $row { number $value }] ,] }]
    return [list " values([join $texts ",\\\n "]);"]
}
