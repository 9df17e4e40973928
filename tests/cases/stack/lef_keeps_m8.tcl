set path [file join [lindex $argv 0] asap7_tech_1x_201209.lef]
set channel [open $path r]
set text [read $channel]
close $channel

set m8 "LAYER M8\n  TYPE ROUTING ;\n  DIRECTION HORIZONTAL ;\n PITCH 0.08 ;\n WIDTH 0.04 ;\nEND M8\n"
regsub {\nEND M7\n} $text "\nEND M7\n\n$m8" text

set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "asap7_tech_1x_201209.lef: added LAYER M8"
