source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SPARE GROUPS
# Each group is drawn as an M7 obstruction over its cells, grown by 1.5 um so
# that it shows at the size of the whole block, with the wiring hidden.
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
    set bounds [$inst getBBox]
    set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        set corners [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
            [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
    }
    dict set groups $group $corners
}
if {![dict size $groups]} { error "no spare group in $::env(LAYOUT_DEF)" }
set grow [expr {int(1.5 * $micron)}]
set m7 [[[ord::get_db] getTech] findLayer M7]
dict for {group corners} $groups {
    lassign $corners x0 y0 x1 y1
    odb::dbObstruction_create $block $m7 [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]
}
puts "[dict size $groups] spare groups marked"
save_image -width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1200}] \
    -display_option {Nets/* false} -display_option {Layers/* false} \
    -display_option {Layers/M7 true} $::env(LAYOUT_IMAGE)
