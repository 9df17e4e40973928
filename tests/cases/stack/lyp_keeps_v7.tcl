set path [file join [lindex $argv 0] asap7.lyp]
set channel [open $path r]
set text [read $channel]
close $channel

set v7 " <properties>\n  <name>75   / 0     V7 drawing</name>\n  <source>75/0@1</source>\n </properties>\n"
regsub { <name>GDS Layers</name>} $text "$v7&" text

set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "asap7.lyp: keeps <name>75"
