# Counts the cells of a gate-level netlist by threshold voltage, from the
# suffix of the kit's cell names (_L for LVT, _SL for SLVT, _R for RVT).
# Macros are no cells of any flavour and are left out.
set limit 32.0
set netlist [lindex $argv 0]
if {$netlist eq "" || ![file readable $netlist]} {
    puts "FAIL Vt share: cannot read '$netlist'"
    exit 1
}
set channel [open $netlist]
set text [read $channel]
close $channel

set counts [dict create LVT 0 SLVT 0 RVT 0]
set flavours {_L LVT _SL SLVT _R RVT}
foreach {- cell} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $text] {
    regexp {_ASAP7_75t(_\w+)$} $cell -> suffix
    if {![dict exists $flavours $suffix]} {
        puts "FAIL Vt share: cell $cell has no known flavour"
        exit 1
    }
    dict incr counts [dict get $flavours $suffix]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL Vt share: no kit cell in $netlist"
    exit 1
}
dict for {flavour count} $counts {
    puts [format "%-5s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
    puts [format "FAIL Vt share: SLVT %.1f%% of %d cells, over %.0f%%" $share $total $limit]
    exit 1
}
puts [format "PASS Vt share: SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
