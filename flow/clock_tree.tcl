source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_place.tcl
source $FLOW_DIR/settings_scan.tcl
source $FLOW_DIR/settings_cts.tcl

open_stage 6_detail_place both
set db [ord::get_db]
set block [ord::get_db_block]
check_constraints

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# MACRO CLOCK PINS
# The tree builder would put the 28 macro clock pins on a tree of their own,
# clocked well before the flops. They are taken off the clock here and hung
# on the register tree once it stands.
set macro_clock_pins {}
foreach inst [macros] {
    foreach name $MACRO_CLOCK_PINS {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
if {[llength $macro_clock_pins] != $MACRO_CLOCK_COUNT} {
    error "found [llength $macro_clock_pins] macro clock pins, expected $MACRO_CLOCK_COUNT"
}

# CLOCK GATE COPIES
# A clock gate whose flops spread over more than GATE_SPAN gets a copy for
# each GATE_SPAN square that holds some of them, placed at their centre. The
# copies share the clock, enable and test enable. Left whole, the widest
# gated nets needed 140 ps of tree behind their gate, and every other flop
# of the quadrant was held back to match.
set copies 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gated getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] < 2} continue
    set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set span [dbu $GATE_SPAN]
    if {[tcl::mathfunc::max {*}$xs] - $x0 <= $span && [tcl::mathfunc::max {*}$ys] - $y0 <= $span} continue
    set groups [dict create]
    foreach iterm $loads x $xs y $ys {
        dict lappend groups [list [expr {($x - $x0) / $span}] [expr {($y - $y0) / $span}]] $iterm
    }
    set first 1
    dict for {key members} $groups {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap iterm $members { lindex [[$iterm getInst] getLocation] 0 }]] / [llength $members]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap iterm $members { lindex [[$iterm getInst] getLocation] 1 }]] / [llength $members]}]
        if {$first} {
            $gate setLocation $centre_x $centre_y
            set first 0
            continue
        }
        set copy [odb::dbInst_create $block $master [$gate getName]_copy_$copies]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block [$gate getName]_copy_${copies}_net]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $centre_x $centre_y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
detailed_placement
puts "$copies clock gate copies for gated flops spread over more than $GATE_SPAN um"

# TRUNK AND H-TREE
# clk enters in the middle of the south edge. A trunk runs to the core centre,
# two arms run east and west to the quarter points, and each arm feeds the
# quadrant above and below it. The buffers go to the ideal points and are
# legalized afterwards.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set quarter_x [expr {($core_x1 - $core_x0) / 4}]
set quarter_y [expr {($core_y1 - $core_y0) / 4}]

proc tree_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

set clock_net [[$block findBTerm $CORE_CLOCK_PORT] getNet]
set sinks [lmap iterm [$clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set trunk [tree_buffer clock_root $TRUNK_BUFFER $clock_net $centre_x [expr {$core_y0 + 1.0}]]
set arms [tree_buffer clock_centre $TRUNK_BUFFER $trunk $centre_x $centre_y]
set quadrants {}
foreach side {west east} sign {-1 1} {
    set arm_x [expr {$centre_x + $sign * $quarter_x}]
    set arm [tree_buffer clock_arm_$side $TRUNK_BUFFER $arms $arm_x $centre_y]
    foreach half {south north} sign_y {-1 1} {
        dict set quadrants $half$side [tree_buffer clock_${half}_$side $TRUNK_BUFFER $arm \
            $arm_x [expr {$centre_y + $sign_y * $quarter_y}]]
    }
}

# Every flop and clock gate on clk moves to the tap of its quadrant.
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set half [expr {[um $y] < $centre_y ? "south" : "north"}]
    set side [expr {[um $x] < $centre_x ? "west" : "east"}]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $quadrants $half$side]
}
dict for {name net} $quadrants { puts "quadrant $name: [llength [$net getITerms]] pins on [$net getName]" }
detailed_placement

# CLOCK CELL SPACING
# Clock buffers and gates switch every cycle. Two leaf buffers and a gate copy
# side by side read 3.1% of supply drop, so each keeps a few sites clear on
# either side whenever the rows are legalized.
set_placement_padding -masters [concat $TREE_BUFFERS [list $MACRO_CLOCK_BUFFER $TRUNK_BUFFER $QUADRANT_DELAY_BUFFER] \
    [lsort -unique [lmap inst [$block getInsts] { if {[string match ICG* [[$inst getMaster] getName]]} { [$inst getMaster] getName } else continue }]]] \
    -left $CLOCK_CELL_PADDING -right $CLOCK_CELL_PADDING

# TREES BELOW THE TAPS
# The trees behind the clock gates come first, so the quadrant trees see the
# time behind each gate and clock it early enough to balance its flops with
# the others. A gated net that is not listed keeps no tree of its own.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gated_nets [[$inst findITerm GCLK] getNet] }
}
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -buf_list $TREE_BUFFERS -root_buf $TRUNK_BUFFER
set tree_nets [concat [dict values $quadrants] [list [[$block findBTerm $REGISTER_CLOCK_PORT] getNet]]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -buf_list $TREE_BUFFERS -root_buf $TRUNK_BUFFER

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pins, driven from the
# net above the nearest leaf buffer of its quadrant, so the macro sits at the
# depth of the flops without loading their leaf. The buffer is a size larger
# than a leaf's, for the 25 fF of each macro clock pin.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
set leaves {}
set pending [dict values $quadrants]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} continue
        set below [output_net $inst]
        set flops 0
        foreach load [$below getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} { incr flops }
        }
        if {$flops} { lappend leaves $inst } else { lappend pending $below }
    }
}
puts "[llength $leaves] leaf buffers under the quadrant taps"

# The macro clock buffer is the strongest switching cell beside a macro. At the
# macro's edge it lay 4 um along the rails from the nearest supply stack and
# read up to 2.6% of drop, so it stands midway between the nearest VDD and VSS
# strap on the pin side instead.
set strap_columns [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                dict lappend strap_columns $net [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set buffer_width [um [[$db findMaster $MACRO_CLOCK_BUFFER] getWidth]]

set macro_buffers 0
foreach inst [macros] {
    set pins [lmap iterm $macro_clock_pins { if {[$iterm getInst] eq $inst} { set iterm } else continue }]
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set macro_box [$inst getBBox]
    set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]
    set centre 0.0
    foreach net {VDD VSS} {
        set outside [lmap x [dict get $strap_columns $net] {
            if {$west ? $x < [$macro_box xMin] : $x > [$macro_box xMax]} { set x } else continue
        }]
        set outside [lsort -integer $outside]
        set nearest [lindex $outside [expr {$west ? "end" : 0}]]
        set centre [expr {$centre + [um $nearest] / 2}]
    }
    set net [tree_buffer [$inst getName]_clock_buffer $MACRO_CLOCK_BUFFER [[$best findITerm A] getNet] \
        [expr {$centre - $buffer_width / 2}] [um $pin_y]]
    foreach iterm $pins { $iterm connect $net }
    incr macro_buffers
}
puts "$macro_buffers macro clock buffers, [llength $macro_clock_pins] macro clock pins on the register tree"
detailed_placement
check_placement

# QUADRANT BALANCE
# Each quadrant's tree is built on its own, and their depths differ with
# their sink counts. The earliest quadrant gets a delay buffer ahead of its
# tap, one at a time, until the mean flop latencies of the four lie within
# QUADRANT_TOLERANCE. A sample of each quadrant's flops is timed.
proc quadrant_of {iterm quadrant_nets} {
    set net [$iterm getNet]
    for {set level 0} {$level < 16} {incr level} {
        if {[lsearch -exact $quadrant_nets $net] >= 0} { return $net }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} { return $late }
    return ""
}

set quadrant_nets [dict values $quadrants]
set samples [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set tap [quadrant_of [$inst findITerm CLK] $quadrant_nets]
    if {$tap eq ""} continue
    if {[dict exists $samples $tap] && [llength [dict get $samples $tap]] >= $QUADRANT_SAMPLES} continue
    dict lappend samples $tap [get_pins "[$inst getName]/CLK"]
}
set delay_master [$db findMaster $QUADRANT_DELAY_BUFFER]
for {set step 0} {$step < $QUADRANT_STEPS} {incr step} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {tap pins} $samples {
        set latencies [lmap pin $pins { late_arrival $pin }]
        dict set means $tap [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    }
    set order [lsort -real -stride 2 -index 1 $means]
    lassign $order early_tap early_mean
    set late_mean [lindex $order end]
    puts [format "quadrant means %s" [join [lmap {tap mean} $order { format "%s %.1f" [$tap getName] $mean }] ", "]]
    if {$late_mean - $early_mean <= $QUADRANT_TOLERANCE} break
    set tap_buffer [[lindex [lmap pin [$early_tap getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0] getInst]
    lassign [$tap_buffer getLocation] x y
    set input [[$tap_buffer findITerm A] getNet]
    set delay [odb::dbInst_create $block $delay_master [$tap_buffer getName]_delay_$step]
    set delayed [odb::dbNet_create $block [$tap_buffer getName]_delay_${step}_net]
    $delayed setSigType CLOCK
    [$tap_buffer findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $delayed
    [$tap_buffer findITerm A] connect $delayed
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    detailed_placement
}

# CLOCK REPORT AT THE TREE
estimate_parasitics -placement
report_clock_skew -digits 1
source $FLOW_DIR/../scripts/clock_insertion.tcl

# SPARE FLOPS
# A stepping with spare cells holds its spare flops from here on, as the
# spare stage held its other spares: the tree builder needed them free.
if {[info exists SPARE_PREFIX]} {
    foreach inst [$block getInsts] {
        if {[string match ${SPARE_PREFIX}* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}

# REPAIR
# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again first.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing "clock tree, before repair"

repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

estimate_parasitics -placement
report_stage_timing "clock tree, repaired" $WORST_PATHS
report_worst_slack -min -digits 1
report_clock_skew -digits 1
source $FLOW_DIR/../scripts/clock_insertion.tcl

save_stage 8_clock_tree
