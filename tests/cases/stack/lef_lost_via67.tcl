set path [file join [lindex $argv 0] asap7_tech_1x_201209.lef]
set channel [open $path r]
set text [read $channel]
close $channel

regsub {VIA VIA67 Default\n.*?END VIA67\n} $text "" text

set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "asap7_tech_1x_201209.lef: lost or changed VIA VIA67"
