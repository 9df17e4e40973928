set path [file join [lindex $argv 0] make_tracks.tcl]
set channel [open $path r]
set text [read $channel]
close $channel

regsub {make_tracks M2 [^\n]*-y_offset 0.117[^\n]*\n} $text "" text

set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "make_tracks.tcl: lost or changed make_tracks M2"
