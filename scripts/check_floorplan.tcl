set flow [file join [file dirname [file normalize [info script]]] .. flow]
foreach file {settings.tcl settings_floorplan.tcl settings_pdn.tcl settings_scan.tcl settings_place.tcl settings_route.tcl} {
    source [file join $flow $file]
}
# A derivative's own settings win, as in the flow.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} { source $::env(FLOW_GRADE_SETTINGS) }

# The placed design comes as the router's database or, for the open tools, as DEF.
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $TECH_LEF
    foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DATABASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set faults 0

proc result {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::faults
    }
}
proc um {value} { expr {$value / $::unit} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# UTILIZATION
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set ratio [expr {$core_width / $core_height}]
if {[info exists OUTLINE_RATIO_OF] && $OUTLINE_RATIO_OF eq "die"} {
    set die_ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    result [expr {abs($die_ratio - 1.5) < 0.015 && $DIE_ASPECT_RATIO == 1.5}] outline \
        [format "die %.3f x %.3f um, %.3f:1, set to %s:1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
        $die_ratio $DIE_ASPECT_RATIO]
} else {
    result [expr {abs($ratio - 1.5) < 0.015 && $CORE_ASPECT_RATIO == 1.5}] outline \
        [format "core %.3f x %.3f um, %.3f:1, set to %s:1" $core_width $core_height $ratio $CORE_ASPECT_RATIO]
}
set area 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
# placed range, percent
if {![info exists PLACED_UTILIZATION]} { set PLACED_UTILIZATION {48.0 60.0} }
lassign $PLACED_UTILIZATION least most
result [expr {$CORE_UTILIZATION >= $least && $utilization >= $least && $utilization <= $most}] utilization \
    [format "%.1f%% of the core placed (cells and macros), starting target %s%%" $utilization $CORE_UTILIZATION]

# MACROS
# A macro's pins run along its west edge in R0 and along its east edge when
# mirrored about the y axis.
proc pin_side {inst} { expr {[$inst getOrient] in {R0 MX} ? "west" : "east"} }
proc gap_toward {inst side} {
    global macros core_x0 core_x1
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set gap [expr {$side eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] a0 b0 a1 b1
        if {$b1 <= $y0 || $b0 >= $y1} continue
        if {$side eq "west" && $a1 <= $x0} { set gap [expr {min($gap, $x0 - $a1)}] }
        if {$side eq "east" && $a0 >= $x1} { set gap [expr {min($gap, $a0 - $x1)}] }
    }
    return $gap
}

set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
set narrow {}
set orients {}
set off_grid {}
foreach inst $macros {
    dict incr orients [$inst getOrient]
    lassign [box_um [$inst getBBox]] x0 y0
    foreach {offset step} [list [expr {$x0 - $core_x0}] $site_width [expr {$y0 - $core_y0}] $row_height] {
        if {abs($offset / $step - round($offset / $step)) > 1e-6} { lappend off_grid [$inst getName] }
    }
    set gap [gap_toward $inst [pin_side $inst]]
    if {$gap < 8.0} { lappend narrow [format "%s %.2f um" [$inst getName] $gap] }
}
result [expr {[llength $macros] == 22 && [llength [dict keys $orients]] && ![llength [dict remove $orients R0 MY]]
        && ![llength $off_grid]}] "macro orientation" \
    "[llength $macros] macros, [join [lmap {o n} $orients {list $n $o}] {, }], [expr {[llength $off_grid] ? "off the placement grid: [lsort -unique $off_grid]" : "all on the placement grid"}]"
result [expr {![llength $narrow]}] "pins facing channels" \
    [expr {[llength $narrow] ? "under 8 um: [join $narrow {, }]" : "every macro's pins face at least 8 um"}]

set pairs 0
set unpaired {}
foreach inst $macros {
    if {[pin_side $inst] ne "east"} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set partner ""
    foreach other $macros {
        lassign [box_um [$other getBBox]] a0 b0 a1 b1
        if {[pin_side $other] eq "west" && abs($b0 - $y0) < 0.01 && $a0 > $x1 && $a0 - $x1 < 16.0} { set partner $other }
    }
    if {$partner eq ""} { lappend unpaired [$inst getName] } else { incr pairs }
}
result [expr {$pairs == 11 && ![llength $unpaired]}] "facing pairs" \
    "$pairs pairs share a pin channel[expr {[llength $unpaired] ? ", unpaired: [join $unpaired {, }]" : ""}]"

# KEEP-OUTS
# No row comes within the halo of a macro, and no cell sits in a gap between
# macros that is too narrow for a tapped row.
set close {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] r0 s0 r1 s1
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set halo [expr {$MACRO_HALO - 0.001}]
        if {$r0 < $x1 + $halo && $r1 > $x0 - $halo && $s0 < $y1 + $halo && $s1 > $y0 - $halo} {
            lappend close "[$row getName] at [$inst getName]"
        }
    }
}
result [expr {![llength $close]}] halos [expr {[llength $close] ? "rows inside a halo: [lrange $close 0 4]" : "no row within $MACRO_HALO um of a macro"}]

set slivers {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach other $macros {
        lassign [box_um [$other getBBox]] a0 b0 a1 b1
        if {$a0 < $x1 || $a0 - $x1 >= $MIN_TAPPED_ROW || $b1 <= $y0 || $b0 >= $y1} continue
        if {[pin_side $inst] eq "east" && [pin_side $other] eq "west"} continue
        lappend slivers [list $x1 [expr {max($y0, $b0)}] $a0 [expr {min($y1, $b1)}]]
    }
    if {$core_x1 - $x1 > 0 && $core_x1 - $x1 < $MIN_TAPPED_ROW} { lappend slivers [list $x1 $y0 $core_x1 $y1] }
    if {$x0 - $core_x0 > 0 && $x0 - $core_x0 < $MIN_TAPPED_ROW} { lappend slivers [list $core_x0 $y0 $x0 $y1] }
}
set inside {}
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach sliver $slivers {
        lassign $sliver a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { lappend inside [$inst getName] }
    }
}
result [expr {![llength $inside]}] "narrow gaps" \
    "[llength $slivers] gaps under $MIN_TAPPED_ROW um between backs of macros, [llength $inside] cells in them"

# M7 STRAPS OVER MACROS
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { lappend straps [list $net [um [$box xMin]] [um [$box xMax]]] }
        }
    }
}
set bare {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set nets {}
    foreach strap $straps {
        lassign $strap net a b
        if {$a >= $x0 + 0.048 && $b <= $x1 - 0.048} { dict set nets $net 1 }
    }
    if {[dict size $nets] != 2} { lappend bare [$inst getName] }
}
result [expr {![llength $bare]}] "straps over macros" \
    [expr {[llength $bare] ? "without both supplies: [join $bare {, }]" : "a VDD and a VSS M7 strap cross every macro"}]

# PIN SIDES
proc edge_of {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set pin [lindex [$bterm getBPins] 0]
    lassign [box_um [lindex [$pin getBoxes] 0]] x0 y0 x1 y1
    if {$x0 <= $die_x0 + 0.01} { return west }
    if {$x1 >= $die_x1 - 0.01} { return east }
    if {$y0 <= $die_y0 + 0.01} { return south }
    if {$y1 >= $die_y1 - 0.01} { return north }
    return inside
}
set sides {rast_* west be_* west tex_* east l2_* north reg_* south scan_* south clk south rst_n south}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    incr counted
    if {$expected eq "" || [edge_of $bterm] ne $expected} { lappend wrong "$name on [edge_of $bterm]" }
}
result [expr {![llength $wrong]}] "pin sides" \
    [expr {[llength $wrong] ? "wrong: [lrange $wrong 0 9]" : "$counted signal pins on the edges of their interfaces"}]

lassign [box_um [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]] x0 - x1 -
set clock_offset [expr {($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2}]
result [expr {abs($clock_offset) <= 1.0}] "clock pin" [format "clk %.2f um from the middle of the south edge" $clock_offset]

set tile_cache {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $TILE_CACHE_MASTER && [regexp $BANK_PATTERN [$inst getName] -> bank]} {
        lassign [box_um [$inst getBBox]] x0 - x1 -
        set half [expr {$bank < 2 ? "low" : "high"}]
        if {![dict exists $tile_cache $half]} { dict set tile_cache $half [list $x0 $x1] }
        lassign [dict get $tile_cache $half] a b
        dict set tile_cache $half [list [expr {min($a, $x0)}] [expr {max($b, $x1)}]]
    }
}
set astray {}
foreach bterm [$block getBTerms] {
    if {![regexp {^l2_(fill|evict)_data\[(\d+)\]$} [$bterm getName] -> - bit]} continue
    set half [expr {$bit < 128 ? "low" : "high"}]
    lassign [box_um [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] x0 - x1 -
    lassign [dict get $tile_cache $half] a b
    if {($x0 + $x1) / 2 < $a || ($x0 + $x1) / 2 > $b} { lappend astray [$bterm getName] }
}
result [expr {![llength $astray]}] "L2 halves" [expr {[llength $astray] ? "off their bank pair: [lrange $astray 0 9]" \
    : "bits 127:0 over banks 0 and 1, bits 255:128 over banks 2 and 3"}]

# SCAN CHAINS
proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}
proc source_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Scan inputs and scan outputs reached from a net, through buffers.
proc reached {net} {
    set inputs {}
    set outputs {}
    foreach bterm [$net getBTerms] {
        if {[string match "$::SCAN_OUT_PORT\\\[*" [$bterm getName]]} { lappend outputs [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend inputs $inst
        } elseif {[is_buffer $inst]} {
            lassign [reached [[output_of $inst] getNet]] more_inputs more_outputs
            lappend inputs {*}$more_inputs
            lappend outputs {*}$more_outputs
        }
    }
    list $inputs $outputs
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set source [source_of $net]
        if {$source eq ""} { return "" }
        set pin [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
        set net [[$source findITerm $pin] getNet]
    }
}

proc first_stage {inst} {
    set clock [clock_of $inst]
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::RESET_PORTS} { return 1 }
        }
        set source [source_of $net]
        if {$source eq ""} { return 0 }
        if {[string match SDF* [[$source getMaster] getName]]} { return [expr {[clock_of $source] ne $clock}] }
        if {![is_buffer $source]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set on_chains 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set net [[$block findBTerm "$SCAN_IN_PORT\[$chain\]"] getNet]
    set clocks {}
    set members {}
    set last ""
    while {1} {
        lassign [reached $net] inputs outputs
        if {[llength $outputs]} {
            if {$outputs ne [list "$SCAN_OUT_PORT\[$chain\]"] || [llength $inputs]} {
                lappend chain_faults "chain $chain reaches $outputs"
            }
            break
        }
        if {[llength $inputs] != 1} {
            lappend chain_faults "chain $chain forks or stops after [llength $members] flops"
            break
        }
        set inst [lindex $inputs 0]
        if {[dict exists $members $inst]} {
            lappend chain_faults "chain $chain loops"
            break
        }
        dict set members $inst 1
        dict set clocks [clock_of $inst] 1
        set last $inst
        set net [[$inst findITerm QN] getNet]
    }
    set expected [expr {$chain == $SCAN_CHAINS - 1 ? $REGISTER_CLOCK_PORT : $CORE_CLOCK_PORT}]
    if {[dict keys $clocks] ne [list $expected]} { lappend chain_faults "chain $chain holds flops of [dict keys $clocks]" }
    if {$last ne "" && [first_stage $last]} { lappend chain_faults "chain $chain ends on [$last getName], a first synchronizer stage" }
    lappend lengths [dict size $members]
    incr on_chains [dict size $members]
}
set core_lengths [lrange $lengths 0 end-1]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result [expr {![llength $chain_faults] && $on_chains == $scan_flops}] "scan chains" \
    [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "$SCAN_CHAINS chains hold all $scan_flops scan flops, chain [expr {$SCAN_CHAINS - 1}] the $REGISTER_CLOCK_PORT domain alone"}]
result [expr {$spread <= 10.0}] "scan balance" [format "core chains %d to %d flops, %.1f%% apart" $shortest $longest $spread]

# ROUTING LAYERS
set above {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} { lappend above [$layer getName] }
    if {[$layer getName] in {M8 M9 V7 V8 V9}} { lappend above [$layer getName] }
}
set used_above {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
            if {$layer ne "" && $layer in $above} { lappend used_above "$net on $layer" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in $above} { lappend used_above "[$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
set levels [lmap name [list $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER $MIN_CLK_ROUTING_LAYER] { [$tech findLayer $name] getRoutingLevel }]
result [expr {$MAX_ROUTING_LAYER eq "M7" && [lindex $levels 0] >= 1 && [lindex $levels 2] >= 1 && ![llength $used_above]
        && ![llength [lsearch -all -inline $above M*]]}] "routing layers" \
    "signals $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, clocks $MIN_CLK_ROUTING_LAYER to $MAX_ROUTING_LAYER; above M7: [expr {[llength $above] ? $above : "none"}][expr {[llength $used_above] ? ", used: $used_above" : ""}]"

puts "[expr {$faults ? "FAILED" : "PASSED"}]: $faults of the floorplan and scan checks failed"
exit [expr {$faults ? 1 : 0}]
