source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# NEW CELLS
# Each cell of the ECO is drawn as an M7 obstruction over the cells, with the
# wiring hidden, and the picture frames them with a margin of 15 um.
set pattern $::env(ECO_CELLS)
set box {}
set count 0
foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] && ![string match *freeze* [$inst getName]]} continue
    set bounds [$inst getBBox]
    set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {$box eq ""} { set box $corners }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
        [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
    set grow [expr {int(0.6 * $micron)}]
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M7] [expr {[lindex $corners 0] - $grow}] \
        [expr {[lindex $corners 1] - $grow}] [expr {[lindex $corners 2] + $grow}] [expr {[lindex $corners 3] + $grow}]
    incr count
}
if {$count == 0} { error "no cell matches $pattern" }
lassign $box x0 y0 x1 y1
set margin 15.0
set die [$block getDieArea]
set area [list [expr {max($x0 / $micron - $margin, [$die xMin] / $micron)}] \
    [expr {max($y0 / $micron - $margin, [$die yMin] / $micron)}] \
    [expr {min($x1 / $micron + $margin, [$die xMax] / $micron)}] \
    [expr {min($y1 / $micron + $margin, [$die yMax] / $micron)}]]
puts "$count cells of the ECO, framed in $area um"
save_image -width 1000 -area $area -display_option {Nets/* false} -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Layers/M7 true} $::env(LAYOUT_IMAGE)
