set removed_layers {M8 M9 V7 V8 V9}

lassign $argv kit_dir derived_dir
if {$kit_dir eq "" || $derived_dir eq ""} {
    puts stderr "usage: check_stack.tcl KIT_DIR DERIVED_DIR"
    exit 2
}

set failures 0

proc fail {file message} {
    puts "FAIL $file: $message"
    incr ::failures
}

proc read_lines {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

proc removed_words {text} {
    set found {}
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $text] {
        if {$word in $::removed_layers && $word ni $found} { lappend found $word }
    }
    return $found
}

# Statements are compared in order. A kit statement that names a removed layer
# must be missing from the derived file, and every other one must be there
# unchanged, so a lost, changed, added or kept statement each fails.
proc compare_statements {file kit derived must_drop} {
    set position 0
    set dropped {}
    foreach statement $kit {
        set next [lindex $derived $position]
        if {[{*}$must_drop $statement]} {
            if {$position < [llength $derived] && $next eq $statement} {
                fail $file "kept [lindex [split $statement \n] 0]"
                incr position
            } else {
                lappend dropped $statement
            }
            continue
        }
        if {$position < [llength $derived] && $next eq $statement} {
            incr position
            continue
        }
        set found [lsearch -exact -start $position $derived $statement]
        if {$found < 0} {
            fail $file "lost or changed [string trim [lindex [split $statement \n] 0]]"
            continue
        }
        foreach extra [lrange $derived $position [expr {$found - 1}]] {
            fail $file "added [string trim [lindex [split $extra \n] 0]]"
        }
        set position [expr {$found + 1}]
    }
    foreach extra [lrange $derived $position end] {
        fail $file "added [string trim [lindex [split $extra \n] 0]]"
    }
    return $dropped
}

proc require_file {path} {
    if {![file readable $path]} {
        fail [file tail $path] "missing"
        return 0
    }
    return 1
}

proc no_removed_names {file lines} {
    set number 0
    foreach line $lines {
        incr number
        set words [removed_words $line]
        if {[llength $words]} { fail $file "line $number names [join $words {, }]" }
    }
}

proc show_dropped {file dropped} {
    set heads [lmap statement $dropped { string trim [lindex [split $statement \n] 0] }]
    if {[llength $heads] > 20} { set heads [concat [lrange $heads 0 9] ...] }
    puts "$file: removed [llength $dropped]: [join $heads {; }]"
}

# TECHNOLOGY LEF

# Statements are the top-level blocks (LAYER, VIA, VIARULE and the like, up to
# their END line) and every other line that is not blank.
proc lef_statements {lines} {
    set statements {}
    set block {}
    set name ""
    foreach line $lines {
        if {$name ne ""} {
            lappend block $line
            if {[string trim $line] eq "END $name"} {
                lappend statements [join $block \n]
                set name ""
            }
        } elseif {[regexp {^(LAYER|VIA|VIARULE|SITE|MACRO|NONDEFAULTRULE)\s+(\S+)?[^;]*$} $line -> kind block_name]} {
            set name $block_name
            set block [list $line]
        } elseif {[string trim $line] ne ""} {
            lappend statements $line
        }
    }
    if {$name ne ""} { lappend statements [join $block \n] }
    return $statements
}

proc lef_must_drop {statement} {
    set head [lindex [split $statement \n] 0]
    if {[regexp {^LAYER\s+(\S+)} $head -> name] && $name in $::removed_layers} { return 1 }
    foreach line [lrange [split $statement \n] 1 end] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] && $name in $::removed_layers} { return 1 }
    }
    return 0
}

proc routing_layers {lines} {
    set layers {}
    set current ""
    foreach line $lines {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> current]} continue
        if {[regexp {^END\s} $line]} { set current "" }
        if {$current ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line] && $current ni $layers} { lappend layers $current }
    }
    return $layers
}

set lef asap7_tech_1x_201209.lef
set kit_routing [routing_layers [read_lines [file join $kit_dir lef $lef]]]
set derived_routing {}
if {[require_file [file join $derived_dir $lef]]} {
    set kit_lines [read_lines [file join $kit_dir lef $lef]]
    set derived_lines [read_lines [file join $derived_dir $lef]]
    set dropped [compare_statements $lef [lef_statements $kit_lines] [lef_statements $derived_lines] lef_must_drop]
    no_removed_names $lef $derived_lines
    set heads [lmap statement $dropped { lindex [split $statement \n] 0 }]
    foreach layer $removed_layers {
        if {"LAYER $layer" ni $heads} { fail $lef "kit has no LAYER $layer to remove" }
    }
    set derived_routing [routing_layers $derived_lines]
    set expected_routing [lmap layer $kit_routing { expr {$layer in $removed_layers ? [continue] : $layer} }]
    if {$derived_routing ne $expected_routing} {
        fail $lef "routing layers are {$derived_routing}, expected {$expected_routing}"
    }
    show_dropped $lef $dropped
}

# ROUTING TRACKS AND LAYER RC

proc line_statements {lines} {
    lmap line $lines { expr {[string trim $line] eq "" ? [continue] : $line} }
}

proc line_must_drop {statement} { expr {[llength [removed_words $statement]] > 0} }

foreach {source derived} {openRoad/make_tracks.tcl make_tracks.tcl setRC.tcl setRC.tcl} {
    if {![require_file [file join $derived_dir $derived]]} continue
    set derived_lines [read_lines [file join $derived_dir $derived]]
    set dropped [compare_statements $derived [line_statements [read_lines [file join $kit_dir $source]]] [line_statements $derived_lines] line_must_drop]
    no_removed_names $derived $derived_lines
    show_dropped $derived $dropped
}

# EXTRACTION RULES

# Tables are numbered by routing level. The kit's levels are mapped to the
# derived LEF's, every table that touches a removed level must be gone, and
# every other one must be there under its new numbers with the same rows.
set level_map {0 0}
set removed_levels {}
set level 0
foreach layer $kit_routing {
    incr level
    set new_level [lsearch -exact $derived_routing $layer]
    if {$layer in $removed_layers || $new_level < 0} {
        lappend removed_levels $level
    } else {
        dict set level_map $level [expr {$new_level + 1}]
    }
}

proc rules_statements {lines} {
    set statements {}
    set table {}
    foreach line $lines {
        if {[regexp {^(Metal\s|END DensityModel)} $line]} {
            if {[llength $table]} { lappend statements [join $table \n] }
            set table [list $line]
        } elseif {[llength $table]} {
            lappend table $line
        } elseif {[string trim $line] ne ""} {
            lappend statements $line
        }
    }
    if {[llength $table]} { lappend statements [join $table \n] }
    return $statements
}

proc rules_must_drop {statement} {
    set head [lindex [split $statement \n] 0]
    if {![regexp {^Metal\s} $head]} { return 0 }
    foreach word [split $head " "] {
        if {[string is integer -strict $word] && $word in $::removed_levels} { return 1 }
    }
    return 0
}

proc renumber {statement} {
    set lines [split $statement \n]
    set head [lindex $lines 0]
    if {[regexp {^LayerCount\s} $head]} {
        return "LayerCount [llength $::derived_routing]"
    }
    if {![regexp {^Metal\s} $head]} { return $statement }
    set words [lmap word [split $head " "] {
        expr {[string is integer -strict $word] && [dict exists $::level_map $word] ? [dict get $::level_map $word] : $word}
    }]
    return [join [concat [list [join $words " "]] [lrange $lines 1 end]] \n]
}

set rules rcx_patterns.rules
if {[require_file [file join $derived_dir $rules]] && [llength $derived_routing]} {
    set kit_statements [lmap statement [rules_statements [read_lines [file join $kit_dir $rules]]] {
        expr {[rules_must_drop $statement] ? "DROP $statement" : [renumber $statement]}
    }]
    set dropped [compare_statements $rules $kit_statements [rules_statements [read_lines [file join $derived_dir $rules]]] {string match "DROP *"}]
    show_dropped $rules [lmap statement $dropped { string range $statement 5 end }]
}

# KLAYOUT TECHNOLOGY

proc map_entries {line} {
    if {![regexp {<layer-map>layer_map\((.*)\)</layer-map>} $line -> entries] || $entries eq ""} { return {} }
    split $entries ";"
}

proc entry_must_drop {entry} {
    regexp {^'([^ .:]+)} $entry -> name
    expr {$name in $::removed_layers}
}

# The layer map line is compared entry by entry, all other lines as they are.
proc lyt_statements {lines} {
    set statements {}
    foreach line $lines {
        set entries [map_entries $line]
        if {[llength $entries]} {
            lappend statements {*}[lmap entry $entries { list MAP $entry }]
        } elseif {[string trim $line] ne ""} {
            lappend statements [list LINE $line]
        }
    }
    return $statements
}

proc lyt_must_drop {statement} {
    lassign $statement kind text
    if {$kind eq "MAP"} { return [entry_must_drop $text] }
    if {[regexp {<(connection|symbols)>([^<=]*)} $text -> tag body]} { return [llength [removed_words $body]] }
    return 0
}

set removed_gds {}
set kit_lyt [read_lines [file join $kit_dir KLayout asap7.lyt]]
foreach line $kit_lyt {
    foreach entry [map_entries $line] {
        if {[entry_must_drop $entry] && [regexp {:\s*(\d+)/} $entry -> gds_layer] && $gds_layer ni $removed_gds} {
            lappend removed_gds $gds_layer
        }
    }
}
if {[llength $removed_gds] != [llength $removed_layers]} {
    fail asap7.lyt "kit layer map gives GDS layers {$removed_gds} for {$removed_layers}"
}

if {[require_file [file join $derived_dir asap7.lyt]]} {
    set derived_lines [read_lines [file join $derived_dir asap7.lyt]]
    set dropped [compare_statements asap7.lyt [lyt_statements $kit_lyt] [lyt_statements $derived_lines] lyt_must_drop]
    foreach line $derived_lines {
        foreach entry [map_entries $line] {
            if {[regexp {:\s*(\d+)/} $entry -> gds_layer] && $gds_layer in $removed_gds} {
                fail asap7.lyt "maps $entry"
            }
        }
        if {[regexp {<(connection|symbols)>([^<]*)} $line -> tag body] && [llength [removed_words $body]]} {
            fail asap7.lyt "keeps [string trim $line]"
        }
    }
    show_dropped asap7.lyt [lmap statement $dropped { lindex $statement 1 }]
}

# Layer properties are compared block by block, each <properties> entry whole.
proc lyp_statements {lines} {
    set statements {}
    set block {}
    foreach line $lines {
        if {[llength $block]} {
            lappend block $line
            if {[regexp {^\s*</properties>\s*$} $line]} {
                lappend statements [join $block \n]
                set block {}
            }
        } elseif {[regexp {^\s*<properties>\s*$} $line]} {
            set block [list $line]
        } else {
            lappend statements $line
        }
    }
    return $statements
}

proc lyp_must_drop {statement} {
    expr {[regexp {<source>(\d+)/} $statement -> gds_layer] && $gds_layer in $::removed_gds}
}

if {[require_file [file join $derived_dir asap7.lyp]]} {
    set derived_lines [read_lines [file join $derived_dir asap7.lyp]]
    set dropped [compare_statements asap7.lyp [lyp_statements [read_lines [file join $kit_dir KLayout asap7.lyp]]] [lyp_statements $derived_lines] lyp_must_drop]
    foreach line $derived_lines {
        if {[regexp {<name>\s*\d+\s*/\s*\d+\s+(\S+)} $line -> name] && $name in $removed_layers} {
            fail asap7.lyp "keeps [string trim $line]"
        }
    }
    show_dropped asap7.lyp [lmap statement $dropped {
        regexp {<name>([^<]*)</name>} $statement -> layer_name
        regsub -all {\s+} $layer_name " "
    }]
}

if {$failures} {
    puts "stack check: $failures failures"
    exit 1
}
puts "stack check: passed"
