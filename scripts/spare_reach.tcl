# How far a spare may stand from the logic that a change joins it to: a test
# netlist at SS runs register, control gate, d um of wire, spare, d um back,
# register, and the change costs the slack lost against no spare.
set flow [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow settings.tcl]
source [file join $flow settings_spare.tcl]

proc fail {message} {
    puts "FAIL spare reach: $message"
    exit 1
}
if {![info exists ::env(REACH_REPORT)]} { fail "REACH_REPORT is not set" }

read_lef $TECH_LEF
foreach lef $SC_LEF { read_lef $lef }
foreach lib $LIB_FILES { read_liberty $lib }

# THE TEST NETLIST
# Each spare gate passes its first input; the others sit at the values that
# let it through, from tie cells. The driver is the control logic's most used
# gate of two or more inputs (AO32), passing A1.
set pass {
    nand2 {A B:1}
    nor2  {A B:0}
    inv   {A}
    buf   {A}
    xor2  {A B:0}
    ao    {A1 A2:1 B1:0 B2:0}
    oa    {A1 A2:0 B1:1 B2:1}
}
set output_pin {nand2 Y nor2 Y inv Y buf Y xor2 Y ao Y oa Y}
set distances {}
for {set d 0} {$d <= $SPARE_REACH_SWEEP} {incr d $SPARE_REACH_STEP} { lappend distances $d }
set driver $SPARE_REACH_DRIVER
set flop $SPARE_REACH_FLOP

set kinds {}
foreach {kind master count} $SPARE_MIX {
    if {[dict exists $pass $kind]} { lappend kinds $kind $master }
}
if {![llength $kinds]} { fail "SPARE_MIX names no spare gate" }

set v {}
lappend v "module reach (input clk, input din);"
lappend v "  wire hi, lo;"
lappend v "  TIEHIx1_ASAP7_75t_L tie_hi (.H(hi));"
lappend v "  TIELOx1_ASAP7_75t_L tie_lo (.L(lo));"
set chains {}
proc chain {name spare_master pins} {
    global v driver flop
    lappend v "  wire ${name}_q, ${name}_a, ${name}_y;"
    lappend v "  $flop ${name}_launch (.CLK(clk), .D(din), .QN(${name}_q));"
    lappend v "  $driver ${name}_driver (.A1(${name}_q), .A2(hi), .A3(hi), .B1(lo), .B2(lo), .Y(${name}_a));"
    if {$spare_master eq ""} {
        lappend v "  assign ${name}_y = ${name}_a;"
    } else {
        set connections {}
        set first 1
        foreach pin $pins {
            if {[regexp {^(\w+):(\d)$} $pin -> pin level]} {
                lappend connections ".${pin}([expr {$level ? "hi" : "lo"}])"
            } else {
                lappend connections ".${pin}(${name}_a)"
            }
        }
        lappend v "  $spare_master ${name}_spare ([join $connections {, }], .Y(${name}_y));"
    }
    lappend v "  $flop ${name}_capture (.CLK(clk), .D(${name}_y), .QN());"
}
chain reference "" {}
lappend chains reference "" 0
foreach {kind master} $kinds {
    foreach d $distances {
        set name ${kind}_$d
        chain $name $master [dict get $pass $kind]
        lappend chains $name $kind $d
    }
}
lappend v "endmodule"
set netlist [file join [file dirname $::env(REACH_REPORT)] reach.v]
set channel [open $netlist w]
puts $channel [join $v \n]
close $channel

read_verilog $netlist
link_design reach
set rows [expr {[llength $chains] / 3 + 2}]
set row_height 0.27
set die_height [expr {ceil(($rows * 4 + 4) * $row_height)}]
set die_width [expr {$SPARE_REACH_SWEEP + 40}]
initialize_floorplan -site $SITE -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
set block [ord::get_db_block]

# PLACES
# Each chain has a row pair of its own: the launch register, the driver and
# the capture register side by side, the spare d um east of the driver.
proc dbu {um} { expr {int(round($um * [[ord::get_db_block] getDbUnitsPerMicron]))} }
proc place {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} return
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}
place tie_hi 2.0 1.08
place tie_lo 3.0 1.08
set row 1
foreach {name kind d} $chains {
    set y [expr {1.08 + 4 * $row * $row_height}]
    place ${name}_launch 4.0 $y
    place ${name}_driver 10.0 $y
    place ${name}_capture 12.0 $y
    place ${name}_spare [expr {11.0 + $d}] $y
    incr row
}

# TIMING AT SS
create_clock -name clk -period $SPARE_REACH_PERIOD [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports din]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
source $SET_RC_TCL
estimate_parasitics -placement

proc slack_of {pin} {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0]
    if {$path eq ""} { fail "no path to $pin" }
    get_property $path slack
}
proc slew_of {pin} {
    set worst 0.0
    foreach edge {rise fall} {
        set slew [get_property [get_pins $pin] slew_max_$edge]
        if {$slew eq "" || ![string is double $slew]} { fail "no slew at $pin" }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}
proc input_pin {kind} {
    set first [lindex [dict get $::pass $kind] 0]
    return $first
}

set limit $SPARE_REACH_SLEW_LIMIT
set reference [slack_of reference_capture/D]
set lines {}
lappend lines "spare reach at SS: driver $driver, wire estimated from placement, period $SPARE_REACH_PERIOD ps"
lappend lines [format "reference slack %.1f ps; budget %.1f ps of slack, slew limit %.1f ps" $reference \
    $SPARE_SLACK_BUDGET $limit]
lappend lines [format "%-6s %6s %10s %12s %12s" kind d_um cost_ps in_slew_ps out_slew_ps]
set reach [dict create]
foreach {name kind d} $chains {
    if {$kind eq ""} continue
    set cost [expr {$reference - [slack_of ${name}_capture/D]}]
    set in_slew [slew_of ${name}_spare/[input_pin $kind]]
    set out_slew [slew_of ${name}_capture/D]
    set within [expr {$cost <= $SPARE_SLACK_BUDGET && $in_slew <= $limit && $out_slew <= $limit}]
    if {![dict exists $reach $kind]} { dict set reach $kind [list -1 open] }
    lassign [dict get $reach $kind] best state
    if {$state eq "open"} {
        if {$within} { set best $d } else { set state closed }
        dict set reach $kind [list $best $state]
    }
    lappend lines [format "%-6s %6d %10.1f %12.1f %12.1f%s" $kind $d $cost $in_slew $out_slew \
        [expr {$within ? "" : "  over"}]]
}
lappend lines "reach by kind (longest d within the budget and the slew limit):"
set least ""
foreach {kind entry} $reach {
    lassign $entry best state
    if {$best < 0} { fail "$kind misses the budget beside the logic" }
    if {$state eq "open"} { fail "$kind is within the budget at the longest distance swept; sweep further" }
    lappend lines [format "  %-6s %d um" $kind $best]
    if {$least eq "" || $best < $least} { set least $best }
}
lappend lines "least reach: $least um"
set channel [open $::env(REACH_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
