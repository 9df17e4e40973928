set step $::env(TIMING_STEP)
set check_dir $::env(TIMING_CHECK_DIR)
set views_dir $::env(VIEWS_DIR)
set arrival_procedures /opt/signoff/sdc.tcl
set model_corners {SS FF}
set all_corners {SS TT FF}
set modes {func shift}

# Port groups by edge, with the scan and reset ports of the south edge apart,
# since they have budgets of their own.
set port_groups {
    west       {rast_* be_*}
    east       {tex_*}
    north      {l2_*}
    south      {reg_*}
    scan/reset {scan_* rst_n}
}
set tolerance_ps 2.0
set tolerance_share 0.01

proc fail {message} {
    puts "FAIL timing models: $message"
    exit 1
}

proc need {file} {
    if {![file readable $file]} { fail "cannot read $file" }
    return $file
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join [concat $lines [list end]] \n]
    close $channel
}

# The lines of one of this check's own files, which must end with "end".
proc read_lines {file} {
    if {![file readable $file]} { return -code error "missing file $file" }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "end"} { return -code error "$file is cut short" }
    return [lrange $lines 0 end-1]
}

# A SESSION OF THE TOOLS
# Each reads one corner only.
if {$step ne "verdict"} {
    set flow [file join [file dirname [file normalize [info script]]] .. flow]
    source [file join $flow settings.tcl]
    catch { set_thread_count $NUM_CORES }
    set layout [file join $RESULTS_DIR final.odb]
    set spef [file join $RESULTS_DIR final.spef]

    proc read_corner {corner} {
        foreach vt {LVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                read_liberty [lindex [lsort [glob $::PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
            }
        }
        read_liberty $::PLATFORM_DIR/lib/NLDM/$::TILE_CACHE_RAM.lib
        read_liberty $::PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib
    }

    proc read_layout {corner} {
        read_lef $::TECH_LEF
        foreach lef [concat $::SC_LEF $::MACRO_LEFS] { read_lef [need $lef] }
        read_corner $corner
        read_db [need $::layout]
    }

    # The lines of the views' functional constraints whose command is kept.
    proc constraint_lines {file keep} {
        set kept {}
        set channel [open [need $file]]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*(#|$)} $line]} continue
            regexp {^\s*(\S+)} $line -> command
            if {[eval $keep [list $command $line]]} { lappend kept $line }
        }
        close $channel
        return $kept
    }

    proc read_constraint_lines {lines file} {
        set channel [open $file w]
        puts $channel [join $lines \n]
        close $channel
        read_sdc $file
    }

    # The boundary of the specification: each port's budget from the views'
    # functional constraints, counted from the mean clock arrival as a number.
    proc set_port_delays {delays latencies} {
        foreach {port direction clock max min referenced} $delays {
            set latency [expr {$referenced ? [dict get $latencies $clock] : 0.0}]
            set object [get_ports $port]
            if {$direction eq "input"} {
                set_input_delay -clock $clock -max [expr {$max + $latency}] $object
                set_input_delay -clock $clock -min [expr {$min + $latency}] $object
            } else {
                set_output_delay -clock $clock -max [expr {$max - $latency}] $object
                set_output_delay -clock $clock -min [expr {$min - $latency}] $object
            }
        }
    }

    # Worst setup and hold slack of each port's paths, and the latest arrival
    # at each output after its clock edge (all edges rise at 0).
    proc port_figures {delays} {
        set lines {}
        foreach {port direction clock max min referenced} $delays {
            set object [get_ports $port]
            set figures {}
            foreach delay {max min} {
                set option [expr {$direction eq "input" ? "-from" : "-to"}]
                set path [lindex [find_timing_paths $option $object -path_delay $delay -sort_by_slack] 0]
                if {$path eq ""} {
                    lappend figures -
                    if {$direction eq "output" && $delay eq "max"} { set arrival - }
                    continue
                }
                lappend figures [format %.3f [get_property $path slack]]
                if {$direction eq "output" && $delay eq "max"} { set arrival [format %.3f [get_property $path arrival]] }
            }
            if {$direction eq "input"} { set arrival - }
            lappend lines [join [list port $port $direction $clock {*}$figures $arrival]]
        }
        return $lines
    }

    proc read_delays {} {
        set delays {}
        if {[catch { read_lines [file join $::check_dir delays_func.txt] } lines]} { fail $lines }
        foreach line $lines {
            if {[lindex $line 0] eq "delay"} { lappend delays {*}[lrange $line 1 end] }
        }
        if {![llength $delays]} { fail "delays_func.txt gives no port delay" }
        return $delays
    }
}

switch $step {
    constraints {
        # PORT SLACKS OF ONE MODE AT SS
        # The block's constraints (source block) and the views' (source view)
        # are each timed on the routed layout. Their slacks must be equal.
        set mode $::env(TIMING_MODE)
        set source $::env(TIMING_SOURCE)
        set sdc [need $::env(TIMING_SDC)]
        read_layout SS
        read_spef [need $spef]
        set ::clock_tree_built 1
        read_sdc $sdc

        set lines {}
        foreach port [get_ports *] {
            set direction [get_property $port direction]
            if {$direction ni {input output}} continue
            set name [get_full_name $port]
            set option [expr {$direction eq "input" ? "-from" : "-to"}]
            foreach delay {max min} {
                set path [lindex [find_timing_paths $option $port -path_delay $delay -sort_by_slack] 0]
                set slack [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
                lappend lines "slack $name $direction $delay $slack"
            }
        }
        write_lines [file join $check_dir slacks_${mode}_$source.txt] $lines

        # The timer's own record of the port delays and clocks, one line each.
        if {$source eq "view"} {
            set written [file join $check_dir written_$mode.sdc]
            write_sdc $written
            set channel [open $written]
            set text [read $channel]
            close $channel
            set delays {}
            set lines {}
            foreach line [split $text \n] {
                if {[regexp {^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock period port]} {
                    if {[regexp {\-waveform \{(\S+)} $line -> edge] && $edge != 0} {
                        fail "$clock rises at $edge, and the clock-to-output figures count from 0"
                    }
                    lappend lines "clock $clock $port $period"
                } elseif {[string match "set_*put_delay *" $line]} {
                    if {![regexp {^set_(in|out)put_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)(?: -add_delay)?( -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]$} \
                            $line -> direction value clock delay reference port]} {
                        fail "cannot parse the port delay in $written: $line"
                    }
                    dict set delays $port direction ${direction}put
                    dict lappend delays $port clock $clock
                    dict set delays $port $delay $value
                    dict set delays $port referenced [expr {$reference ne ""}]
                }
            }
            dict for {port fields} $delays {
                set clocks [lsort -unique [dict get $fields clock]]
                if {[llength $clocks] != 1} { fail "$port has delays from [llength $clocks] clocks in $sdc" }
                foreach delay {max min} {
                    if {![dict exists $fields $delay]} { fail "$port has no -$delay delay in $sdc" }
                }
                lappend lines [list delay $port [dict get $fields direction] $clocks [dict get $fields max] \
                    [dict get $fields min] [dict get $fields referenced]]
            }
            if {![dict size $delays]} { fail "no port delay in $written" }
            write_lines [file join $check_dir delays_$mode.txt] $lines
        }
        puts "constraints of $mode ($source) timed at SS"
    }

    load {
        # CONSTRAINTS IN OPENSTA
        # The views' SDC with the routed netlist, its parasitics and the kit's
        # Liberty at SS, and nothing else. Every message of read_sdc counts.
        set mode $::env(TIMING_MODE)
        foreach lib $LIB_FILES { read_liberty $lib }
        read_verilog [need [file join $views_dir dsfb.v]]
        link_design dsfb
        read_spef [need [file join $views_dir dsfb.spef]]
        set sdc [need [file join $views_dir dsfb_$mode.sdc]]
        sta::redirect_string_begin
        set failed [catch { read_sdc $sdc } message]
        set text [string trim [sta::redirect_string_end]]
        set messages [expr {$text eq "" ? {} : [split $text \n]}]
        if {$failed} { lappend messages "Error: $message" }
        write_lines [file join $check_dir load_$mode.txt] [concat [list "messages [llength $messages]"] $messages]
        puts "$sdc read in OpenSTA with [llength $messages] messages"
    }

    flat {
        # FLAT TIMING OF ONE CORNER
        # The routed layout with the views' functional constraints, their port
        # delays replaced by the budgets counted from the mean clock arrival.
        set corner $::env(TIMING_CORNER)
        set delays [read_delays]
        read_layout $corner
        set lines [constraint_lines [file join $views_dir dsfb_func.sdc] \
            {apply {{command line} { expr {$command ni {set_input_delay set_output_delay}} }}}]
        read_constraint_lines $lines [file join $check_dir flat_$corner.sdc]
        read_spef [need $spef]
        set ::clock_tree_built 1
        source [need $arrival_procedures]
        set latencies {}
        foreach clock [lsort -unique [lmap {port direction clock max min referenced} $delays { set clock }]] {
            dict set latencies $clock [mean_clock_arrival $clock]
        }
        set_port_delays $delays $latencies
        set lines [lmap {clock latency} $latencies { format "latency %s %.3f" $clock $latency }]
        write_lines [file join $check_dir figures_${corner}_flat.txt] [concat $lines [port_figures $delays]]
        puts "flat timing at $corner written"
    }

    model {
        # TIMING OF THE MODEL OF ONE CORNER
        # The model stands alone in a top whose ports meet its pins one to one.
        # The top has the same clocks, drivers, loads and port delays as the
        # flat timing. It also takes the global derates, because the model's
        # clock-to-output arcs carry none while its setup and hold arcs do.
        set corner $::env(TIMING_CORNER)
        set delays [read_delays]
        if {[catch { read_lines [file join $check_dir figures_${corner}_flat.txt] } lines]} { fail $lines }
        set latencies {}
        foreach line $lines {
            if {[lindex $line 0] eq "latency"} { dict set latencies [lindex $line 1] [lindex $line 2] }
        }

        set declarations {}
        set channel [open [need [file join $views_dir dsfb.v]]]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
                lappend declarations [list $direction [string trim $range] $name]
            } elseif {[llength $declarations] && [regexp {^\s*(\w+)\s} $line -> word] && $word ni {input output}} {
                break
            }
        }
        close $channel
        if {![llength $declarations]} { fail "no port declared in [file join $views_dir dsfb.v]" }
        set top [file join $check_dir model_top.v]
        set channel [open $top w]
        puts $channel "module dsfb_top ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
        foreach port $declarations { puts $channel "  [join [lrange $port 0 1]] [lindex $port 2];" }
        puts $channel "  dsfb model ([join [lmap port $declarations { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }] {, }]);"
        puts $channel "endmodule"
        close $channel

        read_lef $TECH_LEF
        foreach lef $SC_LEF { read_lef [need $lef] }
        read_lef [need [file join $views_dir dsfb.lef]]
        read_corner $corner
        read_liberty [need [file join $views_dir dsfb_$corner.lib]]
        read_verilog $top
        link_design dsfb_top
        set lines [constraint_lines [file join $views_dir dsfb_func.sdc] {apply {{command line} {
            expr {$command in {create_clock set_clock_uncertainty set_propagated_clock set_driving_cell set_load}
                || ($command eq "set_timing_derate" && ![string match {*\[*} $line])}
        }}}]
        read_constraint_lines $lines [file join $check_dir model_$corner.sdc]
        set_port_delays $delays $latencies
        write_lines [file join $check_dir figures_${corner}_model.txt] [port_figures $delays]
        puts "model timing at $corner written"
    }

    verdict {
        set faults {}
        proc fault {message} {
            puts "FAIL timing models: $message"
            lappend ::faults $message
        }

        # STANDALONE CONSTRAINTS
        # Each mode's SDC must source nothing and call no procedure of the
        # sign-off, must load in OpenSTA without a message, and must give the
        # port slacks of the block's own constraints on the routed layout.
        puts [format "%-6s %7s %7s %10s %9s %12s %12s" mode ports paths differing messages "setup (ps)" "hold (ps)"]
        set reached {}
        foreach mode $modes {
            set sdc [file join $views_dir dsfb_$mode.sdc]
            if {![file readable $sdc]} { fault "cannot read $sdc"; continue }
            set channel [open $sdc]
            set text [read $channel]
            close $channel
            foreach pattern {{^\s*source\M.*$} {^.*\m(at_mean_arrival|mean_clock_arrival)\M.*$} {^\s*proc\M.*$}} {
                if {[regexp -line $pattern $text line]} { fault "$sdc does not stand alone: [string trim $line]" }
            }
            if {[catch {
                set block [read_lines [file join $check_dir slacks_${mode}_block.txt]]
                set view [read_lines [file join $check_dir slacks_${mode}_view.txt]]
                set load [read_lines [file join $check_dir load_$mode.txt]]
            } message]} {
                fault $message
                continue
            }
            if {[llength $block] != [llength $view] || ![llength $block]} {
                fault "$mode: [llength $block] port slacks with the block's constraints, [llength $view] with the views'"
                continue
            }
            set paths 0
            set differing 0
            set worst {max {} min {}}
            foreach line $block other $view {
                if {![regexp {^slack (\S+) (input|output) (max|min) (-|-?[\d.]+)$} $line -> port direction delay slack]
                    || ![regexp {^slack (\S+) \S+ (max|min) (-|-?[\d.]+)$} $other -> other_port other_delay other_slack]} {
                    fault "cannot parse the slack lines '$line' and '$other'"
                    break
                }
                if {$port ne $other_port || $delay ne $other_delay} {
                    fault "$mode: the slack files list $port $delay against $other_port $other_delay"
                    break
                }
                if {$slack ne "-"} {
                    incr paths
                    dict set reached $mode $port 1
                    if {[dict get $worst $delay] eq "" || $slack < [lindex [dict get $worst $delay] 0]} {
                        dict set worst $delay [list $slack $port]
                    }
                }
                if {$slack eq "-" || $other_slack eq "-"} {
                    set equal [expr {$slack eq $other_slack}]
                } else {
                    set equal [expr {abs($slack - $other_slack) < 0.0005}]
                }
                if {!$equal} {
                    incr differing
                    if {$differing <= 5} { fault "$mode: $port $delay slack $other_slack with the views' SDC, $slack with the block's" }
                }
            }
            if {$differing > 5} { fault "$mode: [expr {$differing - 5}] more port slacks differ" }
            if {![regexp {^messages (\d+)$} [lindex $load 0] -> count] || $count != [llength $load] - 1} {
                fault "cannot parse load_$mode.txt"
                set count ?
            }
            foreach message [lrange $load 1 end] { fault "$mode: OpenSTA on loading $sdc: $message" }
            puts [format "%-6s %7d %7d %10d %9s %12s %12s" $mode [expr {[llength $block] / 2}] $paths $differing $count \
                [lindex [dict get $worst max] 0] [lindex [dict get $worst min] 0]]
        }

        # PORTS AND THEIR CLOCKS
        set constrained {}
        set clock_ports {}
        foreach mode $modes {
            if {[catch { read_lines [file join $check_dir delays_$mode.txt] } lines]} { fault $lines; continue }
            foreach line $lines {
                switch [lindex $line 0] {
                    clock { dict set clock_ports [lindex $line 1] [lindex $line 2] }
                    delay { dict set constrained $mode [lindex $line 1] [lrange $line 2 3] }
                    default { fault "cannot parse delays_$mode.txt: $line"; break }
                }
            }
        }

        # ARCS OF EACH CORNER'S MODEL
        # An input needs a setup and a hold arc to its clock, an output a
        # clock-to-output arc. A port that the constraints name but that has
        # no path in the routed layout (held by case analysis, or unread)
        # needs none.
        set needed {}
        set unreached {}
        dict for {mode ports} $constrained {
            dict for {port fields} $ports {
                lassign $fields direction clock
                if {![dict exists $clock_ports $clock]} { fault "delays_$mode.txt: $port counts from $clock, which no port drives"; continue }
                set use [list $direction [dict get $clock_ports $clock]]
                set named [expr {[dict exists $needed $port $use] ? [dict get $needed $port $use] : {}}]
                dict set needed $port $use [concat $named $mode]
            }
        }
        foreach port [dict keys $needed] {
            set paths 0
            foreach mode $modes { if {[dict exists $reached $mode $port]} { set paths 1 } }
            if {!$paths} {
                dict set unreached $port 1
                dict unset needed $port
            }
        }
        if {[dict size $unreached]} {
            set names {}
            foreach port [lsort -dictionary [dict keys $unreached]] {
                if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit] && [regexp {^(\w+)\[(\d+)(?::(\d+))?\]$} [lindex $names end] -> last first end]
                        && $last eq $bus && $bit == [expr {$end eq "" ? $first : $end}] + 1} {
                    lset names end "$bus\[$first:$bit\]"
                } else {
                    lappend names $port
                }
            }
            puts "constrained, but with no path in the routed layout in either mode, so no arc is needed: [join $names]"
        }
        set input_arcs {setup {setup_rising setup_falling} hold {hold_rising hold_falling}}
        set output_arcs {clock-to-output {rising_edge falling_edge}}
        foreach corner $all_corners {
            set library [file join $views_dir dsfb_$corner.lib]
            if {![file readable $library]} { fault "cannot read $library"; continue }
            set channel [open $library]
            set stack {}
            set arcs {}
            set pins {}
            set number 0
            set parsed 1
            while {[gets $channel line] >= 0} {
                incr number
                regsub -all {/\*.*?\*/} $line {} line
                if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
                    lappend stack [list $group $name]
                    if {$group eq "timing"} { set related {}; set type {} }
                    if {$group eq "pin"} { dict set pins $name direction {} }
                } elseif {[regexp {^\s*\}\s*$} $line]} {
                    if {![llength $stack]} { set parsed 0; break }
                    if {[lindex $stack end 0] eq "timing" && $related ne ""} {
                        if {$type eq ""} { set parsed 0; break }
                        dict lappend arcs [lindex $stack end-1 1] [list $related $type]
                    }
                    set stack [lrange $stack 0 end-1]
                } elseif {[string first \{ $line] >= 0 || [string first \} $line] >= 0} {
                    set parsed 0
                    break
                } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> value]} {
                    set related $value
                } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> value]} {
                    set type $value
                } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> value] && [lindex $stack end 0] eq "pin"} {
                    dict set pins [lindex $stack end 1] direction $value
                }
            }
            close $channel
            if {!$parsed || [llength $stack] || ![dict size $pins]} {
                fault "cannot parse $library at line $number"
                continue
            }
            set missing 0
            dict for {port uses} $needed {
                dict for {use modes_named} $uses {
                    lassign $use direction clock_pin
                    foreach {name types} [expr {$direction eq "input" ? $input_arcs : $output_arcs}] {
                        set found 0
                        foreach arc [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}] {
                            if {[lindex $arc 0] eq $clock_pin && [lindex $arc 1] in $types} { set found 1 }
                        }
                        if {!$found} {
                            incr missing
                            fault "$library has no $name arc from $clock_pin to $port, which the [join $modes_named { and }] constraints name"
                        }
                    }
                }
            }
            puts "$library: [dict size $pins] pins, [llength [concat {*}[dict values $arcs]]] arcs, $missing missing"
        }

        # MODEL AGAINST FLAT TIMING
        set figures {}
        puts ""
        puts "mean clock arrivals, from which every port delay counts in both timings:"
        foreach corner $model_corners {
            foreach kind {flat model} {
                if {[catch { read_lines [file join $check_dir figures_${corner}_$kind.txt] } lines]} {
                    fault $lines
                    continue
                }
                foreach line $lines {
                    if {[regexp {^latency (\S+) ([-\d.]+)$} $line -> clock latency]} {
                        puts [format "  %-8s %s %7.1f ps" $clock $corner $latency]
                    } elseif {[regexp {^port (\S+) (input|output) \S+ (-|-?[\d.]+) (-|-?[\d.]+) (-|-?[\d.]+)$} $line -> port direction setup hold arrival]} {
                        dict set figures $corner $kind $port [list $setup $hold $arrival]
                    } else {
                        fault "cannot parse figures_${corner}_$kind.txt: $line"
                        break
                    }
                }
            }
        }

        puts ""
        puts [format "%-11s %-6s %-16s %10s %10s %11s %8s" group corner figure model flat difference allowed]
        foreach corner $model_corners {
            if {![dict exists $figures $corner flat] || ![dict exists $figures $corner model]} continue
            set timed [dict get $figures $corner]
            set grouped {}
            dict for {port values} [dict get $timed flat] {
                set group ""
                foreach {name patterns} $port_groups {
                    foreach pattern $patterns {
                        if {$group eq "" && [string match $pattern $port]} { set group $name }
                    }
                }
                if {$group eq ""} { fault "$port is in no port group"; continue }
                dict lappend grouped $group $port
                if {![dict exists $timed model $port]} { fault "$port is missing from the model's timing at $corner"; continue }
                foreach index {0 1 2} name {setup hold clock-to-output} {
                    set flat [lindex $values $index]
                    set model [lindex [dict get $timed model $port] $index]
                    if {$flat ne "-" && $model eq "-"} { fault "$port at $corner: $name has no path through the model" }
                    if {$flat eq "-" && $model ne "-"} { fault "$port at $corner: $name has a path through the model only" }
                }
            }
            foreach {group patterns} $port_groups {
                if {![dict exists $grouped $group]} { fault "no port of group $group at $corner"; continue }
                foreach index {0 1 2} name {{setup slack} {hold slack} clock-to-output} pick {min min max} {
                    set worst {}
                    foreach kind {model flat} {
                        set values {}
                        foreach port [dict get $grouped $group] {
                            if {![dict exists $timed $kind $port]} continue
                            set value [lindex [dict get $timed $kind $port] $index]
                            if {$value ne "-"} { lappend values $value }
                        }
                        lappend worst [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : "-"}]
                    }
                    lassign $worst model flat
                    if {$model eq "-" || $flat eq "-"} {
                        puts [format "%-11s %-6s %-16s %10s %10s" $group $corner $name $model $flat]
                        fault "$group at $corner: no $name in the [expr {$model eq "-" ? "model" : "flat timing"}]"
                        continue
                    }
                    set difference [expr {$model - $flat}]
                    set allowed [expr {max($tolerance_ps, $tolerance_share * abs($flat))}]
                    set mark [expr {abs($difference) > $allowed ? "  MISS" : ""}]
                    puts [format "%-11s %-6s %-16s %10.2f %10.2f %+11.2f %8.2f%s" $group $corner $name $model $flat $difference $allowed $mark]
                    if {$mark ne ""} { fault [format "%s at %s: %s %.2f ps in the model, %.2f ps flat" $group $corner $name $model $flat] }
                }
            }
        }

        if {[llength $faults]} {
            puts "FAILED: timing models, [llength $faults] faults"
            exit 1
        }
        puts "PASS timing models: standalone constraints equal the block's, every arc present, every figure within $tolerance_ps ps or [expr {round($tolerance_share * 100)}]%"
    }

    default { fail "no step $step" }
}
