source [file join [file dirname [info script]] common.tcl]
source $FLOW_DIR/settings_floorplan.tcl
source $FLOW_DIR/settings_pdn.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# SUPPLIES
proc swire_of {net} { lindex [[[ord::get_db_block] findNet $net] getSWires] 0 }
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps on the grid that the macro columns were placed on, so every macro
# has a VDD and a VSS strap across it. The block's supply pins are the M7
# straps. They run out to the north and south edges of the die, because M7 is
# the top layer and the chip can only feed them where its own straps abut.
# Each rail meets them through a single-cut stack whose pads sit on the routing
# tracks: off the tracks, a pad closed two M4 or M6 tracks where one will do.
set grid_origin [[odb::dbDoubleProperty_find $block strap_grid_origin] getValue]
set m7_offset [expr {fmod($grid_origin - [um [$core xMin]] + 10 * $STRAP_PITCH, $STRAP_PITCH)}]
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins

add_pdn_stripe -grid core -layer M7 -width $STRAP_WIDTH -pitch $STRAP_PITCH -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M7} -max_rows 1 -max_columns 1 -ongrid {M2 M3 M4 M5 M6}

# MACRO GRID
# A single cut on each layer from the M4 pins to M7 keeps the M5 and M6 pads
# at their least size, so M6 stays open for the signals that cross the banks.
# A layout that sets REGFILE_STACK_CUTS gives the register files' stacks that
# many more cuts from M6 to M7, side by side along the pin around the stack's
# own, which lowers each stack's resistance without closing more M6 tracks,
# since the pads grow along the tracks.
if {[info exists REGFILE_STACK_CUTS]} {
    define_pdn_grid -name macros -macro -cells [list $TILE_CACHE_MASTER] -voltage_domains CORE -halo 0
    add_pdn_connect -grid macros -layers {M4 M7} -max_rows 1 -max_columns 1
    define_pdn_grid -name regfiles -macro -cells [list $REGFILE_MASTER] -voltage_domains CORE -halo 0
    add_pdn_connect -grid regfiles -layers {M4 M7} -max_rows 1 -max_columns $REGFILE_STACK_CUTS \
        -cut_pitch [list $REGFILE_CUT_PITCH $REGFILE_CUT_PITCH]
} else {
    define_pdn_grid -name macros -macro -cells [list $TILE_CACHE_MASTER $REGFILE_MASTER] -voltage_domains CORE -halo 0
    add_pdn_connect -grid macros -layers {M4 M7} -max_rows 1 -max_columns 1
}

pdngen

# Each stack's M6 pad takes two or three M6 tracks, and a macro has a supply
# pin every 0.384 um, which would close two tracks in five over the banks to
# the signals that cross them. Only one stack in MACRO_STACK_STEPS of each
# strap is kept. With one in four, the tile cache's 2 mW macros read 2.8% of
# drop at sign-off and the register files' 3 mW 6.1%, over the 3% limit, and
# one in two brings the tile cache to 1.4%. A macro meets one strap of each
# net, and the vias and pads of a stack lie within 0.1 um of each other in y.
proc clusters {values} {
    set groups {}
    foreach value [lsort -integer -unique $values] {
        if {[llength $groups] && $value - [lindex $groups end end] < 100} {
            lset groups end [concat [lindex $groups end] $value]
        } else {
            lappend groups [list $value]
        }
    }
    return $groups
}
proc cluster_of {value groups} {
    set index 0
    foreach group $groups {
        if {$value in $group} { return $index }
        incr index
    }
}

set removed 0
foreach inst [macros] {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set vias {}
        foreach sbox [[swire_of $net] getWires] {
            if {[$sbox getDX] > 1000 || [$sbox getDY] > 1000} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
            lappend vias [list $x $y $sbox]
        }
        set rows [clusters [lmap via $vias { lindex $via 1 }]]
        foreach via $vias {
            lassign $via x y sbox
            if {[cluster_of $y $rows] % [dict get $MACRO_STACK_STEPS [[$inst getMaster] getName]]} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "$removed vias and pads of macro stacks removed, kept one in: $MACRO_STACK_STEPS"

# RAIL STACKS
# Each rail stack puts pads on M2, M4 and M6 in the gcell of its M7 strap, and
# east-west wires must pass every strap column. With a stack on every rail at
# every strap of its net, the strap columns overflowed first, most of all in
# the band between the version table and the tile cache. A rail piece now
# meets only every RAIL_STACK_STEP-th strap of its net, staggered from rail to
# rail, and always its first and last, so it is fed at least every 15.4 um.
# Rails under an M6 strap keep all their stacks, which also join the strap.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set strap_rows {}
for {set row $M6_STRAP_FIRST} {$row * $row_height < [um [$core dy]]} {incr row [expr {$M6_STRAP_PITCH / 2}]} {
    lappend strap_rows $row
}
proc row_of {y} { expr {round(([um $y] - [um [[[ord::get_db_block] getCoreArea] yMin]]) / $::row_height)} }
set macro_boxes [lmap inst [macros] { $inst getBBox }]
set removed 0
foreach net {VDD VSS} {
    set straps {}
    set pieces [dict create]
    foreach box [[swire_of $net] getWires] {
        if {[$box isVia]} continue
        switch [[$box getTechLayer] getName] {
            M7 { lappend straps [expr {([$box xMin] + [$box xMax]) / 2}] }
            M1 { dict lappend pieces [row_of [expr {([$box yMin] + [$box yMax]) / 2}]] [list [$box xMin] [$box xMax]] }
        }
    }
    set straps [lsort -integer $straps]
    set half_strap [dbu [expr {$STRAP_WIDTH / 2}]]

    # stacks by rail and strap
    set stacks [dict create]
    foreach box [[swire_of $net] getWires] {
        if {[$box getDX] > 1000 || [$box getDY] > 1000} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach macro $macro_boxes {
            if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} { set inside 1 }
        }
        if {$inside} continue
        set strap [lsearch -exact -integer [lmap centre $straps { expr {abs($x - $centre) <= $half_strap} }] 1]
        if {$strap < 0} continue
        set row [row_of $y]
        if {$row in $strap_rows} continue
        dict lappend stacks [list $row $strap] $box
    }

    # thin each rail piece, keeping its ends
    set on_piece [dict create]
    dict for {key boxes} $stacks {
        lassign $key row strap
        if {![dict exists $pieces $row]} continue
        set x [lindex $straps $strap]
        set index 0
        foreach piece [dict get $pieces $row] {
            if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} { dict lappend on_piece [list $row $index] $strap }
            incr index
        }
    }
    dict for {key members} $on_piece {
        set row [lindex $key 0]
        set members [lsort -integer $members]
        foreach strap [lrange $members 1 end-1] {
            if {($row / 2 + $strap) % $RAIL_STACK_STEP == 0} continue
            foreach box [dict get $stacks [list $row $strap]] {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "$removed vias and pads of rail stacks removed, a rail meets one strap in $RAIL_STACK_STEP of its net"

# M6 STRAPS
# pdngen keeps every rail's via stack some 0.7 um away from a wide M6 strap and
# then reports those rails as unconnected (PDN-0178), so the M6 straps are drawn
# here, each right over a rail of its own net. The other net's stacks on the
# rails beside it clear the strap by 0.099 um. Rails alternate VSS and VDD from
# the core edge, so a VDD strap lies an odd number of rows up and its VSS strap
# an odd number of rows above it. A piece too short to cross an M7 strap of its
# net is left out.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
if {$M6_STRAP_PITCH % 4 != 2 || $M6_STRAP_FIRST % 2 != 1} { error "M6 straps would lie over rails of the other net" }
set m6 [$tech findLayer M6]
set half_width [dbu [expr {$M6_STRAP_WIDTH / 2}]]
set keep_out [dbu $M6_MACRO_KEEP_OUT]
set shortest [dbu [expr {$STRAP_PITCH + $STRAP_WIDTH}]]

# Macros, and the whole tile cache with its pin channels, since a strap piece
# in a channel would take the track across the banks all the same.
set blocked {}
set tile_cache {}
foreach inst [macros] {
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend blocked $outline
    if {[[$inst getMaster] getName] ne $TILE_CACHE_MASTER} continue
    if {$tile_cache eq ""} { set tile_cache $outline }
    lassign $tile_cache a b c d
    set tile_cache [list [expr {min($a, [$box xMin])}] [expr {min($b, [$box yMin])}] \
        [expr {max($c, [$box xMax])}] [expr {max($d, [$box yMax])}]]
}
lappend blocked $tile_cache

proc free_spans {x0 x1 y0 y1 blocked keep_out} {
    set spans [list [list $x0 $x1]]
    foreach box $blocked {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$box_y1 + $keep_out <= $y0 || $box_y0 - $keep_out >= $y1} continue
        set cut_x0 [expr {$box_x0 - $keep_out}]
        set cut_x1 [expr {$box_x1 + $keep_out}]
        set kept {}
        foreach span $spans {
            lassign $span a b
            if {$cut_x1 <= $a || $cut_x0 >= $b} {
                lappend kept $span
                continue
            }
            if {$cut_x0 > $a} { lappend kept [list $a $cut_x0] }
            if {$cut_x1 < $b} { lappend kept [list $cut_x1 $b] }
        }
        set spans $kept
    }
    return $spans
}

set pieces 0
set straps {}
for {set index 0} {1} {incr index} {
    set row [expr {$M6_STRAP_FIRST + $index * $M6_STRAP_PITCH / 2}]
    set centre [expr {[$core yMin] + [dbu [expr {$row * $row_height}]]}]
    if {$centre + $half_width > [$core yMax]} break
    set net [expr {$index % 2 ? "VSS" : "VDD"}]
    set drawn {}
    foreach span [free_spans [$core xMin] [$core xMax] [expr {$centre - $half_width}] [expr {$centre + $half_width}] $blocked $keep_out] {
        lassign $span x0 x1
        if {$x1 - $x0 < $shortest} continue
        odb::dbSBox_create [swire_of $net] $m6 $x0 [expr {$centre - $half_width}] $x1 [expr {$centre + $half_width}] STRIPE
        lappend drawn $span
        incr pieces
    }
    lappend straps [list $net $centre $drawn]
}
puts "[llength $straps] M6 straps in $pieces pieces"

# The rail under a strap has a single V6 cut at each M7 strap of its net, right
# where the strap's own via array goes: it is taken out first. The pads of
# that stack lie on the tracks, a little off the rail.
set removed 0
foreach strap $straps {
    lassign $strap net centre drawn
    foreach box [[swire_of $net] getWires] {
        if {![$box isVia] || abs(([$box yMin] + [$box yMax]) / 2 - $centre) > $half_width} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach span $drawn {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                odb::dbSBox_destroy $box
                incr removed
                break
            }
        }
    }
}
puts "$removed single V6 cuts replaced"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {M6 M7} -cut_pitch $M6_CUT_PITCH
pdngen

# RAIL END BRIDGES
# A rail piece that ends at a macro's halo or in a pin channel is fed from one
# side only, and 4 um of M1 between its end and the first stack read up to 2.6%
# of drop. Such an end gets a V1 and an M2 strip over the rail back to the
# stack, which takes the M2 track above the rail there and nothing else.
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set v1 [$tech findLayer V1]
set reach [dbu $RAIL_END_REACH]
set inset [dbu $RAIL_END_INSET]
set bridged 0
foreach net {VDD VSS} {
    set cuts [dict create]
    set rails {}
    foreach box [[swire_of $net] getWires] {
        if {![$box isVia]} {
            if {[$box getTechLayer] eq $m1} { lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            continue
        }
        foreach shape [$box getViaBoxes] {
            if {[$shape getTechLayer] ne $v1} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            dict lappend cuts $y $x
            lassign [$box getViaXY] via_x via_y
            set rail_via [list [$box getBlockVia] [expr {$via_x - $x}] [expr {$via_y - $y}] \
                [expr {([$shape xMax] - [$shape xMin]) / 2}]]
        }
    }
    lassign $rail_via via offset_x offset_y half_cut
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        if {![dict exists $cuts $y]} continue
        set on_rail [lsort -integer [lmap x [dict get $cuts $y] { if {$x > $x0 && $x < $x1} { set x } else continue }]]
        if {![llength $on_rail]} continue
        foreach end [list [expr {$x0 + $inset}] [expr {$x1 - $inset}]] stack [list [lindex $on_rail 0] [lindex $on_rail end]] {
            if {abs($stack - $end) <= $reach} continue
            odb::dbSBox_create [swire_of $net] $via [expr {$end + $offset_x}] [expr {$y + $offset_y}] STRIPE
            odb::dbSBox_create [swire_of $net] $m2 [expr {min($end, $stack) - $half_cut}] $y0 \
                [expr {max($end, $stack) + $half_cut}] $y1 STRIPE
            incr bridged
        }
    }
}
puts "$bridged rail ends further than $RAIL_END_REACH um from a stack bridged on M2"

# M5 JOGS
# Where a stack's M4 and M6 pads sit on tracks of different height, pdngen
# joins its V4 and V5 with a narrow M5 jog under the wider V5 pad. M5 takes
# rectangles only, so each such group of M5 shapes is covered by one
# rectangle of their extent.
set m5 [$tech findLayer M5]
set patched 0
foreach net {VDD VSS} {
    set groups [dict create]
    set shapes {}
    foreach box [[swire_of $net] getWires] {
        if {[$box isVia]} {
            foreach shape [$box getViaBoxes] {
                if {[$shape getTechLayer] eq $m5} { lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
            }
        } elseif {[$box getTechLayer] eq $m5 && [$box getDX] < 1000 && [$box getDY] < 1000} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        dict lappend groups [list [expr {($x0 + $x1) / 2 / 200}] [expr {($y0 + $y1) / 2 / 200}]] $shape
    }
    # Shapes of one stack lie within 0.2 um of each other, so a stack may
    # straddle two cells of this grid: neighbours are merged.
    set done [dict create]
    dict for {key members} $groups {
        if {[dict exists $done $key]} continue
        lassign $key gx gy
        set all {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set other [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
                if {[dict exists $groups $other] && ![dict exists $done $other]} {
                    lappend all {*}[dict get $groups $other]
                    dict set done $other 1
                }
            }
        }
        set all [lsort -unique $all]
        if {[llength $all] < 2} continue
        set x0 [tcl::mathfunc::min {*}[lmap shape $all { lindex $shape 0 }]]
        set y0 [tcl::mathfunc::min {*}[lmap shape $all { lindex $shape 1 }]]
        set x1 [tcl::mathfunc::max {*}[lmap shape $all { lindex $shape 2 }]]
        set y1 [tcl::mathfunc::max {*}[lmap shape $all { lindex $shape 3 }]]
        if {$x1 - $x0 > 200 || $y1 - $y0 > 300} continue
        if {[lsearch -exact $all [list $x0 $y0 $x1 $y1]] >= 0} continue
        odb::dbSBox_create [swire_of $net] $m5 $x0 $y0 $x1 $y1 STRIPE
        incr patched
    }
}
puts "$patched M5 jogs covered by one rectangle"

# M2 END CAPS
# The M2 pad of a rail stack is the union of its V1 and V2 enclosures, and the
# V2 sits on an M3 track beside the V1, so one side of the V1 has only 2 to 4 nm
# of M2. The deck then counts the cut as uncapped and holds it 30 nm corner to
# corner from the router's pin vias on the next M2 track (V1.S.3), which the
# router's rules do not know. Every V1 of the grid, the bridges' too, gets M2
# past both of its ends, and the deck holds it to 27 nm instead (V1.S.4), which
# that track always gives.
set cap [dbu $RAIL_VIA_CAP]
set capped 0
foreach net {VDD VSS} {
    set cuts {}
    foreach box [[swire_of $net] getWires] {
        if {![$box isVia]} continue
        foreach shape [$box getViaBoxes] {
            if {[$shape getTechLayer] eq $v1} { lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
        }
    }
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        odb::dbSBox_create [swire_of $net] $m2 [expr {$x0 - $cap}] $y0 [expr {$x1 + $cap}] $y1 STRIPE
        incr capped
    }
}
puts "$capped V1 cuts given M2 end caps of $RAIL_VIA_CAP um"

# TRACK SHARES
# A track counts as taken wherever a strap, widened by its spacing and half a
# wire, covers it. The share is the taken length over all track length in the core.
proc track_share {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set core [$block getCoreArea]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set tracks [$grid getGridX]
        set lo [$core xMin]; set hi [$core xMax]; set along [expr {[$core yMax] - [$core yMin]}]
    } else {
        set tracks [$grid getGridY]
        set lo [$core yMin]; set hi [$core yMax]; set along [expr {[$core xMax] - [$core xMin]}]
    }
    set tracks [lmap t $tracks { if {$t < $lo || $t > $hi} continue; set t }]
    set taken 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {$vertical} {
                    set width [expr {[$box xMax] - [$box xMin]}]
                    set a [$box xMin]; set b [$box xMax]; set length [expr {[$box yMax] - [$box yMin]}]
                } else {
                    set width [expr {[$box yMax] - [$box yMin]}]
                    set a [$box yMin]; set b [$box yMax]; set length [expr {[$box xMax] - [$box xMin]}]
                }
                set reach [expr {[$layer getSpacing $width $length] + [$layer getWidth] / 2}]
                foreach t $tracks {
                    if {$t > $a - $reach && $t < $b + $reach} { incr taken $length }
                }
            }
        }
    }
    expr {100.0 * $taken / ([llength $tracks] * double($along))}
}

foreach {layer limit} [list M7 $M7_SHARE_LIMIT M6 $M6_SHARE_LIMIT] {
    set share [track_share $layer]
    puts [format "%s straps take %.1f%% of the tracks (limit %.0f%%)" $layer $share $limit]
    if {$share > $limit} { error "$layer straps take more than $limit% of the tracks" }
}

# CHECKS
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

save_stage 2_pdn
