# Run alone, it reads CLOCK_INPUT (the router's database or DEF) at SS with
# extracted or estimated wires, and the constraints in CLOCK_SDC if given.
# Sourced by a flow stage, it measures the design that the stage holds and
# only reports.
set alone [info exists ::env(CLOCK_INPUT)]
if {$alone} {
    set flow [file join [file dirname [file normalize [info script]]] .. flow]
    source [file join $flow settings.tcl]
    source [file join $flow settings_scan.tcl]
    source [file join $flow settings_cts.tcl]
    set input $::env(CLOCK_INPUT)
    if {[info exists ::env(CLOCK_SDC)]} { set SDC_FILE $::env(CLOCK_SDC) }
    if {![file readable $input]} {
        puts "FAIL clock insertion: cannot read $input"
        exit 1
    }
    read_lef $TECH_LEF
    foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
    foreach lib $LIB_FILES { read_liberty $lib }
    if {[catch { if {[file extension $input] eq ".def"} { read_def $input } else { read_db $input } } message]} {
        puts "FAIL clock insertion: $message"
        exit 1
    }
    set ::clock_tree_built 1
    read_sdc $SDC_FILE
    set_propagated_clock [all_clocks]
    source $SET_RC_TCL
    # A routed layout is extracted, a placed one estimated.
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set spef [file join [file dirname $input] clock_insertion.spef]
        extract_parasitics -ext_model_file $RCX_RULES
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# LATENCY OF EACH SINK
# The late arrival of the rising edge at SS, with the derates of the
# constraints, at every flop clock pin and every macro clock pin. Clock gates
# are no sinks.
proc sink_latency {pin clock} {
    set scene_option {}
    if {[llength [sta::scenes]] > 1} { set scene_option {-scene slow} }
    with_output_to_variable text { report_arrival {*}$scene_option -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return $late
}

set insertion_faults 0
set macro_rows {}
foreach clock [list $CORE_CLOCK_PORT $REGISTER_CLOCK_PORT] {
    set latencies {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set names $MACRO_CLOCK_PINS
        } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
            set names CLK
        } else {
            continue
        }
        foreach name $names {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/$name"]
            if {$pin eq ""} continue
            set latency [sink_latency $pin $clock]
            if {$latency eq ""} continue
            lappend latencies $latency
            if {[$master isBlock]} { lappend macro_rows [list [$inst getName]/$name $clock $latency] }
        }
    }
    if {![llength $latencies]} {
        puts "FAIL clock insertion: no sink of $clock has a clock arrival"
        incr insertion_faults
        continue
    }
    set worst [tcl::mathfunc::max {*}$latencies]
    set best [tcl::mathfunc::min {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "%-8s %6d sinks  worst %6.1f ps  mean %6.1f ps  least %6.1f ps  skew %6.1f ps" \
        $clock [llength $latencies] $worst $mean $best [expr {$worst - $best}]]
    if {$worst > $INSERTION_LIMIT} {
        puts [format "FAIL clock insertion: %s reaches %.1f ps, over %d ps" $clock $worst $INSERTION_LIMIT]
        incr insertion_faults
    }
}

foreach row [lsort -index 0 -dictionary $macro_rows] { puts [format "  %-58s %-8s %6.1f ps" {*}$row] }
if {[llength $macro_rows] != $MACRO_CLOCK_COUNT} {
    puts "FAIL clock insertion: [llength $macro_rows] macro clock pins timed, expected $MACRO_CLOCK_COUNT"
    incr insertion_faults
}

if {$alone} {
    puts [expr {$insertion_faults ? "FAILED: clock insertion" : "PASS clock insertion: every sink within $INSERTION_LIMIT ps"}]
    exit [expr {$insertion_faults ? 1 : 0}]
}
