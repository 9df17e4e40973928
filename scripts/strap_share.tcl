set flow [file join [file dirname [file normalize [info script]]] .. flow]
foreach file {settings.tcl settings_pdn.tcl} { source [file join $flow $file] }

# The routed design comes as the router's database or as DEF.
set input $::env(STRAP_INPUT)
if {![file readable $input]} {
    puts "FAIL strap share: cannot read $input"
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
    puts "FAIL strap share: $message"
    exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# TRACK SHARE
# A track counts as taken over the length of every supply shape that,
# widened by the layer's spacing to it and half a wire, covers it. The share
# is the taken length over all track length inside the core.
proc track_share {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$layer eq "NULL" || $grid eq "NULL"} { error "no tracks on $layer_name" }
    set core [$block getCoreArea]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
        set lo [$core xMin]; set hi [$core xMax]; set along [$core dy]
    } else {
        set tracks [$grid getGridY]
        set lo [$core yMin]; set hi [$core yMax]; set along [$core dx]
    }
    set tracks [lmap track $tracks { if {$track < $lo || $track > $hi} continue; set track }]
    if {![llength $tracks]} { error "no $layer_name track inside the core" }
    set taken 0.0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {[$layer getDirection] eq "VERTICAL"} {
                    set a [$box xMin]; set b [$box xMax]
                    set from [expr {max([$box yMin], [$core yMin])}]; set to [expr {min([$box yMax], [$core yMax])}]
                } else {
                    set a [$box yMin]; set b [$box yMax]
                    set from [expr {max([$box xMin], [$core xMin])}]; set to [expr {min([$box xMax], [$core xMax])}]
                }
                if {$to <= $from} continue
                set reach [expr {[$layer getSpacing [expr {$b - $a}] [expr {$to - $from}]] + [$layer getWidth] / 2}]
                foreach track $tracks {
                    if {$track > $a - $reach && $track < $b + $reach} { set taken [expr {$taken + $to - $from}] }
                }
                incr shapes
            }
        }
    }
    list [expr {100.0 * $taken / ([llength $tracks] * double($along))}] [llength $tracks] $shapes
}

set faults 0
foreach {layer limit} [list M7 $M7_SHARE_LIMIT M6 $M6_SHARE_LIMIT] {
    if {[catch { track_share $layer } result]} {
        puts "FAIL strap share: $result"
        incr faults
        continue
    }
    lassign $result share tracks shapes
    set verdict [expr {$share <= $limit && $shapes > 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr faults }
    puts [format "%s %s straps: %.1f%% of %d tracks (%d shapes), limit %.0f%%" $verdict $layer $share $tracks $shapes $limit]
}
puts [expr {$faults ? "FAILED: strap share" : "PASS strap share"}]
exit [expr {$faults ? 1 : 0}]
