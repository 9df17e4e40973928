source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M7]

proc read_names {file} {
    set channel [open $file]
    set names [lmap line [split [string trim [read $channel]] \n] { lindex $line 0 }]
    close $channel
    return $names
}

proc mark {box grow} {
    odb::dbObstruction_create $::block $::layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

# USED SPARES
# Each spare that the change took is drawn as an M7 obstruction over the
# cells, grown by 0.6 um, with the rows and other wiring hidden.
set frame {}
proc extend {box} {
    if {$::frame eq ""} {
        set ::frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        return
    }
    lassign $::frame x0 y0 x1 y1
    set ::frame [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

set cells 0
foreach name [read_names $::env(ECO_SPARES)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "the layout has no spare $name" }
    mark [$inst getBBox] [expr {int(0.6 * $micron)}]
    extend [$inst getBBox]
    incr cells
}

# REROUTED NETS
# Their wire segments are drawn the same way, grown by 0.15 um, on every
# layer.
set segments 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach name [read_names $::env(ECO_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "the layout has no net $name" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "net $name has no wire" }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} continue
            set grow [expr {int(0.15 * $micron)}]
            odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]
            incr segments
        }
    }
}
if {$cells == 0 || $segments == 0} { error "nothing to draw: $cells spares, $segments wire segments" }

lassign $frame x0 y0 x1 y1
set margin 12.0
set die [$block getDieArea]
set area [list [expr {max($x0 / $micron - $margin, [$die xMin] / $micron)}] \
    [expr {max($y0 / $micron - $margin, [$die yMin] / $micron)}] \
    [expr {min($x1 / $micron + $margin, [$die xMax] / $micron)}] \
    [expr {min($y1 / $micron + $margin, [$die yMax] / $micron)}]]
puts "$cells spares and $segments wire segments of the rerouted nets, framed in $area um"
save_image -width 1000 -area $area -display_option {Nets/* false} -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Layers/M7 true} $::env(LAYOUT_IMAGE)
