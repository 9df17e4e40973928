source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
# A derivative on another outline sets it in its own settings, which win.
grade_settings

read_views
read_verilog $SYNTH_NETLIST_FILES
link_design $DESIGN_NAME
read_constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Each flop is counted at the size of its scan twin, which it becomes after the
# floorplan, so the outline holds the netlist that enters placement.
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QN?x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} { return "" }
    [ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt
}

# AREA
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne "NULL" && $twin ne ""} {
        set master $twin
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE
set core_area [expr {($cell_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
set core_height [expr {round(sqrt($core_area / $CORE_ASPECT_RATIO) / $CORE_GRID_Y) * $CORE_GRID_Y}]
set core_width [expr {round($core_height * $CORE_ASPECT_RATIO / $CORE_GRID_X) * $CORE_GRID_X}]

# The outline was fixed at RTL freeze. A netlist that would size it otherwise
# is reported, and the frozen outline is kept.
if {abs($core_width - $FROZEN_CORE_WIDTH) > 1e-6 || abs($core_height - $FROZEN_CORE_HEIGHT) > 1e-6} {
    puts [format "note: this netlist would size the core %.3f x %.3f um, the frozen outline is kept" $core_width $core_height]
}
set core_width $FROZEN_CORE_WIDTH
set core_height $FROZEN_CORE_HEIGHT
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]

initialize_floorplan -site $SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $MAKE_TRACKS

puts [format "cells %.0f um2 (%d flops at their scan size), macros %.0f um2" $cell_area $flops $macro_area]
puts [format "core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]
puts [format "starting utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_xc [expr {($core_x0 + $core_x1) / 2}]

# MACROS BY QUERY
proc instances_of {master_name {pattern *}} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

set tile_cache [instances_of $TILE_CACHE_MASTER]
set version_table [instances_of $REGFILE_MASTER $VERSION_TABLE_PATTERN]
set order_queue [instances_of $REGFILE_MASTER $ORDER_QUEUE_PATTERN]
if {[llength $tile_cache] != 16 || [llength $version_table] != 4 || [llength $order_queue] != 2} {
    error "expected 16 tile-cache, 4 version-table and 2 ordering-queue macros, found\
        [llength $tile_cache], [llength $version_table] and [llength $order_queue]"
}

# Banks from the instance names, lanes in name order within each bank.
set banks [dict create]
foreach inst $tile_cache {
    if {![regexp $BANK_PATTERN [$inst getName] -> bank]} { error "no bank number in [$inst getName]" }
    dict lappend banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} { error "tile-cache banks [dict keys $banks], expected 0 to 3" }
dict for {bank insts} $banks {
    if {[llength $insts] != 4} { error "bank $bank has [llength $insts] macros" }
}

# STRAP GRID AND COLUMNS
# Columns stand a whole number of half strap pitches apart. A facing pair is
# split by a channel of at least PIN_CHANNEL, a back-to-back pair by at least
# BACK_GAP.
set ram [$db findMaster $TILE_CACHE_MASTER]
set regfile [$db findMaster $REGFILE_MASTER]
set macro_width [um [$regfile getWidth]]
set ram_width [um [$ram getWidth]]
if {$ram_width < $macro_width - 1e-6} { error "the tile-cache RAM is narrower than the register files" }
set ram_height [um [$ram getHeight]]
set regfile_height [um [$regfile getHeight]]
set half_pitch [expr {$STRAP_PITCH / 2}]
set strap_inset [expr {($macro_width - $half_pitch) / 2}]
set facing_step [expr {int(ceil(($macro_width + $PIN_CHANNEL) / $half_pitch))}]
set back_step [expr {int(ceil(($macro_width + $BACK_GAP) / $half_pitch))}]
set pin_channel [expr {$facing_step * $half_pitch - $macro_width}]
set back_gap [expr {$back_step * $half_pitch - $macro_width}]
if {$STRAP_WIDTH / 2 > $strap_inset - 0.048} { error "straps of $STRAP_WIDTH um miss the macro supply pins" }

# A tile-cache RAM wider than the register files (a derivative's) stands on
# the same strap grid, centred on its column's straps, so its channels and
# back-to-back gaps are narrower by the difference.
set ram_inset [expr {($ram_width - $half_pitch) / 2}]
set ram_facing_step [expr {int(ceil(($ram_width + $PIN_CHANNEL) / $half_pitch))}]
set ram_back_step [expr {int(ceil(($ram_width + $BACK_GAP) / $half_pitch))}]
set ram_pin_channel [expr {$ram_facing_step * $half_pitch - $ram_width}]
set ram_back_gap [expr {$ram_back_step * $half_pitch - $ram_width}]

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# The version table's middle gap is centred on the core, under the clock pin,
# and fixes the strap grid for every other column.
set version_span [expr {(2 * $facing_step + $back_step) * $half_pitch + $macro_width}]
set grid_origin [expr {$core_xc - $version_span / 2 + $strap_inset}]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
proc column_x {index {inset ""}} {
    global grid_origin half_pitch strap_inset site_width
    if {$inset eq ""} { set inset $strap_inset }
    snap [expr {$grid_origin + $index * $half_pitch - $inset}] $site_width
}
proc column_index {x} {
    global grid_origin half_pitch strap_inset
    expr {round(($x + $strap_inset - $grid_origin) / $half_pitch)}
}

set placed {}
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend ::placed [list [$inst getName] $x $y $orient]
}

# Tile cache: banks 0 to 3 from west to east under the north band. Each bank is
# two facing columns of two macros, the bank logic in the channel between them.
set bank_pitch [expr {$ram_facing_step + $ram_back_step}]
set bank_span [expr {(3 * $bank_pitch + $ram_facing_step) * $half_pitch + $ram_width}]
set bank_first [column_index [expr {$core_xc - $bank_span / 2}]]
set ram_step [expr {ceil($ram_height / $CORE_GRID_Y - 1e-9) * $CORE_GRID_Y}]
set bank_bottom [snap_down [expr {$core_y1 - $NORTH_BAND - $ram_step - $ram_height}] $CORE_GRID_Y]
foreach bank {0 1 2 3} {
    set west [expr {$bank_first + $bank * $bank_pitch}]
    foreach inst [dict get $banks $bank] lane {0 1 2 3} {
        set index [expr {$lane < 2 ? $west : $west + $ram_facing_step}]
        set orient [expr {$lane < 2 ? "MY" : "R0"}]
        set y [expr {$bank_bottom + ($lane % 2) * $ram_step}]
        put_macro $inst [column_x $index $ram_inset] $y $orient
    }
}
set bank_x0 [column_x $bank_first $ram_inset]
set bank_x1 [expr {[column_x [expr {$bank_first + 3 * $bank_pitch + $ram_facing_step}] $ram_inset] + $ram_width}]
set bank_y1 [expr {$bank_bottom + $ram_step + $ram_height}]

# Version table: two facing pairs on the south edge, in the middle. A layout
# that sets VERSION_PAIR_STEPS parts the pairs by that many more half strap
# pitches, an even number, which opens a corridor under the clock pin.
set pair_steps [expr {[info exists VERSION_PAIR_STEPS] ? $VERSION_PAIR_STEPS : 0}]
if {$pair_steps % 2} { error "VERSION_PAIR_STEPS must be even" }
set version_first [column_index [expr {$core_xc - ($version_span + $pair_steps * $half_pitch) / 2}]]
set version_last [expr {$version_first + 2 * $facing_step + $back_step + $pair_steps}]
foreach inst $version_table offset [list 0 $facing_step [expr {$facing_step + $back_step + $pair_steps}] \
    [expr {2 * $facing_step + $back_step + $pair_steps}]] orient {MY R0 MY R0} {
    put_macro $inst [column_x [expr {$version_first + $offset}]] $core_y0 $orient
}
set version_x1 [expr {[column_x $version_last] + $macro_width}]

# Ordering queue: one facing pair in the north-east corner.
set queue_first [expr {int(floor(($core_x1 - $macro_width - $facing_step * $half_pitch + $strap_inset - $grid_origin) / $half_pitch))}]
set queue_y [expr {$core_y1 - ceil($regfile_height / $CORE_GRID_Y - 1e-9) * $CORE_GRID_Y}]
foreach inst $order_queue offset [list 0 $facing_step] orient {MY R0} {
    put_macro $inst [column_x [expr {$queue_first + $offset}]] $queue_y $orient
}
set queue_x0 [column_x $queue_first]

foreach row $placed { puts [format "macro %-50s %9.3f %9.3f %s" {*}$row] }
puts [format "strap grid origin %.3f um, half pitch %.3f um, macro strap inset %.3f um" $grid_origin $half_pitch $strap_inset]
puts [format "pin channels %.3f um, back-to-back gaps %.3f um" $pin_channel $back_gap]
if {$ram_width != $macro_width} {
    puts [format "bank pin channels %.3f um, back-to-back gaps %.3f um" $ram_pin_channel $ram_back_gap]
}
puts [format "west strip %.1f um, centre %.1f x %.1f um, east strip %.1f um (%.1f um to the ordering queue)" \
    [expr {$bank_x0 - $core_x0}] [expr {$bank_x1 - $bank_x0}] [expr {$bank_y1 - $bank_bottom}] \
    [expr {$core_x1 - $bank_x1}] [expr {$queue_x0 - $bank_x1}]]
puts [format "north band %.1f um, south band %.1f um" [expr {$core_y1 - $bank_y1}] [expr {$bank_bottom - $core_y0}]]

odb::dbDoubleProperty_create $block strap_grid_origin $grid_origin
check_macros

# PIN EDGE ON M5
# Macro pins are 24 nm squares on M4 at the very edge, 24 nm short of the
# supply stripes. Where an M5 track crosses a pin, the router dropped a V4
# onto it, and its M4 pad broke the spacing to the stripes. An M5 blockage
# along each pin edge makes the router enter every pin on M4 from outside.
set m5 [[$db getTech] findLayer M5]
foreach inst [macros] {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set x0 [expr {[$box xMin] - [dbu $PIN_EDGE_OUTSIDE]}]
        set x1 [expr {[$box xMin] + [dbu $PIN_EDGE_INSIDE]}]
    } else {
        set x0 [expr {[$box xMax] - [dbu $PIN_EDGE_INSIDE]}]
        set x1 [expr {[$box xMax] + [dbu $PIN_EDGE_OUTSIDE]}]
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# KEEP-OUTS
# A gap between macros, or between a macro and the core edge, that is too
# narrow for a tapped row gets a hard blockage, so no cell is left untapped.
proc blockage {x0 y0 x1 y1} {
    if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} return
    create_blockage -region [list $x0 $y0 $x1 $y1]
}
foreach bank {0 1 2} {
    set x [expr {[column_x [expr {$bank_first + $bank * $bank_pitch + $ram_facing_step}] $ram_inset] + $ram_width}]
    blockage $x $bank_bottom [expr {$x + $ram_back_gap}] $bank_y1
}
if {$pair_steps == 0} {
    set x [expr {[column_x [expr {$version_first + $facing_step}]] + $macro_width}]
    blockage $x $core_y0 [expr {$x + $back_gap}] [expr {$core_y0 + $regfile_height}]
}
set x [expr {[column_x [expr {$queue_first + $facing_step}]] + $macro_width}]
blockage $x $queue_y $core_x1 $core_y1
foreach bank {0 1 2 3} {
    set west [expr {$bank_first + $bank * $bank_pitch}]
    foreach index [list $west [expr {$west + $ram_facing_step}]] {
        set x [column_x $index $ram_inset]
        blockage $x [expr {$bank_bottom + $ram_height}] [expr {$x + $ram_width}] [expr {$bank_bottom + $ram_step}]
    }
}

# Any other gap under MIN_TAPPED_ROW between the backs of two macros, which a
# smaller core can leave between the banks and the ordering queue, is kept
# out as well, and its row pieces go once the taps stand.
set kept [lmap blockage [$block getBlockages] { $blockage getBBox }]
set narrow_gaps {}
foreach inst [macros] {
    set box [$inst getBBox]
    foreach other [macros] {
        set next [$other getBBox]
        set gap [um [expr {[$next xMin] - [$box xMax]}]]
        if {$gap <= 0 || $gap >= $MIN_TAPPED_ROW || [$next yMax] <= [$box yMin] || [$next yMin] >= [$box yMax]} continue
        if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0"} continue
        set y0 [expr {max([$box yMin], [$next yMin])}]
        set y1 [expr {min([$box yMax], [$next yMax])}]
        set xc [expr {([$box xMax] + [$next xMin]) / 2}]
        set yc [expr {($y0 + $y1) / 2}]
        set covered 0
        foreach area $kept {
            if {$xc > [$area xMin] && $xc < [$area xMax] && $yc > [$area yMin] && $yc < [$area yMax]} { set covered 1 }
        }
        if {$covered} continue
        puts [format "narrow gap %.2f um between %s and %s kept out" $gap [$inst getName] [$other getName]]
        blockage [um [$box xMax]] [um $y0] [um [$next xMin]] [um $y1]
        lappend narrow_gaps [list [$box xMax] $y0 [$next xMin] $y1]
    }
}

# PINS
# Each interface spreads over the stretch of its edge nearest its logic, and
# place_pin moves a pin to the nearest free track where two would meet.
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

proc spread {edge names from to} {
    global die_x1 die_y1 PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        incr index
        switch $edge {
            west  { set location [list 0 $along];        set layer $PIN_LAYER_HORIZONTAL }
            east  { set location [list $die_x1 $along];  set layer $PIN_LAYER_HORIZONTAL }
            south { set location [list $along 0];        set layer $PIN_LAYER_VERTICAL }
            north { set location [list $along $die_y1];  set layer $PIN_LAYER_VERTICAL }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

proc interleave {first second} {
    set names {}
    foreach a $first b $second { lappend names $a $b }
    return $names
}

# west: registration beside the south band, backend writes beside the banks
spread west [ports rast_*] $core_y0 $bank_bottom
spread west [ports be_*] $bank_bottom $bank_y1

# east: texture requests beside the south band, returns beside the banks
spread east [ports tex_req_*] $core_y0 $bank_bottom
spread east [ports tex_rsp_*] $bank_bottom $queue_y

# north: the low half of each L2 beat over banks 0 and 1, the high half over banks 2 and 3
set fill [ports l2_fill_data*]
set evict [ports l2_evict_data*]
set bank_mid [expr {[column_x [expr {$bank_first + 2 * $bank_pitch}] $ram_inset] - $ram_back_gap / 2}]
spread north [interleave [lrange $fill 0 127] [lrange $evict 0 127]] $bank_x0 [expr {$bank_mid - $ram_back_gap / 2}]
spread north [interleave [lrange $fill 128 end] [lrange $evict 128 end]] [expr {$bank_mid + $ram_back_gap / 2}] $bank_x1
set l2_control {}
foreach name [ports l2_*] {
    if {$name ni $fill && $name ni $evict} { lappend l2_control $name }
}
spread north $l2_control [expr {$bank_mid - 8}] [expr {$bank_mid + 8}]

# south: clock in the middle, core reset and scan enable beside it, the
# register port and the last scan pair east of the version table, one scan
# pair for each core chain along the edge
place_pin -pin_name clk -layer $PIN_LAYER_VERTICAL -location [list $core_xc 0] -force_to_die_boundary
spread south {rst_n scan_en} [expr {$core_xc - 3}] [expr {$core_xc + 3}]
set register_port [concat [ports reg_*] [lindex [ports scan_in*] end] [lindex [ports scan_out*] end]]
spread south $register_port [expr {$version_x1 + 4}] [expr {$version_x1 + 4 + 0.5 * [llength $register_port]}]
set scan_pairs [interleave [lrange [ports scan_in*] 0 end-1] [lrange [ports scan_out*] 0 end-1]]
spread south $scan_pairs $core_x0 $core_x1

# PIN ORDER
# A derivative on another outline keeps a release's order along each edge: the
# edge's pins take the places that the spreads gave it, in the order that
# PIN_ORDER_FILE lists. Where two clusters overlap, the spreads alone can
# interleave them otherwise on a shifted track grid.
if {[info exists PIN_ORDER_FILE]} {
    set listed [dict create]
    set channel [open $PIN_ORDER_FILE]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line edge name
        dict lappend listed $edge $name
    }
    close $channel
    set moved 0
    foreach edge [dict keys $listed] {
        set places {}
        set bterms {}
        foreach name [dict get $listed $edge] {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "$name of $PIN_ORDER_FILE is not a port" }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [dict create west $x east [expr {[$die xMax] - $x}] south $y north [expr {[$die yMax] - $y}]]
            set nearest [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
            if {$nearest ne $edge} { error "$name is on the $nearest edge, $PIN_ORDER_FILE has it on the $edge edge" }
            lappend places [list [expr {$edge in {west east} ? $y : $x}] [$box getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend bterms $bterm
        }
        set places [lsort -integer -index 0 $places]
        foreach bterm $bterms place $places {
            set old [lindex [$bterm getBPins] 0]
            set box [lindex [$old getBoxes] 0]
            if {[$box xMin] == [lindex $place 2] && [$box yMin] == [lindex $place 3]} continue
            odb::dbBPin_destroy $old
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin {*}[lrange $place 1 end]
            $pin setPlacementStatus PLACED
            incr moved
        }
    }
    set signals [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
    set count [tcl::mathop::+ {*}[lmap edge [dict keys $listed] { llength [dict get $listed $edge] }]]
    if {$count != $signals} { error "$PIN_ORDER_FILE lists $count pins, the design has $signals" }
    puts "pin order of $PIN_ORDER_FILE: $moved of $count pins took another pin's place"
}

# PIN SHAPES FROM A FILE
# A layout that keeps a release's pins (PIN_PLACES_FILE) gives each signal
# pin the layer and box that the file lists for it, in database units.
if {[info exists PIN_PLACES_FILE]} {
    set channel [open $PIN_PLACES_FILE]
    set listed [dict create]
    set moved 0
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line name layer_name x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "$name of $PIN_PLACES_FILE is not a port" }
        if {[dict exists $listed $name]} { error "$PIN_PLACES_FILE lists $name twice" }
        dict set listed $name 1
        set layer [[$db getTech] findLayer $layer_name]
        if {$layer eq "NULL"} { error "$name of $PIN_PLACES_FILE is on $layer_name, which the stack lacks" }
        set pins [$bterm getBPins]
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        if {[llength $pins] == 1 && [$box getTechLayer] eq $layer
            && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list $x0 $y0 $x1 $y1]} continue
        foreach pin $pins { odb::dbBPin_destroy $pin }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
        incr moved
    }
    close $channel
    set signals [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
    if {[dict size $listed] != $signals} { error "$PIN_PLACES_FILE lists [dict size $listed] pins, the design has $signals" }
    puts "pin shapes of $PIN_PLACES_FILE: $moved of $signals pins moved from where the spreads put them"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

# TAPS
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO -row_min_width [expr {$PIN_CHANNEL / 2}]

# A row piece that reaches into the gap goes whole, with its end and tap cells.
foreach gap $narrow_gaps {
    lassign $gap x0 y0 x1 y1
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { lappend rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row }
    }
    set inside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach {a b c d row} $rows {
            if {[$box xMin] >= $a && [$box xMax] <= $c && [$box yMin] >= $b && [$box yMax] <= $d} { lappend inside $inst; break }
        }
    }
    foreach inst $inside { odb::dbInst_destroy $inst }
    foreach {a b c d row} $rows { odb::dbRow_destroy $row }
    set rows [lmap {a b c d row} $rows { set row }]
    puts "narrow gap: [llength $rows] row pieces and [llength $inside] end and tap cells removed"
}

# A row in a pin channel is narrower than tapcell may serve: one without a tap
# gets one in its middle, which reaches the whole row.
set tap [$db findMaster $TAP_CELL_NAME]
set tapped_rows [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} { dict lappend tapped_rows [[$inst getBBox] yMin] [[$inst getBBox] xMin] }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [um [expr {[$box xMax] - [$box xMin]}]]
    if {$width >= $MIN_TAPPED_ROW} continue
    set tapped 0
    if {[dict exists $tapped_rows [$box yMin]]} {
        foreach x [dict get $tapped_rows [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1 }
        }
    }
    if {$tapped} continue
    set x [expr {[$box xMin] + ([$row getSiteCount] / 2) * [[$row getSite] getWidth]}]
    set inst [odb::dbInst_create $block $tap TAP_ROW_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
}
puts "$added taps added to rows under $MIN_TAPPED_ROW um"

save_stage 1_floorplan
