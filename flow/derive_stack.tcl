set removed_layers {M8 M9 V7 V8 V9}

lassign $argv kit_dir out_dir
if {$kit_dir eq "" || $out_dir eq ""} {
    puts stderr "usage: derive_stack.tcl KIT_DIR OUT_DIR"
    exit 2
}
file mkdir $out_dir

proc read_lines {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

proc write_lines {path lines} {
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel [join $lines "\n"]
    close $channel
}

proc names_removed {text} {
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $text] {
        if {$word in $::removed_layers} { return 1 }
    }
    return 0
}

# TECHNOLOGY LEF

# Top-level LAYER, VIA and VIARULE blocks go when they define or use a removed
# layer, together with the blank lines that follow them.
set lef_name asap7_tech_1x_201209.lef
set kept {}
set block {}
set block_name ""
set routing_layers {}
set dropping_blanks 0
foreach line [read_lines [file join $kit_dir lef $lef_name]] {
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name] && ![string match "*;*" $line]} {
            set block_name $name
            set block [list $line]
            set dropping_blanks 0
            continue
        }
        if {$dropping_blanks && [string trim $line] eq ""} continue
        set dropping_blanks 0
        lappend kept $line
        continue
    }
    lappend block $line
    if {![regexp "^END\\s+[string map {. \\.} $block_name]\\s*$" $line]} continue

    set uses_removed [expr {$block_name in $removed_layers}]
    foreach inner $block {
        if {[regexp {^\s+LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $removed_layers} {
            set uses_removed 1
        }
    }
    if {$uses_removed} {
        set dropping_blanks 1
    } else {
        lappend kept {*}$block
        if {[lsearch -regexp $block {^\s*TYPE\s+ROUTING\s*;}] >= 0 && $block_name ni $routing_layers} {
            lappend routing_layers $block_name
        }
    }
    set block_name ""
}
write_lines [file join $out_dir $lef_name] $kept

# ROUTING TRACKS AND LAYER RC

foreach source {openRoad/make_tracks.tcl setRC.tcl} {
    set kept {}
    foreach line [read_lines [file join $kit_dir $source]] {
        if {![names_removed $line]} { lappend kept $line }
    }
    write_lines [file join $out_dir [file tail $source]] $kept
}

# EXTRACTION RULES

# The rules number metals by routing level, so every table that faces M8 or M9
# is dropped and the layers above them are renumbered to close the gap.
set kit_routing {}
foreach line [read_lines [file join $kit_dir lef $lef_name]] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} { set current $name }
    if {[regexp {^\s*TYPE\s+ROUTING\s*;} $line] && $current ni $kit_routing} { lappend kit_routing $current }
}
set level_map {0 0}
set removed_levels {}
foreach name $kit_routing {
    set old_level [expr {[lsearch -exact $kit_routing $name] + 1}]
    set new_level [lsearch -exact $routing_layers $name]
    if {$new_level < 0} {
        lappend removed_levels $old_level
    } else {
        dict set level_map $old_level [expr {$new_level + 1}]
    }
}

set kept {}
set in_table 0
set dropping 0
foreach line [read_lines [file join $kit_dir rcx_patterns.rules]] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        regsub {\d+} $line [llength $routing_layers] line
    } elseif {[regexp {^Metal\s} $line]} {
        set dropping 0
        set renumbered {}
        foreach word [split $line " "] {
            if {[string is integer -strict $word]} {
                if {$word in $removed_levels} { set dropping 1 }
                if {[dict exists $level_map $word]} { set word [dict get $level_map $word] }
            }
            lappend renumbered $word
        }
        set line [join $renumbered " "]
    } elseif {[regexp {^END DensityModel} $line]} {
        set dropping 0
    }
    if {!$dropping} { lappend kept $line }
}
write_lines [file join $out_dir rcx_patterns.rules] $kept

# KLAYOUT TECHNOLOGY

set removed_gds {}
set kept {}
foreach line [read_lines [file join $kit_dir KLayout asap7.lyt]] {
    if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>.*)$} $line -> head entries tail] && $entries ne ""} {
        set kept_entries {}
        foreach entry [split $entries ";"] {
            regexp {^'([^ .:]+)[^:]*:\s*(\d+)/} $entry -> name gds_layer
            if {$name in $removed_layers} {
                if {$gds_layer ni $removed_gds} { lappend removed_gds $gds_layer }
            } else {
                lappend kept_entries $entry
            }
        }
        set line "$head[join $kept_entries ";"]$tail"
    } elseif {[regexp {<(connection|symbols)>([^<=]*)} $line -> tag body] && [names_removed $body]} {
        continue
    }
    lappend kept $line
}
write_lines [file join $out_dir asap7.lyt] $kept

set kept {}
set block {}
set in_block 0
foreach line [read_lines [file join $kit_dir KLayout asap7.lyp]] {
    if {!$in_block && [regexp {^\s*<properties>\s*$} $line]} {
        set in_block 1
        set block [list $line]
        continue
    }
    if {!$in_block} {
        lappend kept $line
        continue
    }
    lappend block $line
    if {![regexp {^\s*</properties>\s*$} $line]} continue
    set in_block 0
    set source_index [lsearch -regexp $block {<source>}]
    if {$source_index >= 0 && [regexp {<source>(\d+)/} [lindex $block $source_index] -> gds_layer] && $gds_layer in $removed_gds} continue
    lappend kept {*}$block
}
write_lines [file join $out_dir asap7.lyp] $kept

puts "derived [llength $routing_layers] routing layers ([join $routing_layers { }]) into $out_dir"
