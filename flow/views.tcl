source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

set views_dir $::env(VIEWS_DIR)
set view_sdc $::env(VIEW_SDC)
set layout [file join $RESULTS_DIR final.odb]
set spef [file join $RESULTS_DIR final.spef]

# SDC NOTATION
# Every constraint of a mode is written as one line with its values, and
# every object query as the text that finds the object again.
proc sdc_word {word} {
    if {[regexp {^\[(get|all)_\w+( .*)?\]$} $word]} { return $word }
    if {[string is double -strict $word] && ![string is integer -strict $word]} { return [format %.10g $word] }
    return [list $word]
}

proc sdc_record {command args} {
    lappend ::written [join [concat [list $command] [lmap word $args { sdc_word $word }]]]
    return
}

# Names in a query go in braces as one list, as they would be written by hand.
proc object_text {command args} {
    set words [list $command]
    foreach word $args {
        if {[string is list $word] && [llength $word] && [lsearch -not -regexp $word {^[^\s{}\\]+$}] < 0} {
            set word [join $word]
            lappend words [expr {[regexp {^[\w*?./-]+$} $word] ? $word : "{$word}"}]
        } else {
            lappend words [sdc_word $word]
        }
    }
    return "\[[join $words]\]"
}

# The sign-off's at_mean_arrival, with its pin written as a query.
proc reference_pin {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "at_mean_arrival gives $clock no reference pin: $::layout has no clock tree" }
    set pin [get_full_name [lindex $words $at+1]]
    lappend ::reference_pins "$clock $pin"
    lset words $at+1 [object_text get_pins $pin]
    return $words
}

proc signoff_source {file} {
    if {$file ne $::arrival_procedures} { error "$::view_sdc sources $file, which cannot be written out" }
    lappend ::written \
        "# Resolved at SS on the routed layout ($::layout_sum) and its parasitics ($::spef_sum):" \
        "# each delay counts from the register clock pin nearest the mean arrival, and the clocks are propagated." \
        "set_propagated_clock \[all_clocks\]"
    return
}

proc md5 {file} { lindex [exec md5sum $file] 0 }

if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)

    # ROUTED LAYOUT AT SS
    # The SPEF is read ahead of the constraints, whose port delays are
    # resolved against the extracted clock tree as they are read.
    read_lef $TECH_LEF
    foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
    foreach lib $LIB_FILES { read_liberty $lib }
    read_db $layout
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $view_sdc

    # CONSTRAINTS OF THE MODE
    # The file is run again in a second interpreter, which writes out what
    # each command sets. The sign-off's procedures are not sourced there, and
    # at_mean_arrival names the pin that they returned in the timer above.
    # Note that they have a variant for each tool, so the sign-off's timer
    # may pick another pin near the mean.
    set arrival_procedures /opt/signoff/sdc.tcl
    set layout_sum "final.def md5 [md5 [file join $RESULTS_DIR final.def]]"
    set spef_sum "final.spef md5 [md5 $spef]"
    set reader [interp create]
    foreach command {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
        set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load set_input_transition
        set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
        set_max_transition set_max_capacitance set_max_fanout set_disable_timing
    } {
        interp alias $reader $command {} sdc_record $command
    }
    foreach command {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
        all_inputs all_outputs all_clocks all_registers
    } {
        interp alias $reader $command {} object_text $command
    }
    interp alias $reader at_mean_arrival {} reference_pin
    interp alias $reader source {} signoff_source

    set channel [open $view_sdc]
    set text [read $channel]
    close $channel
    set written [list "# Written by flow/views.tcl from $view_sdc (md5 [md5 $view_sdc])." ""]
    set reference_pins {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        set trimmed [string trim $command]
        if {$trimmed eq ""} {
            lappend written ""
        } elseif {[string index $trimmed 0] eq "#"} {
            lappend written {*}[split [string trimright $command \n] \n]
        } else {
            $reader eval $command
        }
        set command ""
    }
    interp delete $reader
    if {![llength $reference_pins]} { error "$view_sdc has no port delay from at_mean_arrival" }

    # Runs of blank lines are kept to one.
    set lines {}
    foreach line $written {
        set line [string trimright $line]
        if {$line eq "" && [lindex $lines end] eq ""} continue
        lappend lines $line
    }
    set output [file join $views_dir dsfb_$mode.sdc]
    set channel [open $output w]
    puts $channel [string trim [join $lines \n]]
    close $channel
    foreach pair [lsort -unique $reference_pins] { puts "reference pin of [lindex $pair 0]: [lindex $pair 1]" }
    puts "wrote $output"

} else {
    set corner $::env(VIEW_CORNER)

    # LIBRARIES OF ONE CORNER
    # Each corner is written in a session of its own, because with several
    # corners loaded the fast view takes the slow clock-to-output and hides
    # hold misses.
    read_lef $TECH_LEF
    foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    read_liberty $PLATFORM_DIR/lib/NLDM/$TILE_CACHE_RAM.lib
    read_liberty $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib
    read_db $layout

    # CONSTRAINTS WITHOUT THE DRIVING CELL
    # The functional constraints of the views, one command a line, are read
    # without the driving cells, so that only the top's own driver counts.
    # OpenSTA's model writer would count the clock port's driver into every
    # arc.
    set channel [open $view_sdc]
    set kept [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\M}]
    close $channel
    set model_sdc [file join $views_dir dsfb_view_$corner.sdc]
    set channel [open $model_sdc w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $model_sdc
    read_spef $spef

    # VIEWS
    # The model's setup and hold arcs carry the derates of the constraints,
    # but its clock-to-output arcs do not: the top derates them as its own.
    # The writer's model is the frame; flow/views_tables.tcl fills its setup,
    # hold and clock-to-output tables again from flat timing, since the
    # writer's path search leaves out arcs that start at an output pin.
    # VIEW_WRITER_LIB names a writer's model to take instead of writing one
    # (the bad inputs of tests/cases/views_tables).
    set writer_dir [file join $views_dir model_writer]
    file mkdir $writer_dir
    if {[info exists ::env(VIEW_WRITER_LIB)]} {
        set writer_lib $::env(VIEW_WRITER_LIB)
    } else {
        set writer_lib [file join $writer_dir dsfb_$corner.lib]
        write_timing_model -library_name dsfb_$corner -cell_name dsfb $writer_lib
    }
    source [file join $FLOW_DIR views_tables.tcl]
    views_tables::characterize $writer_lib [file join $views_dir dsfb_$corner.lib]
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers [file join $views_dir dsfb.lef]
    }
}
