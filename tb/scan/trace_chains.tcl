lassign $argv netlist cell_models header
if {$header eq ""} {
    puts stderr "usage: trace_chains.tcl NETLIST CELL_MODELS HEADER"
    exit 2
}

set CHAINS 16
set REGISTER_CHAIN 15
set CORE_CLOCK clk
set REGISTER_CLOCK reg_clk

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# OUTPUT PINS OF THE CELLS
# Taken from the models that were written from the Liberty, so a cell with
# several outputs (FAx1) is read right. The clock gates have no model there.
set outputs [dict create]
foreach body [split [string map {endmodule \x01} [read_text $cell_models]] \x01] {
    if {![regexp {module\s+([\w$]+)} $body -> cell]} continue
    foreach {-> pin} [regexp -all -inline {output\s+(\w+)\s*;} $body] {
        dict lappend outputs $cell $pin
    }
}

# INSTANCES
# Every statement of the flat netlist is "MASTER NAME (.PIN(NET), ...);".
# Buses at the macros' pins are concatenations, which no chain passes.
set text [regsub -all {//[^\n]*} [read_text $netlist] ""]
set driver [dict create]
set master [dict create]
set pins [dict create]
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell name body]} continue
    if {$cell in {module input output wire assign reg}} continue
    dict set master $name $cell
    set cell_outputs [expr {[dict exists $outputs $cell] ? [dict get $outputs $cell] : {}}]
    if {[string match ICG* $cell]} { set cell_outputs GCLK }
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^(){},]*?)\s*\)} $body] {
        if {$net eq ""} continue
        dict set pins $name $pin $net
        if {$pin in $cell_outputs} { dict set driver $net [list $name $pin] }
    }
}

proc is_scan_flop {name} { dict exists $::pins $name SI }
proc pin_net {name pin} {
    if {![dict exists $::pins $name $pin]} { return "" }
    dict get $::pins $name $pin
}

# CLOCK OF A FLOP
# Up from the clock pin through buffers, inverters and clock gates to a port.
proc clock_port {net} {
    global clock_cache driver master
    if {[info exists clock_cache($net)]} { return $clock_cache($net) }
    set seen {}
    set start $net
    while {[dict exists $driver $net]} {
        if {$net in $seen} { return "loop" }
        lappend seen $net
        lassign [dict get $driver $net] name
        set cell [dict get $master $name]
        if {[string match ICG* $cell]} {
            set net [pin_net $name CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            set net [pin_net $name A]
        } else {
            return "$cell $name"
        }
    }
    set clock_cache($start) $net
    return $net
}

set scan_flops {}
dict for {name cell} $master {
    if {[is_scan_flop $name]} { lappend scan_flops $name }
}
puts "[llength $scan_flops] scan flops in $netlist"

# TRACE EACH CHAIN
# Back from scan_out[i] through buffers, inverters and scan flops (QN to SI)
# until a scan input is reached. Every QN and every inverter flips the data.
set owner [dict create]
set lengths {}
set inverts {}
set on_register_clock {}
set traced {}
for {set chain 0} {$chain < $CHAINS} {incr chain} {
    set net "scan_out\[$chain\]"
    set flops {}
    set inversions 0
    set clocks {}
    set problem ""
    set visited {}
    while {1} {
        if {[regexp {^scan_in\[(\d+)\]$} $net -> source]} {
            if {$source != $chain} { set problem "starts at scan_in\[$source\]" }
            break
        }
        if {[dict exists $visited $net]} {
            set problem "loops at net $net"
            break
        }
        dict set visited $net 1
        if {![dict exists $driver $net]} {
            set problem "is cut at net $net, which no cell or scan input drives"
            break
        }
        lassign [dict get $driver $net] name pin
        set cell [dict get $master $name]
        if {[is_scan_flop $name] && $pin eq "QN"} {
            if {[dict exists $owner $name]} {
                set problem "joins chain [dict get $owner $name] at $name"
                break
            }
            dict set owner $name $chain
            lappend flops $name
            incr inversions
            dict set clocks [clock_port [pin_net $name CLK]] 1
            set net [pin_net $name SI]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set net [pin_net $name A]
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            incr inversions
            set net [pin_net $name A]
        } else {
            set problem "passes $cell $name (pin $pin)"
            break
        }
    }

    set expected [expr {$chain == $REGISTER_CHAIN ? $REGISTER_CLOCK : $CORE_CLOCK}]
    set clock_list [dict keys $clocks]
    if {$problem eq "" && $clock_list ne [list $expected]} {
        set problem "is clocked from [join $clock_list {, }], not $expected alone"
    }
    if {$problem eq "" && [llength $flops] == 0} { set problem "holds no flop" }

    # A chain that reaches a scan input keeps its length even when the input
    # or the clock is wrong, so that the simulation judges it as well.
    set reached [regexp {^scan_in\[} $net]
    lappend traced $reached
    lappend lengths [expr {$reached ? [llength $flops] : 0}]
    lappend inverts [expr {$reached ? $inversions % 2 : 0}]
    if {$problem eq ""} {
        puts [format "chain %2d  %5d flops  %-9s  %s" $chain [llength $flops] \
            [expr {$inversions % 2 ? "inverts" : "keeps"}] $expected]
    } else {
        fail "chain $chain $problem"
    }
    lappend on_register_clock [expr {$chain == $REGISTER_CHAIN}]
}

# EVERY FLOP ON ONE CHAIN
set orphans [lmap name $scan_flops { expr {[dict exists $owner $name] ? [continue] : $name} }]
if {[llength $orphans]} {
    fail "[llength $orphans] scan flops on no chain, such as [lrange $orphans 0 2]"
}

# HEADER FOR THE TESTBENCH
proc sv_list {values} { return "'{[join $values {, }]}" }
set channel [open $header w]
puts $channel "localparam int CHAINS = $CHAINS;"
puts $channel "localparam bit CHAIN_TRACED \[CHAINS\] = [sv_list $traced];"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = [sv_list $lengths];"
puts $channel "localparam bit CHAIN_INVERTS \[CHAINS\] = [sv_list $inverts];"
puts $channel "localparam bit CHAIN_ON_REG_CLK \[CHAINS\] = [sv_list $on_register_clock];"
close $channel

if {$failures} {
    puts "TRACE FAIL: $failures [expr {$failures == 1 ? "problem" : "problems"}]"
    exit 1
}
puts "TRACE PASS: $CHAINS chains, [llength $scan_flops] flops, each on one chain"
