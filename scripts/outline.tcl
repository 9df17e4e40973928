set flow [file join [file dirname [file normalize [info script]]] .. flow]
foreach file {settings.tcl settings_floorplan.tcl} { source [file join $flow $file] }
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} { source $::env(FLOW_GRADE_SETTINGS) }
set ratio_tolerance 0.01        ;# on the width over the height
set utilization_tolerance 1.0   ;# percentage points

# The design as the netlist enters placement: after the scan swap, before
# global placement. It comes as the router's database or as DEF.
set input $::env(OUTLINE_INPUT)
if {![file readable $input]} {
    puts "FAIL outline: cannot read $input"
    exit 1
}
if {[catch {
    if {[file extension $input] eq ".def"} {
        read_lef $TECH_LEF
        foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
        read_def $input
    } else {
        read_db $input
    }
} message]} {
    puts "FAIL outline: $message"
    exit 1
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# AREAS
# Tap and end cells are physical only and are not counted.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
    set width [expr {[$box dx] / $unit}]
    set height [expr {[$box dy] / $unit}]
    puts [format "%-5s %8.3f x %8.3f um  %9.1f um2" $name $width $height [expr {$width * $height}]]
}
puts [format "standard cells %d, %.1f um2; macros %.1f um2" $cells $cell_area $macro_area]

set faults 0
set core_width [expr {[$core dx] / $unit}]
set core_height [expr {[$core dy] / $unit}]
set ratio [expr {$core_height > 0 ? $core_width / $core_height : 0}]
set outline core
set expected $CORE_ASPECT_RATIO
if {[info exists OUTLINE_RATIO_OF] && $OUTLINE_RATIO_OF eq "die"} {
    set outline die
    set expected $DIE_ASPECT_RATIO
    set ratio [expr {[$die dy] > 0 ? double([$die dx]) / [$die dy] : 0}]
}
if {[llength [$block getDieAreaPolygon]] > 4 || abs($ratio - $expected) > $ratio_tolerance} {
    puts [format "FAIL outline: %s %.3f:1, expected a %.1f:1 rectangle within %.2f" $outline $ratio $expected $ratio_tolerance]
    incr faults
} else {
    puts [format "PASS outline: %s %.3f:1 rectangle" $outline $ratio]
}
set utilization [expr {$core_width * $core_height > 0 ? 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) : 0}]
if {abs($utilization - $CORE_UTILIZATION) > $utilization_tolerance} {
    puts [format "FAIL utilization: %.1f%% at the start of placement, expected %s%% within %.1f points" \
        $utilization $CORE_UTILIZATION $utilization_tolerance]
    incr faults
} else {
    puts [format "PASS utilization: %.1f%% at the start of placement, target %s%% within %.1f points" \
        $utilization $CORE_UTILIZATION $utilization_tolerance]
}
exit [expr {$faults ? 1 : 0}]
