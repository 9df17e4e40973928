# FACTS OF ONE MODEL ARC
# Run in a session of the router, one corner a session, on a routed layout
# and the views written from it. For the setup and hold arcs of one input
# port (FACTS_PORT) it prints, at each index point of the model writer's
# tables (clock slew, data slew), the writer's value against flat timing of
# the routed layout at the same slews (set_input_transition, no driving
# cell, no clock uncertainty, input delay 0) for each endpoint given
# (FACTS_ENDPOINTS, flop data pins), then the same again with every full
# adder's arc from its carry output CON to its sum output SN disabled, and
# the values of the project's tables (flow/views_tables.tcl). Last, the
# report of each endpoint's setup path at the first index point.
#
# Environment: RESULTS_DIR (the routed layout), VIEWS_DIR, FACTS_CORNER,
# FACTS_PORT, FACTS_ENDPOINTS. Writes to standard output.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set_thread_count $NUM_CORES
set corner $::env(FACTS_CORNER)
set views_dir $::env(VIEWS_DIR)
set port_name $::env(FACTS_PORT)
set endpoints $::env(FACTS_ENDPOINTS)

proc need {file} {
    if {![file readable $file]} { error "cannot read $file" }
    return $file
}

# Tables of one pin in a model: dict {type edge} -> {index_1 index_2 rows}.
proc pin_tables {file pin} {
    set channel [open [need $file]]
    set text [read $channel]
    close $channel
    set templates {}
    foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
        regexp {index_1\("([^"]*)"\)} $body -> index_1
        regexp {index_2\("([^"]*)"\)} $body -> index_2
        dict set templates $name [list [split $index_1 ,] [split $index_2 ,]]
    }
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "$file has no pin $pin" }
    set end [string first "pin(\"" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set tables {}
    foreach group [lrange [split [string map [list "timing() \{" \x01] $body] \x01] 1 end] {
        if {![regexp {timing_type : (\w+);} $group -> type]} continue
        foreach {- edge template values} [regexp -all -inline {(rise|fall)_constraint\((\w+)\) \{\s*values\(([^;]*)\);} $group] {
            set rows {}
            foreach {- row} [regexp -all -inline {"([^"]*)"} $values] { lappend rows [split $row ,] }
            dict set tables [list $type $edge] [list {*}[dict get $templates $template] $rows]
        }
    }
    if {![dict size $tables]} { error "$file has no setup or hold table for $pin" }
    return $tables
}

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef [need $lef] }
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $PLATFORM_DIR/lib/NLDM/$TILE_CACHE_RAM.lib
read_liberty $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib
read_db [need [file join $RESULTS_DIR final.odb]]
read_sdc [need [file join $views_dir dsfb_view_$corner.sdc]]
read_spef [need [file join $RESULTS_DIR final.spef]]

set port [get_ports $port_name]
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
    unset_input_delay -clock $clock $port
}
set_input_delay -clock clk 0 $port
set period [get_property [get_clocks clk] period]

set writer [pin_tables [file join $views_dir model_writer dsfb_$corner.lib] $port_name]
set project [pin_tables [file join $views_dir dsfb_$corner.lib] $port_name]

# Flat value of one arc at one endpoint ("" for the port's worst endpoint).
proc flat_value {type edge endpoint} {
    global port period
    set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
    set to [expr {$endpoint eq "" ? {} : [list -to [get_pins $endpoint]]}]
    set path [lindex [find_timing_paths -${edge}_from $port {*}$to -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} { return - }
    set slack [get_property $path slack]
    return [format %.2f [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]]
}

proc sweep {label} {
    global writer project port endpoints corner
    set summary {}
    puts "\n$label"
    puts [format "%-6s %-12s %-5s %9s %9s %9s [join [lmap e $endpoints { format %14s [lindex [split $e .] end] }] { }] %9s %9s" \
        corner arc edge "clk slew" "data slew" writer "port worst" project]
    dict for {key table} $writer {
        lassign $key type edge
        lassign $table index_1 index_2 rows
        set project_rows [lindex [dict get $project $key] 2]
        foreach clock_slew $index_1 row $rows project_row $project_rows {
            set_input_transition $clock_slew [get_ports clk]
            foreach slew $index_2 value $row project_value $project_row {
                set_input_transition $slew $port
                set flats [lmap endpoint $endpoints { flat_value $type $edge $endpoint }]
                set worst [flat_value $type $edge ""]
                foreach name [concat $endpoints [list "port worst" project]] figure [concat $flats [list $worst $project_value]] {
                    if {$figure eq "-"} continue
                    set key [list $type $edge $name]
                    set difference [expr {$figure - $value}]
                    if {![dict exists $summary $key] || $difference > [dict get $summary $key]} { dict set summary $key $difference }
                }
                puts [format "%-6s %-12s %-5s %9s %9s %9s [join [lmap f $flats { format %14s $f }] { }] %9s %9s" \
                    $corner $type $edge $clock_slew $slew $value $worst $project_value]
            }
        }
    }
    puts "largest amount by which a figure exceeds the writer's value, over the index points:"
    dict for {key difference} $summary {
        puts [format "  %-6s %-12s %-5s %-34s %+8.2f ps" $corner {*}$key $difference]
    }
}

sweep "flat timing as routed"

set adders [get_cells -quiet -filter "ref_name =~ FAx*" *]
foreach cell $adders { set_disable_timing -from CON -to SN $cell }
sweep "flat timing with the CON to SN arc of all [llength $adders] full adders disabled"
foreach cell $adders { unset_disable_timing -from CON -to SN $cell }

set_input_transition 0 [get_ports clk]
set_input_transition 0 $port
puts "\nSETUP PATHS AT CLOCK SLEW 0 AND DATA SLEW 0, DATA RISING AT THE PORT"
foreach endpoint $endpoints {
    report_checks -path_delay max -rise_from $port -to [get_pins $endpoint] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 3
}
puts "\nHOLD PATHS AT CLOCK SLEW 0 AND DATA SLEW 0, DATA RISING AT THE PORT"
foreach endpoint $endpoints {
    report_checks -path_delay min -rise_from $port -to [get_pins $endpoint] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 3
}
