lassign $argv source target top
set ports [lrange $argv 3 end]
if {$target eq "" || $top eq "" || ![llength $ports]} {
    puts stderr "usage: strip_ports.tcl SOURCE TARGET TOP PORT.."
    exit 2
}

set channel [open $source r]
set text [read $channel]
close $channel

# PORT LIST

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> list_range]} {
    puts stderr "strip_ports.tcl: no module $top in $source"
    exit 1
}
lassign $list_range first last
set names [lmap name [split [string range $text $first $last] ","] { string trim $name }]
foreach port $ports {
    if {$port ni $names} {
        puts stderr "strip_ports.tcl: $top has no port $port"
        exit 1
    }
}
set kept [lmap name $names { expr {$name in $ports ? [continue] : $name} }]
set text [string replace $text $first $last [join $kept ",\n    "]]

# DECLARATIONS

# The output keeps its net, which now has no port, so its drivers stay in place.
foreach port $ports {
    set count [regsub -all -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
    if {$count != 1} {
        puts stderr "strip_ports.tcl: found $count declarations of output $port"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
