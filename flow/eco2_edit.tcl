source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_route.tcl
source $FLOW_DIR/settings_eco2.tcl

set ::clock_tree_built 1
read_views both
read_db $RELEASE_DATABASE
read_constraints
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_propagated_clock [all_clocks]
set_thread_count $ROUTE_THREADS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

foreach corner [lmap scene [sta::scenes] { $scene name }] { read_spef -corner $corner $RELEASE_DIR/final.spef }
report_corner_timing "release 1.3, extracted, by corner"

# Every cell of the release with its master and place, for the final stage's
# comparison.
set channel [open [file join $RESULTS_DIR release_cells.txt] w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $channel [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $channel

# LOOK-UPS
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "the release database has no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "[$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "[$inst getName] is $master, where release 1.3 has $pattern: the netlist is not release 1.3's"
    }
}

proc inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Nets within a number of gates ahead of a net
proc fan_in {net levels} {
    set found [list $net]
    set front [list $net]
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach item $front {
            set inst [driver $item]
            if {[[$inst getMaster] isSequential]} continue
            foreach input [inputs $inst] {
                if {$input ni $found} { lappend found $input; lappend next $input }
            }
        }
        set front $next
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# NETS OF RELEASE 1.3
# FREEZE's next state is an AO32: reset on A1 and B1, the CONTROL write
# strobe (low for a write) among the other inputs. The strobe is an OR of a
# term that holds the write register and one that holds the address decode.
set freeze_gate [driver [pin_net [instance $FREEZE_REGISTER] D]]
expect_master $freeze_gate AO32x*
if {[pin_net $freeze_gate B1] ne [pin_net $freeze_gate A1]} {
    error "[$freeze_gate getName] has no common reset on A1 and B1"
}
set write_qn [pin_net [instance $WRITE_REGISTER] QN]
set write_low ""
foreach pin {A2 A3 B2} {
    set net [pin_net $freeze_gate $pin]
    set gate [driver $net]
    if {![string match OR2x* [[$gate getMaster] getName]]} continue
    foreach input [inputs $gate] {
        if {$write_qn in [fan_in $input 2]} { set write_low $net }
    }
}
if {$write_low eq ""} { error "no input of [$freeze_gate getName] is the CONTROL write strobe" }
set not_control ""
foreach input [inputs [driver $write_low]] {
    if {$write_qn ni [fan_in $input 2]} { set not_control $input }
}
if {$not_control eq ""} { error "the CONTROL write strobe [$write_low getName] has no address term" }
set data_low [pin_net [instance $DATA_REGISTER] QN]

# The read-back register loads A1 & A2 & A3 (its own value while no access)
# or B1 & B2 (the read value while an access).
set read_back [instance $READ_BACK_REGISTER]
set read_gate [driver [pin_net $read_back D]]
expect_master $read_gate AO32x*
if {[pin_net $read_back QN] ni [fan_in [pin_net $read_gate A2] 1]} {
    error "[$read_gate getName]/A2 is not the read-back register's own value"
}
set read_value [pin_net $read_gate B2]

set ready_register [instance $READY_REGISTER]
set ready_next [pin_net $ready_register D]

# INIT_DONE, INVERTED
# HOLD is cleared while INIT_DONE is 0. INIT_DONE reaches the logic through
# buffers and inverters, and the net of inverted polarity nearest the
# read-back register serves the reset gate.
set polarity [dict create [pin_net [instance $INIT_DONE_REGISTER] QN] 0]
set queue [dict keys $polarity]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} continue
        set out [pin_net $inst Y]
        if {[dict exists $polarity $out]} continue
        set sense [dict get $polarity $net]
        if {[string match INV* $master]} { set sense [expr {1 - $sense}] }
        dict set polarity $out $sense
        lappend queue $out
    }
}
set init_low NULL
set nearest Inf
dict for {net sense} $polarity {
    if {$sense != 0} continue
    set gap [distance [driver $net] $read_back]
    if {$gap < $nearest} {
        set nearest $gap
        set init_low $net
    }
}
if {$init_low eq "NULL"} { error "no net carries INIT_DONE inverted" }

puts [format "INIT_DONE, inverted:            %s, driven %.1f um from the read-back register" [$init_low getName] \
    [um $nearest]]
puts "CONTROL write strobe, low:      [$write_low getName]"
puts "address not CONTROL:            [$not_control getName]"
puts "write data bit 2, low:          [$data_low getName]"
puts "read value bit 2:               [$read_value getName] into [$read_gate getName]/B2"
puts "ready_next of rast_ready:       [$ready_next getName]"

# Slack of the two release endpoints that the change joins, before it
proc endpoint_slacks {pin} {
    set row {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay $delay \
                -corner $corner] 0]
            lappend row [format %.1f [get_property $path slack]]
        }
    }
    return $row
}
set channel [open [file join $RESULTS_DIR release_paths.txt] w]
foreach {inst pin} [list $ready_register D $read_back D] {
    puts $channel [list "[$inst getName]/$pin" {*}[endpoint_slacks "[$inst getName]/$pin"]]
}
close $channel

# SPARES
# Free spares of a group, by kind, in name order
proc group_spares {group} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^${::SPARE_PREFIX}g0*$group\_(\[a-z0-9\]+)_(\\d+)\$" $name -> kind index]} continue
        dict lappend found $kind $inst
    }
    dict for {kind insts} $found {
        dict set found $kind [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
    }
    return $found
}

proc group_centres {} {
    set sums [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^${::SPARE_PREFIX}g(\\d+)_" [$inst getName] -> group]} continue
        lassign [centre $inst] x y
        dict lappend sums [scan $group %d] [list $x $y]
    }
    set centres [dict create]
    dict for {group points} $sums {
        set sx 0; set sy 0
        foreach point $points { lassign $point x y; incr sx $x; incr sy $y }
        dict set centres $group [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
    return $centres
}

proc nearest_groups {inst} {
    lassign [centre $inst] x y
    set ranked {}
    dict for {group point} [group_centres] {
        lassign $point gx gy
        lappend ranked [list [expr {abs($gx - $x) + abs($gy - $y)}] $group]
    }
    return [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
}

set used [dict create]
proc take {group kind function} {
    set spares [group_spares $group]
    if {![dict exists $spares $kind]} { error "group $group has no $kind" }
    foreach inst [dict get $spares $kind] {
        if {[dict exists $::used [$inst getName]]} continue
        dict set ::used [$inst getName] [list $group $function]
        return $inst
    }
    error "group $group has no free $kind left"
}

set control_group [lindex [nearest_groups $read_back] 0]
set ready_group [lindex [nearest_groups $ready_register] 0]
puts "CONTROL gates from group $control_group, ready gate from group $ready_group"

set hold_register [take $control_group flop register]
set strobe_gate [take $control_group inv "write strobe"]
set next_gate [take $control_group ao "next state"]
set reset_gate [take $control_group nor2 "reset gate"]
set select_gate [take $control_group nor2 "read-back select"]
set show_gate [take $control_group ao "read-back"]
set ready_gate [take $ready_group ao "ready gate"]

# EDITS
# Every net whose pins change loses its wires and is routed again.
set touched {}
proc touch {net} {
    if {$net ni $::touched} { lappend ::touched $net }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $::ECO2_NET_PREFIX$name]
    if {$net eq "NULL"} { error "net $::ECO2_NET_PREFIX$name exists already" }
    touch $net
}

# Tie nets are marked do-not-touch, and get the mark back after the edit.
set kept_marks {}
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            lappend ::kept_marks $old
            $old setDoNotTouch 0
        }
        touch $old
        $iterm disconnect
    }
    $iterm connect [touch $net]
}

global_route -start_incremental

foreach name [dict keys $used] { [instance $name] setDoNotTouch 0 }

set hold_low [pin_net $hold_register QN]
set scan_path [lmap iterm [$hold_low getITerms] { $iterm getInst }]
set strobe [new_net control_write]
set next_low [new_net hold_next_low]
set hold_next [new_net hold_next]
set shown [new_net hold_shown]
set read_next [new_net read_value_2]
set ready_held [new_net ready_next]

# Next state, inverted: hold_n while no write, data bit 2 inverted on a write
wire $strobe_gate A $write_low
wire $strobe_gate Y $strobe
wire $next_gate A1 $write_low
wire $next_gate A2 $hold_low
wire $next_gate B1 $strobe
wire $next_gate B2 $data_low
wire $next_gate Y $next_low

# Reset gate into D: 0 while INIT_DONE is 0
wire $reset_gate A $next_low
wire $reset_gate B $init_low
wire $reset_gate Y $hold_next
wire $hold_register D $hold_next

# Read-back: CONTROL bit 2 is 0 in release 1.3, so HOLD is ORed in for an
# access to CONTROL. The AO22 makes the OR with each pair on one net, which
# needs no constant.
wire $select_gate A $not_control
wire $select_gate B $hold_low
wire $select_gate Y $shown
wire $show_gate A1 $read_value
wire $show_gate A2 $read_value
wire $show_gate B1 $shown
wire $show_gate B2 $shown
wire $show_gate Y $read_next
wire $read_gate B2 $read_next

# Ready gate: ready_next AND NOT HOLD, its B pair left on the group's TIELO
wire $ready_gate A1 $ready_next
wire $ready_gate A2 $hold_low
wire $ready_gate Y $ready_held
wire $ready_register D $ready_held

foreach name [dict keys $used] { [instance $name] setDoNotTouch 1 }
foreach net $kept_marks { $net setDoNotTouch 1 }

# REPORT OF THE SPARES
# A spare's distance is, over its changed nets, the largest of the distances
# to the nearest release cell on each. The register joins the logic only
# through spares, so its figure is taken one spare further.
proc release_neighbours {inst} {
    set nearest {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ni $::touched} continue
        set best ""
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [string match ${::SPARE_PREFIX}* [$neighbour getName]]} continue
            if {[[$other getMTerm] getName] in {SI SE} || $neighbour in $::scan_path} continue
            set gap [distance $inst $neighbour]
            if {$best eq "" || $gap < $best} { set best $gap }
        }
        if {$best ne ""} { lappend nearest $best }
    }
    return $nearest
}

proc spare_distance {inst} {
    set nearest [release_neighbours $inst]
    if {[llength $nearest]} { return [tcl::mathfunc::max {*}$nearest] }
    set worst 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ni $::touched} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![string match ${::SPARE_PREFIX}* [$neighbour getName]]} continue
            foreach gap [release_neighbours $neighbour] {
                set worst [expr {max($worst, $gap + [distance $inst $neighbour])}]
            }
        }
    }
    return $worst
}

set channel [open [file join $RESULTS_DIR $ECO2_USED_SPARES] w]
puts [format "%-26s %-22s %5s  %-18s %9s" spare cell group function "reach um"]
dict for {name entry} $used {
    lassign $entry group function
    set inst [instance $name]
    set reach [um [spare_distance $inst]]
    puts [format "%-26s %-22s %5d  %-18s %9.1f" $name [[$inst getMaster] getName] $group $function $reach]
    puts $channel [list $name [[$inst getMaster] getName] $group $function [format %.1f $reach]]
}
close $channel

# ROUTING OF THE TOUCHED NETS
set unrouted 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "[llength $touched] nets touched: $unrouted lose their wires, [expr {[llength $touched] - $unrouted}] are new"
global_route -end_incremental
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc [file join $RESULTS_DIR $ECO2_DRC_REPORT] -verbose 1 {*}$ROUTE_EXTRA_ARGS

set channel [open [file join $RESULTS_DIR $ECO2_NETS] w]
foreach net $touched { puts $channel [$net getName] }
close $channel

extract_for_timing [file join $RESULTS_DIR eco2_edit.spef]
report_corner_timing "after the edit, extracted, by corner"
save_stage eco2_edit
