set files {}
set libs {}
set lefs {}
foreach word $argv {
    if {[regexp {^lib=(.*)$} $word -> path]} {
        lappend libs $path
    } elseif {[regexp {^lef=(.*)$} $word -> path]} {
        lappend lefs $path
    } elseif {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        set setting($name) $value
    } else {
        lappend files $word
    }
}
foreach name {top out sdc rc threads} {
    if {![info exists setting($name)]} { error "synth.tcl: $name=VALUE is missing" }
}
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)

# LIBRARIES

foreach lib $libs {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}
flow_source $setting(rc)

# Every flop must have a scan twin for the swap after the floorplan, so only
# DFFHQN and DFFLQN (twins SDFH and SDFL) stay. The scan flops themselves come
# in with that swap. The small drives stay barred as in the placement flow.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# RTL

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $setting(top) $files
read_sdc -read_dir /opt/signoff $setting(sdc)

# SYNTHESIS

# effort=LEVEL (low, medium, high, max) searches longer for a faster netlist;
# without it synthesis runs at its default effort.
set options {}
if {[info exists setting(stages)]} { lappend options -stages $setting(stages) }
if {[info exists setting(effort)]} { lappend options -effort $setting(effort) }
synthesize {*}$options
write_netlist [file join $out $setting(top).v]

# REPORTS

report_results > [file join $out results.rpt]
report_estimate -path_count 4 > [file join $out estimate.rpt]
report_checks -path_count 20 > [file join $out checks.rpt]
report_cell_usage > [file join $out cell_usage.rpt]
report_check_types > [file join $out design_rules.rpt]
write_register_record [file join $out registers.tsv]

# Cells by type and threshold voltage
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> type vt]} {
        set vt [dict get {L LVT SL SLVT} $vt]
    } else {
        set type $master
        set vt macro
    }
    incr by_type($type)
    incr by_vt($vt)
}
set channel [open [file join $out cells.rpt] w]
puts $channel [format "%-28s %8d" total $total]
foreach vt [lsort [array names by_vt]] {
    puts $channel [format "%-28s %8d %6.1f%%" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / $total}]]
}
puts $channel ""
foreach type [lsort [array names by_type]] {
    puts $channel [format "%-28s %8d" $type $by_type($type)]
}
close $channel
