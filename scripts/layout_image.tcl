source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set options {}

# CONGESTION MARKERS
# Each overflowing gcell of the router's report is drawn as an M7 obstruction
# with the signal and supply wiring hidden, so it stands out over the macros.
# Gcells are about half a micron, so a marker is drawn 1.5 um square to show.
if {[info exists ::env(LAYOUT_MARKERS)]} {
    set channel [open $::env(LAYOUT_MARKERS)]
    set report [read $channel]
    close $channel
    set layer [[[ord::get_db] getTech] findLayer M7]
    set half [expr {[$block getDbUnitsPerMicron] * 0.75}]
    set count 0
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
        set x [expr {($x0 + $x1) / 2 * [$block getDbUnitsPerMicron]}]
        set y [expr {($y0 + $y1) / 2 * [$block getDbUnitsPerMicron]}]
        odb::dbObstruction_create $block $layer [expr {int($x - $half)}] [expr {int($y - $half)}] \
            [expr {int($x + $half)}] [expr {int($y + $half)}]
        incr count
    }
    puts "$count overflowing gcells drawn"
    lappend options -display_option {Instances/StdCells/* false} -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} -display_option {Layers/* false} -display_option {Layers/M7 true}
}

# A fixed scale (um per pixel) draws two layouts alike, whatever their size.
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    save_image -resolution $::env(LAYOUT_RESOLUTION) {*}$options $::env(LAYOUT_IMAGE)
} else {
    set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]
    save_image -width $width {*}$options $::env(LAYOUT_IMAGE)
}
