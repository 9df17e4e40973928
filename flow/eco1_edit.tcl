source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_route.tcl
source $FLOW_DIR/settings_eco1.tcl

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
report_stage_timing "release 1.0, extracted, both corners" $WORST_PATHS
report_corner_timing "release 1.0, extracted, by corner"
set release_names [dict create]
set channel [open [file join $RESULTS_DIR $RELEASE_CELLS] w]
foreach inst [$block getInsts] {
    dict set release_names [$inst getName] 1
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { puts $channel [$inst getName] }
}
close $channel

# The router takes the state before the edit as its start.
global_route -start_incremental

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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# EDITS
# Every net whose pins change is kept, so that only those lose their wires.
set new_cells {}
set touched {}

proc touch {net} {
    if {$net ni $::touched} { lappend ::touched $net }
    return $net
}

proc add_net {name} {
    touch [odb::dbNet_create [ord::get_db_block] $::ECO_PREFIX$name]
}

# $pins is a list of pin and net pairs.
proc add_cell {name master pins} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        $iterm connect [touch $net]
    }
    lappend ::new_cells $inst
    return $inst
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [touch $net]
}

# RESET
# The core reset reaches the CSR block through a tree of buffers and inverters.
# The leaf of true polarity nearest the read-back register serves the new logic.
set reset_polarity [dict create [pin_net [instance $RESET_REGISTER] QN] 0]
set queue [dict keys $reset_polarity]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} continue
        set out [pin_net $inst Y]
        if {[dict exists $reset_polarity $out]} continue
        set polarity [dict get $reset_polarity $net]
        if {[string match INV* $master]} { set polarity [expr {1 - $polarity}] }
        dict set reset_polarity $out $polarity
        lappend queue $out
    }
}
lassign [centre [instance $READ_BACK_REGISTER]] anchor_x anchor_y
set reset_net NULL
set nearest Inf
dict for {net polarity} $reset_polarity {
    if {$polarity != 1} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set reset_net $net
        }
    }
}
if {$reset_net eq "NULL"} { error "no net of the core reset tree carries reset_n at true polarity" }
puts [format "core reset taken from %s, %.1f um from the read-back register, %d nets in the tree" \
    [$reset_net getName] [um $nearest] [dict size $reset_polarity]]

# ADDRESS DECODE
# The registers hold their value on QN, so a net below is high when its bit is 0.
set zero_bits {}
set one_bits {}
for {set bit 0} {$bit < $ADDRESS_BITS} {incr bit} {
    set net [pin_net [instance [format $ADDRESS_REGISTER $bit]] QN]
    if {($CONTROL_ADDRESS >> $bit) & 1} { lappend one_bits $net } else { lappend zero_bits $net }
}
if {[llength $one_bits] != 1 || [llength $zero_bits] != 7} {
    error "the decode is written for an address with exactly one bit set"
}
set ack_low [pin_net [instance $ACK_REGISTER] QN]
set request_low [pin_net [instance $REQUEST_REGISTER] QN]
set write_low [pin_net [instance $WRITE_REGISTER] QN]
set data_low [pin_net [instance $DATA_REGISTER] QN]

set zeros_high [add_net address_zeros_high]
set zeros_low [add_net address_zeros_low]
set request_one [add_net request_one]
set control [add_net control_access]
add_cell ${ECO_PREFIX}address_zeros_high_gate $ECO_AND4 [list A [lindex $zero_bits 3] B [lindex $zero_bits 4] \
    C [lindex $zero_bits 5] D [lindex $zero_bits 6] Y $zeros_high]
add_cell ${ECO_PREFIX}address_zeros_low_gate $ECO_AND4 [list A [lindex $zero_bits 0] B [lindex $zero_bits 1] \
    C [lindex $zero_bits 2] D $ack_low Y $zeros_low]
add_cell ${ECO_PREFIX}request_one_gate $ECO_NOR2 [list A $request_low B [lindex $one_bits 0] Y $request_one]
add_cell ${ECO_PREFIX}control_access_gate $ECO_AND4 [list A $zeros_high B $zeros_low C $request_one D $reset_net Y $control]

# FREEZE REGISTER
# Loaded from data bit 1 by a write of CONTROL, cleared by the core reset.
set read_back [instance $READ_BACK_REGISTER]
set freeze_low [add_net freeze_low]
set freeze [add_net freeze]
set write [add_net write]
set control_write [add_net control_write]
set control_write_low [add_net control_write_low]
set data [add_net data_one]
set kept [add_net freeze_kept]
set freeze_next [add_net freeze_next]
add_cell ${ECO_PREFIX}write_gate $ECO_INV [list A $write_low Y $write]
add_cell ${ECO_PREFIX}control_write_gate $ECO_AND2 [list A $control B $write Y $control_write]
add_cell ${ECO_PREFIX}control_write_low_gate $ECO_INV [list A $control_write Y $control_write_low]
add_cell ${ECO_PREFIX}data_one_gate $ECO_INV [list A $data_low Y $data]
add_cell ${ECO_PREFIX}freeze_gate $ECO_INV_STRONG [list A $freeze_low Y $freeze]
add_cell ${ECO_PREFIX}freeze_kept_gate $ECO_AND2 [list A $reset_net B $freeze Y $kept]
add_cell ${ECO_PREFIX}freeze_next_gate $ECO_AO22 [list A1 $control_write A2 $data B1 $control_write_low B2 $kept \
    Y $freeze_next]

# Scan: the new register goes ahead of the read-back register in its chain,
# on the same clock leaf and scan enable.
set chain_in [pin_net $read_back SI]
set register [add_cell $FREEZE_REGISTER $FREEZE_CELL [list CLK [pin_net $read_back CLK] D $freeze_next \
    SE [pin_net $read_back SE] SI $chain_in QN $freeze_low]]
reconnect $read_back SI $freeze_low

# COUNTER EVENTS
# Each registered event reaches its counter only while FREEZE is 0. Its QN net
# is low for an event, so the gate is an OR with FREEZE. The scan chain keeps
# the register's own output.
for {set counter 0} {$counter < $COUNTERS} {incr counter} {
    set event_register [instance [format $EVENT_REGISTER $counter]]
    set event_low [pin_net $event_register QN]
    set counted_low [add_net counted_low_$counter]
    set loads {}
    foreach iterm [$event_low getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        lappend loads $iterm
    }
    if {![llength $loads]} { error "[$event_register getName] drives no counter logic" }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $counted_low
    }
    touch $event_low
    add_cell ${ECO_PREFIX}counted_${counter}_gate $ECO_OR2 [list A $event_low B $freeze Y $counted_low]
    puts "counter $counter: [llength $loads] loads moved behind the freeze gate"
}

# READ-BACK
# CONTROL read 0 in bit 1 before, so FREEZE is ORed into the register's input
# for an access to CONTROL.
set read_value [pin_net $read_back D]
set shown [add_net freeze_shown]
set read_next [add_net read_back_next]
add_cell ${ECO_PREFIX}freeze_shown_gate $ECO_AND2 [list A $control B $freeze Y $shown]
add_cell ${ECO_PREFIX}read_back_next_gate $ECO_OR2 [list A $read_value B $shown Y $read_next]
reconnect $read_back D $read_next

puts "[llength $new_cells] cells added, [llength $touched] nets touched"

# PLACEMENT
# Each new cell starts at the centre of the standing cells on its nets, nets
# of the reset, clock and scan enable aside, then at that of its placed
# neighbours, before the rows are legalized with every standing cell locked.
set wide_nets [list $reset_net [pin_net $read_back CLK] [pin_net $read_back SE]]
set targets [dict create]
foreach pass {1 2 3 4 5 6} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || $net in $wide_nets} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {$neighbour in $new_cells} {
                    if {![dict exists $targets [$neighbour getName]]} continue
                    lassign [dict get $targets [$neighbour getName]] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}

# Fillers give way; the final stage puts back every one that no new cell covers.
set channel [open [file join $RESULTS_DIR $RELEASE_FILLERS] w]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    puts $channel [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr removed
}
close $channel
puts "$removed fillers taken out"

set standing {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
foreach inst $new_cells {
    if {![dict exists $targets [$inst getName]]} { error "no place found for [$inst getName]" }
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $standing { $inst setPlacementStatus PLACED }
check_placement

puts [format "%-40s %-22s %9s %9s %8s" cell master x y moved]
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] target_x target_y
    lassign [$inst getLocation] x y
    puts [format "%-40s %-22s %9.3f %9.3f %8.2f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] \
        [um [expr {abs($x - $target_x) + abs($y - $target_y)}]]]
}

# ROUTING OF THE TOUCHED NETS
set unrouted 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "$unrouted routed nets lose their wires, [expr {[llength $touched] - $unrouted}] new nets"
global_route -end_incremental
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc [file join $RESULTS_DIR $ECO1_DRC_REPORT] -verbose 1 {*}$ROUTE_EXTRA_ARGS

# Lists for the later stages
set channel [open [file join $RESULTS_DIR $ECO_CELLS] w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $release_names [$inst getName]]} { puts $channel [$inst getName] }
}
close $channel
set channel [open [file join $RESULTS_DIR $ECO_NETS] w]
foreach net $touched { puts $channel [$net getName] }
close $channel

extract_for_timing [file join $RESULTS_DIR eco1_edit.spef]
report_stage_timing "after the edit, extracted, both corners" $WORST_PATHS
report_corner_timing "after the edit, extracted, by corner"
report_worst_slack -min -digits 1
save_stage eco1_edit
