source [file join [file dirname [info script]] settings.tcl]

# A speed grade's settings (FLOW_GRADE_SETTINGS) are read after the common
# ones and again as each stage opens its database, after the stage's own, so
# that they win over both. Without it the flow is the release's.
proc grade_settings {} {
    if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(FLOW_GRADE_SETTINGS)]
    }
}
grade_settings

set_thread_count $NUM_CORES

# From the clock tree on, the stages repair and report at the slow and the fast
# corner together.
proc read_views {{corners slow}} {
    read_lef $::TECH_LEF
    foreach lef [concat $::SC_LEF $::MACRO_LEFS] { read_lef $lef }
    if {$corners eq "slow"} {
        foreach lib $::LIB_FILES { read_liberty $lib }
        return
    }
    define_corners slow fast
    foreach lib $::LIB_FILES { read_liberty -corner slow $lib }
    foreach lib $::FAST_LIB_FILES { read_liberty -corner fast $lib }
}

proc open_stage {name {corners slow}} {
    grade_settings
    read_views $corners
    read_db [file join $::RESULTS_DIR $name.odb]
    read_constraints
    source $::SET_RC_TCL
    set_dont_use $::DONT_USE_CELLS
}

proc save_stage {name} {
    write_db [file join $::RESULTS_DIR $name.odb]
    write_def [file join $::RESULTS_DIR $name.def]
}

# Extracted parasitics reach the timer through a SPEF file, read for every
# corner of the session.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::RCX_RULES
    write_spef $spef
    set corners [lmap scene [sta::scenes] { $scene name }]
    if {[llength $corners] > 1} {
        foreach corner $corners { read_spef -corner $corner $spef }
    } else {
        read_spef $spef
    }
}

proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {um} { expr {int(round($um * [[ord::get_db_block] getDbUnitsPerMicron]))} }

# CONSTRAINTS

# A name in the SDC that matches nothing is only a warning in the timer, so the
# messages of read_sdc are caught and any "not found" stops the stage.
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::SDC_FILE }
    puts -nonewline $messages
    set misses [regexp -all -line -inline {^.*not found.*$} $messages]
    if {[llength $misses]} {
        error "constraints name [llength $misses] objects that do not exist:\n[join $misses \n]"
    }
}

# Scan inputs stay open from the swap to the stitching, so those stages pass the
# pins that may be unconstrained until then.
proc check_constraints {{open_pins {}}} {
    with_output_to_variable messages {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set faults 0
    set passed 0
    foreach line [split $messages \n] {
        if {[regexp {^\s+(\S+)$} $line -> item]} {
            set open 0
            foreach pattern $open_pins {
                if {[string match $pattern $item]} { set open 1 }
            }
            if {$open} { incr passed } else { incr faults; puts $line }
        } elseif {[string trim $line] ne ""} {
            puts $line
            if {![string match "Warning: There*" $line]} { incr faults }
        }
    }
    if {$passed} { puts "$passed open scan pins passed until stitching" }
    if {$faults} { error "check_setup found unclocked, unconstrained or looped timing" }
}

# MACROS

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}
    set placed [macros]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    foreach inst $placed {
        set box [$inst getBBox]
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend faults "[$inst getName] is off the placement grid"
        }
        if {![$inst isFixed]} { lappend faults "[$inst getName] is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] lies outside the core"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "[$inst getName] has the orientation [$inst getOrient]"
        }
    }
    foreach first $placed {
        foreach second [lrange $placed [expr {[lsearch $placed $first] + 1}] end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} { error "illegal macros:\n[join $faults \n]" }
    puts "[llength $placed] macros on the placement grid inside the core, fixed, legal and apart"
}

# REPORTS

proc report_stage_timing {title {paths 0}} {
    puts "\n$title"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    if {$paths > 0} { report_worst_paths $paths }
}

# Setup and hold, worst and total negative slack, at each corner of the session.
proc report_corner_timing {title} {
    puts "\n$title"
    puts [format "%-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set row [list $corner]
        foreach delay {max min} {
            set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] { get_property $path slack }]
            set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
            lappend row [get_property $worst slack] [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
        }
        puts [format "%-6s %10.1f %12.1f %10.1f %12.1f" {*}$row]
    }
}

# Start, end, slack and the number of cells between the two registers, so the
# long paths can be taken back to the RTL.
proc report_worst_paths {count} {
    set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set paths [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 $count-1]
    puts [format "%-8s %-6s  %-50s %s" slack levels start end]
    foreach path $paths {
        set start [get_property $path startpoint]
        set start_cell [get_full_name [get_cells -quiet -of_objects $start]]
        set cells {}
        foreach point [lrange [get_property $path points] 1 end-1] {
            set cell [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
            if {$cell ne "" && $cell ne $start_cell && $cell ni $cells} { lappend cells $cell }
        }
        puts [format "%-8.1f %-6d  %-50s %s" [get_property $path slack] [llength $cells] \
            [get_full_name $start] [get_full_name [get_property $path endpoint]]]
    }
}

# Each overflowing gcell of the router's report counts, in total and where it
# lies over the tile cache (the banks with their pin channels).
proc report_overflow {report_file} {
    set banks {}
    foreach inst [macros] {
        if {[[$inst getMaster] getName] ne $::TILE_CACHE_MASTER} continue
        set box [$inst getBBox]
        set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {$banks eq ""} { set banks $outline }
        lassign $banks a b c d
        set banks [list [expr {min($a, [lindex $outline 0])}] [expr {min($b, [lindex $outline 1])}] \
            [expr {max($c, [lindex $outline 2])}] [expr {max($d, [lindex $outline 3])}]]
    }
    lassign $banks bank_x0 bank_y0 bank_x1 bank_y1
    set channel [open $report_file]
    set report [read $channel]
    close $channel
    set total 0
    set gcells 0
    set over_banks 0
    set bank_gcells 0
    foreach {- excess x0 y0 x1 y1} [regexp -all -inline \
            {congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
        incr total $excess
        incr gcells
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x >= $bank_x0 && $x <= $bank_x1 && $y >= $bank_y0 && $y <= $bank_y1} {
            incr over_banks $excess
            incr bank_gcells
        }
    }
    puts [format "overflow %d tracks in %d gcells, %d tracks in %d gcells over the banks (%.1f, %.1f) to (%.1f, %.1f) um" \
        $total $gcells $over_banks $bank_gcells $bank_x0 $bank_y0 $bank_x1 $bank_y1]
    list $total $over_banks
}
