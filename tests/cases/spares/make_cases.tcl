set flow [file join [file dirname [file normalize [info script]]] .. .. .. flow]
source [file join $flow settings.tcl]
source [file join $flow settings_scan.tcl]
source $::env(FLOW_GRADE_SETTINGS)

set case_dir $::env(SPARE_CASE_DIR)
file mkdir $case_dir
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]

proc find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "the placed base has no $name" }
    return $inst
}

proc write_case {name} {
    write_db [file join $::case_dir $name.odb]
    puts "wrote case $name"
}

# The database refuses to edit a do-not-touch instance or net, which every
# spare and tie net is, so the mark is lifted for each edit and put back.
proc move {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
    foreach object $held { $object setDoNotTouch 1 }
}

proc remove {inst} {
    set held {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $held { $net setDoNotTouch 1 }
}

# A fixed instance cannot move, so each is freed for the move and fixed again.
proc place {inst orient location} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# VICTIM GROUP
# The group furthest from its nearest neighbour, so that moving or removing
# it leaves cells out of reach whatever the placement.
set ties {}
for {set index 0} {[$block findInst [format "%sg%02d_tielo_0" $SPARE_PREFIX $index]] ne "NULL"} {incr index} {
    lappend ties [centre [find [format "%sg%02d_tielo_0" $SPARE_PREFIX $index]]]
}
if {[llength $ties] < 2} { error "the placed base holds [llength $ties] spare groups" }
set victim 0
set widest -1
set index 0
foreach here $ties {
    set nearest 1e18
    foreach there $ties {
        set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
        if {$distance > 0 && $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $widest} {
        set widest $nearest
        set victim $index
    }
    incr index
}
set group [format "%sg%02d" $SPARE_PREFIX $victim]
puts "cases made on $group"

# FUNCTIONAL CELL
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && ![string match ${SPARE_PREFIX}* [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"
        && [[$inst findITerm A] getNet] ne "NULL"} {
        set logic $inst
        break
    }
}
if {![info exists logic]} { error "the placed base has no functional inverter to take" }

# UNFIXED
set inst [find ${group}_inv_0]
$inst setPlacementStatus PLACED
write_case unfixed
$inst setPlacementStatus FIRM

# UNMARKED
set inst [find ${group}_nor2_0]
$inst setDoNotTouch 0
write_case unmarked
$inst setDoNotTouch 1

# INPUT ON LOGIC
set tie [[[find ${group}_tielo_0] findITerm L] getNet]
set iterm [[find ${group}_nand2_0] findITerm A]
move $iterm [[$logic findITerm Y] getNet]
write_case input_on_logic
move $iterm $tie

# LOADED OUTPUT
set load [$logic findITerm A]
set functional [$load getNet]
set output [[find ${group}_xor2_0] findITerm Y]
set net [odb::dbNet_create $block loaded_output]
move $output $net
move $load $net
write_case loaded_output
move $load $functional
move $output NULL
odb::dbNet_destroy $net

# FLOP OFF CLOCK
set iterm [[find ${group}_flop_0] findITerm CLK]
set clock [$iterm getNet]
move $iterm [[$block findBTerm $REGISTER_CLOCK_PORT] getNet]
write_case flop_off_clock
move $iterm $clock

# FLOP OFF CHAIN
# The flop's successors take its scan input net, and its own scan input goes
# to the group's tie.
set flop [find ${group}_flop_1]
set scan_in [[$flop findITerm SI] getNet]
set followers {}
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend followers $iterm }
}
if {![llength $followers]} { error "[$flop getName] drives no scan input" }
foreach iterm $followers { move $iterm $scan_in }
move [$flop findITerm SI] $tie
write_case flop_off_chain
foreach iterm $followers { move $iterm [[$flop findITerm QN] getNet] }
move [$flop findITerm SI] $scan_in

# STRAY NAME
set name [$logic getName]
$logic rename ${SPARE_PREFIX}stray
write_case stray_name
$logic rename $name

# FAR GROUP
# Every cell of the group takes the place of its namesake in the group
# furthest away, on top of it.
lassign [lindex $ties $victim] x y
set target 0
set furthest -1
set index 0
foreach there $ties {
    set distance [expr {abs($x - [lindex $there 0]) + abs($y - [lindex $there 1])}]
    if {$distance > $furthest} {
        set furthest $distance
        set target $index
    }
    incr index
}
set places {}
foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} continue
    set other [find [format "%sg%02d_%s" $SPARE_PREFIX $target [string range [$inst getName] [string length ${group}_] end]]]
    lappend places $inst [$inst getOrient] [$inst getLocation]
    place $inst [$other getOrient] [$other getLocation]
}
write_case far_group
foreach {inst orient location} $places { place $inst $orient $location }

# MISSING CELL AND WRONG COUNT
# These cases remove cells, so they come last. The group's flops are spliced
# out of their chains before they go, so the chains stay whole.
remove [find ${group}_nand2_1]
write_case missing_cell

foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} continue
    if {[$inst findITerm QN] ne "NULL"} {
        set scan_in [[$inst findITerm SI] getNet]
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[$iterm isInputSignal]} { move $iterm $scan_in }
        }
    }
    remove $inst
}
write_case wrong_count
