set flow [file join [file dirname [file normalize [info script]]] .. flow]

proc stop {message} {
    puts "FAIL spare check: $message"
    exit 1
}

set faults 0
proc finding {message} {
    puts "FAIL spare check: $message"
    incr ::faults
}

# SETTINGS
# The release's settings, the scan ports, then the stepping's own.
if {[catch {
    source [file join $flow settings.tcl]
    source [file join $flow settings_scan.tcl]
    if {![info exists ::env(FLOW_GRADE_SETTINGS)] || $::env(FLOW_GRADE_SETTINGS) eq ""} {
        error "FLOW_GRADE_SETTINGS names no spare settings"
    }
    source $::env(FLOW_GRADE_SETTINGS)
} message]} {
    stop "cannot read the settings: $message"
}
foreach name {SPARE_PREFIX SPARE_MIX SPARE_REACH SPARE_GROUPS} {
    if {![info exists $name]} { stop "$name is not set in $::env(FLOW_GRADE_SETTINGS)" }
}
if {![string is integer -strict $SPARE_GROUPS] || $SPARE_GROUPS < 1} {
    stop "SPARE_GROUPS is '$SPARE_GROUPS', not a group count"
}
set plan [dict create]
foreach {kind master count} $SPARE_MIX {
    if {![string is integer -strict $count] || $count < 1} { stop "SPARE_MIX gives $kind the count '$count'" }
    dict set plan $kind [list $master $count]
}
foreach kind {flop tielo tiehi} {
    if {![dict exists $plan $kind]} { stop "SPARE_MIX has no $kind" }
}

# INPUT
set input [expr {[info exists ::env(SPARE_INPUT)] ? $::env(SPARE_INPUT) : ""}]
if {$input eq "" || ![file readable $input]} { stop "cannot read '$input'" }
if {[catch {
    read_lef $TECH_LEF
    foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
    read_db $input
} message]} {
    stop "cannot read $input: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "cannot read $input: no block in the database" }
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::unit} }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc master_of {inst} { [$inst getMaster] getName }

# INSTANCES
# Spares by group and kind, and the standard cells that must reach them.
set spares [dict create]
set groups [dict create]
set cells {}
set cell_count 0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [master_of $inst]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set full [$inst getName]
    if {![string match ${SPARE_PREFIX}* $full]} {
        lappend cells $inst
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    set rest [string range $full [string length $SPARE_PREFIX] end]
    if {![regexp {^g([0-9]+)_([a-z0-9]+)_([0-9]+)$} $rest -> digits kind index]
        || [format %02d [scan $digits %d]] ne $digits || [format %d [scan $index %d]] ne $index} {
        finding "$full carries the prefix $SPARE_PREFIX but is not named ${SPARE_PREFIX}gNN_KIND_K"
        continue
    }
    if {![dict exists $plan $kind]} {
        finding "$full is of the kind $kind, which SPARE_MIX does not plan"
        continue
    }
    set group [scan $digits %d]
    dict set spares $full [list $inst $group $kind $index]
    dict lappend groups $group $full
}
set spare_count [dict size $spares]
if {![llength $cells]} { stop "$input holds no standard cells" }

# SPARES TAKEN BY A CHANGE
# A metal-only change lists the spares it took (SPARE_USED, a name first on
# each line). Those are held to placement, mark, clock and chain only, and the
# reach of the spares left is reported, not judged.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    if {[catch {open $::env(SPARE_USED)} channel]} { stop "cannot read the used spares: $channel" }
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        set name [lindex $line 0]
        if {![dict exists $spares $name]} {
            finding "$name is listed as used but is no spare of the layout"
            continue
        }
        dict set used $name 1
    }
    close $channel
    if {![dict size $used]} { stop "$::env(SPARE_USED) lists no spare" }
    puts "[dict size $used] spares taken by the change"
}

# GROUPS AND MIX
if {[dict size $groups] != $SPARE_GROUPS} {
    finding "[dict size $groups] spare groups in the layout, SPARE_GROUPS plans $SPARE_GROUPS"
}
for {set group 0} {$group < $SPARE_GROUPS} {incr group} {
    if {![dict exists $groups $group]} { finding [format "group %02d is missing" $group] }
}
foreach group [lsort -integer [dict keys $groups]] {
    if {$group >= $SPARE_GROUPS} { finding [format "group %02d is beyond the %d planned groups" $group $SPARE_GROUPS] }
    dict for {kind planned} $plan {
        lassign $planned master count
        for {set index 0} {$index < $count} {incr index} {
            set name [format "%sg%02d_%s_%d" $SPARE_PREFIX $group $kind $index]
            if {![dict exists $spares $name]} {
                finding [format "group %02d lacks %s (%s)" $group $name $master]
            } elseif {[master_of [lindex [dict get $spares $name] 0]] ne $master} {
                finding "$name is a [master_of [lindex [dict get $spares $name] 0]], planned $master"
            }
        }
    }
    foreach name [dict get $groups $group] {
        lassign [dict get $spares $name] inst - kind index
        if {$index >= [lindex [dict get $plan $kind] 1]} {
            finding "$name is beyond the [lindex [dict get $plan $kind] 1] planned of its kind"
        }
    }
}

# PLACEMENT AND MARK
# The flops take the do-not-touch mark in the clock tree stage, which builds
# the tree under them. The mark on a flop is required only once the clock
# port's own net holds no flop clock pin, which is how a built tree shows.
set clock_port [$block findBTerm $CORE_CLOCK_PORT]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { stop "the block has no net on port $CORE_CLOCK_PORT" }
set tree_built 1
foreach iterm [[$clock_port getNet] getITerms] {
    if {[string match SDF* [master_of [$iterm getInst]]] && [$iterm isInputSignal]} {
        set tree_built 0
        break
    }
}
puts [expr {$tree_built ? "clock tree built: the spare flops must carry the do-not-touch mark"
                         : "no clock tree yet: the spare flops may still be free"}]
dict for {name entry} $spares {
    lassign $entry inst group kind
    if {![$inst isPlaced] || ![$inst isFixed]} {
        finding "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch] && ($kind ne "flop" || $tree_built)} {
        finding "$name has no do-not-touch mark"
    }
}

# TRACING
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The port that a net comes from through the given masters, or a reason.
proc port_source {net patterns} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "open" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return "port [[lindex $bterms 0] getName]" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "undriven net [$net getName]" }
        set inst [$driver getInst]
        set master [master_of $inst]
        set through 0
        foreach pattern $patterns {
            if {[string match $pattern $master]} { set through 1 }
        }
        if {!$through} { return "[pin $driver] ($master)" }
        set net [[$inst getFirstInput] getNet]
    }
    return "a buffer loop at [$net getName]"
}

# The flop output or port that drives a scan input through buffers and
# inverter pairs. Repair moves a scan input behind a functional inverter and
# adds one of its own, so inverters are passed but must come in pairs.
proc scan_source {iterm} {
    set net [$iterm getNet]
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set source "port:[[lindex $bterms 0] getName]"
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
            set source [$inst getName]
            break
        }
        if {[string match INV* $master]} {
            incr inverters
        } elseif {![string match BUF* $master] && ![string match HB* $master]} {
            return ""
        }
        set net [[$inst getFirstInput] getNet]
    }
    if {$depth == 64} { return "" }
    if {$inverters % 2} {
        finding "[pin $iterm] takes [string map {port: {port }} $source] through $inverters inverters"
        return ""
    }
    return $source
}

# The loads of a net, seen through buffers and inverters: input pins and
# port names.
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] { lappend found "port:[$bterm getName]" }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [master_of [$iterm getInst]]
            if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                continue
            }
            lappend found $iterm
        }
    }
    return $found
}

# TIES, INPUTS AND OUTPUTS
# Every input of a spare gate and every flop D is on its own group's TIELO,
# or on its TIEHI for the kinds that SPARE_TIEHI_KINDS names.
# Gate outputs stay unloaded, and a flop output feeds only the scan path.
set repeaters {BUF* INV* CKINV* HB*}
set high_kinds [expr {[info exists SPARE_TIEHI_KINDS] ? $SPARE_TIEHI_KINDS : {}}]
dict for {name entry} $spares {
    lassign $entry inst group kind
    set tie [format "%sg%02d_%s_0" $SPARE_PREFIX $group [expr {$kind in $high_kinds ? "tiehi" : "tielo"}]]
    if {[dict exists $used $name]} {
        if {$kind eq "flop"} {
            foreach {pin_name port} [list CLK $CORE_CLOCK_PORT SE $SCAN_ENABLE_PORT] {
                set source [port_source [[$inst findITerm $pin_name] getNet] $repeaters]
                if {$source ne "port $port"} { finding "$name/$pin_name comes from $source, not from port $port" }
            }
        }
        continue
    }
    if {$kind eq "tiehi" && [llength $high_kinds]} {
        if {[[$inst getFirstOutput] getNet] eq "NULL"} { finding "$name is on no net, so its first use would add it" }
        set kind tielo
    }
    switch -- $kind {
        tielo {
            set net [[$inst getFirstOutput] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {![dict exists $spares [[$iterm getInst] getName]]
                    || [lindex [dict get $spares [[$iterm getInst] getName]] 1] != $group} {
                    finding "$name ties [pin $iterm], which is not in its group"
                }
            }
            if {[llength [$net getBTerms]]} { finding "$name ties a port" }
            continue
        }
        tiehi {
            set inputs {}
        }
        flop {
            set inputs [list [$inst findITerm D]]
        }
        default {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
    }
    foreach iterm $inputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            finding "[pin $iterm] is open, not on its group's tie $tie"
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            finding "[pin $iterm] is on the undriven net [$net getName], not on $tie"
        } elseif {[[$driver getInst] getName] eq $tie} {
            continue
        } elseif {[dict exists $spares [[$driver getInst] getName]]} {
            finding "[pin $iterm] is on the net of [pin $driver], not on its own group's $tie"
        } else {
            finding "[pin $iterm] is on the functional net [$net getName] of [pin $driver], not on $tie"
        }
    }

    if {$kind eq "flop"} {
        set net [[$inst findITerm QN] getNet]
        if {$net ne "NULL"} {
            foreach load [loads_through_buffers $net] {
                if {[string match "port:$SCAN_OUT_PORT\\\[*" $load]} continue
                if {[string match port:* $load]} {
                    finding "$name/QN reaches [string range $load 5 end] outside a scan output buffer"
                    continue
                }
                set target [$load getInst]
                set pin_name [[$load getMTerm] getName]
                if {[string match SDF* [master_of $target]] && $pin_name eq "SI"} continue
                if {[regexp {^scan_out_buffer_[0-9]+$} [$target getName]]} continue
                finding "$name/QN drives [pin $load] ([master_of $target])"
            }
        }
        foreach {pin_name port} [list CLK $CORE_CLOCK_PORT SE $SCAN_ENABLE_PORT] {
            set source [port_source [[$inst findITerm $pin_name] getNet] $repeaters]
            if {$source ne "port $port"} { finding "$name/$pin_name comes from $source, not from port $port" }
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { finding "output [pin $iterm] is loaded by [pin $load]" }
        }
        foreach bterm [$net getBTerms] { finding "output [pin $iterm] is loaded by port [$bterm getName]" }
    }
}

# SCAN CHAINS
# Each scan input is traced back through buffers to the flop or port before
# it, and every chain is walked from its scan input to its scan output.
set next [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [master_of $inst]]} continue
    set source [scan_source [$inst findITerm SI]]
    if {$source eq ""} continue
    if {[dict exists $next $source]} {
        finding "$source feeds the scan inputs of both [dict get $next $source] and [$inst getName]"
        continue
    }
    dict set next $source [$inst getName]
}
set chain_of [dict create]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set output "$SCAN_OUT_PORT\[$chain\]"
    set port [$block findBTerm $output]
    set driver [expr {$port eq "NULL" ? "" : [driver_of [$port getNet]]}]
    if {$driver eq ""} {
        finding "port $output has no driver"
        continue
    }
    set end [$driver getInst]
    if {[string match SDF* [master_of $end]]} {
        set last [$end getName]
    } else {
        set last [scan_source [$end getFirstInput]]
    }
    set at "port:$SCAN_IN_PORT\[$chain\]"
    while {$at ne $last} {
        if {![dict exists $next $at]} {
            finding "chain $chain breaks after [string map {port: {port }} $at], short of port $output"
            break
        }
        set at [dict get $next $at]
        if {[dict exists $chain_of $at]} {
            finding "chain $chain runs into chain [dict get $chain_of $at] at $at"
            break
        }
        dict set chain_of $at $chain
    }
}
set spare_chains [dict create]
dict for {name entry} $spares {
    if {[lindex $entry 2] ne "flop"} continue
    if {![dict exists $chain_of $name]} {
        finding "$name is on no scan chain"
    } else {
        dict incr spare_chains [dict get $chain_of $name]
    }
}
set placement {}
foreach chain [lsort -integer [dict keys $spare_chains]] { lappend placement "$chain ([dict get $spare_chains $chain])" }
puts "spare flops by chain: [join $placement {, }]"

# REACH
# Manhattan distance from each standard cell's centre to the nearest spare of
# each kind, centre to centre. The spares of a kind are first narrowed down to
# those that can be nearest anywhere in a bin of the cell grid.
set bin [expr {int(10 * $unit)}]
set bins [dict create]
foreach inst $cells {
    lassign [centre $inst] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y [$inst getName]]
}
set worst_reach 0.0
set reach_rows {}
dict for {kind planned} $plan {
    set points {}
    dict for {name entry} $spares {
        if {[dict exists $used $name]} continue
        if {[lindex $entry 2] eq $kind} { lappend points {*}[centre [lindex $entry 0]] $name }
    }
    if {![llength $points]} {
        finding "no spare of the kind $kind stands in the layout"
        continue
    }
    set worst -1
    set where ""
    set nearest_name ""
    set beyond 0
    dict for {key members} $bins {
        lassign $key column row
        set x0 [expr {$column * $bin}]
        set y0 [expr {$row * $bin}]
        set x1 [expr {$x0 + $bin}]
        set y1 [expr {$y0 + $bin}]
        set bound 1e18
        set reach_list {}
        foreach {x y name} $points {
            set far [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
            if {$far < $bound} { set bound $far }
        }
        foreach {x y name} $points {
            set near [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            if {$near <= $bound} { lappend reach_list $x $y $name }
        }
        foreach member $members {
            lassign $member cx cy cell
            set best 1e18
            foreach {x y name} $reach_list {
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set best_name $name
                }
            }
            if {[um $best] > $SPARE_REACH} { incr beyond }
            if {$best > $worst} {
                set worst $best
                set where [list $cell [um $cx] [um $cy]]
                set nearest_name $best_name
            }
        }
    }
    lassign $where cell cx cy
    set worst [um $worst]
    lappend reach_rows [format "%-6s %6.1f um  %s at (%.1f, %.1f) um, nearest %s" $kind $worst $cell $cx $cy $nearest_name]
    if {$worst > $worst_reach} { set worst_reach $worst }
    if {$beyond && [dict size $used]} {
        puts [format "note: %d cells lie beyond %.1f um of every %s spare left" $beyond $SPARE_REACH $kind]
    } elseif {$beyond} {
        finding [format "%d cells lie beyond %.1f um of every %s spare, worst %.1f um: %s at (%.1f, %.1f) um" \
            $beyond $SPARE_REACH $kind $worst $cell $cx $cy]
    }
}
puts "worst distance to a [expr {[dict size $used] ? {spare left} : {spare}}] of each kind:"
foreach row $reach_rows { puts "  $row" }

# SUMMARY
puts [format "%d groups, %d spare cells of %.1f um2 among %d standard cells of %.1f um2 (%.2f%% by count, %.2f%% by area)" \
    [dict size $groups] $spare_count $spare_area $cell_count $cell_area \
    [expr {100.0 * $spare_count / max($cell_count, 1)}] [expr {100.0 * $spare_area / max($cell_area, 1e-9)}]]
if {$faults} {
    puts "FAIL spare check: $faults [expr {$faults == 1 ? "finding" : "findings"}] in $input"
    exit 1
}
if {[dict size $used]} {
    puts [format "spare check passed: %d groups, %d spares, %d taken by the change and held to place, mark, clock and chain, the rest tied and open; the spares left reach every cell within %.1f um (worst of the kinds)" \
        [dict size $groups] $spare_count [dict size $used] $worst_reach]
    exit 0
}
puts [format "spare check passed: %d groups of %d cells, %d spares (%.1f um2, %.2f%% of the standard cells by count, %.2f%% by area), every cell within %.1f um of each kind (worst %.1f um)" \
    [dict size $groups] [expr {$spare_count / max([dict size $groups], 1)}] $spare_count $spare_area \
    [expr {100.0 * $spare_count / max($cell_count, 1)}] [expr {100.0 * $spare_area / max($cell_area, 1e-9)}] \
    $SPARE_REACH $worst_reach]
exit 0
