# Bad inputs of flow/views_tables.tcl: each case is a copy of the model
# writer's FF model with one fault, and the views session given it must stop
# with the message that mk/views.mk names.
#
#   no_arc        the setup and hold groups of l2_evict_ready taken out,
#                 though flat timing has paths from that port
#   cut_table     one table's values cut off before their closing line
#   unknown_type  one setup group named setup_falling, which the step does
#                 not fill
#
# Usage: tclsh make_cases.tcl WRITER_FF_MODEL OUT

lassign $argv model out
set channel [open $model]
set text [read $channel]
close $channel
file mkdir $out

proc write_case {name text} {
    if {$text eq $::text} { error "case $name: the fault was not made" }
    set channel [open [file join $::out $name.lib] w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote case $name"
}

# The timing groups of one pin, taken out one by one.
set start [string first {pin("l2_evict_ready")} $text]
if {$start < 0} { error "$model has no pin l2_evict_ready" }
set end [string first {pin("} $text [expr {$start + 1}]]
set body [string range $text $start [expr {$end - 1}]]
set first [string first "      timing() \{" $body]
set last [string last "\n    \}" $body]
if {$first < 0 || $last < $first} { error "cannot find the timing groups of l2_evict_ready" }
set stripped [string range $body 0 [expr {$first - 1}]][string range $body [expr {$last + 1}] end]
write_case no_arc [string range $text 0 [expr {$start - 1}]]$stripped[string range $text $end end]

# The first setup table's values, cut after their first row.
set at [string first "timing_type : setup_rising;" $text]
set values [string first " values(" $text $at]
set row_end [string first ",\\\n" $text $values]
set close [string first ");" $text $values]
if {$at < 0 || $values < 0 || $row_end < 0 || $row_end > $close} { error "cannot find a table of more than one row" }
write_case cut_table [string range $text 0 [expr {$row_end - 1}]]\n[string range $text [expr {$close + 3}] end]

# One setup group renamed.
write_case unknown_type [string replace $text $at [expr {$at + [string length "timing_type : setup_rising;"] - 1}] "timing_type : setup_falling;"]
