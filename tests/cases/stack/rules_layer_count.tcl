set path [file join [lindex $argv 0] rcx_patterns.rules]
set channel [open $path r]
set text [read $channel]
close $channel

regsub {LayerCount \d+} $text "LayerCount 10" text

set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "rcx_patterns.rules: lost or changed LayerCount 8"
