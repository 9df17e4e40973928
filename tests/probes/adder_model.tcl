# PROBE: A MODEL WRITER AND AN ARC FROM ONE OUTPUT PIN TO ANOTHER
# One ASAP7 full adder (FAx1) between input ports and a flop, its carry
# output CON loaded with 20 fF through an output port, so that the path from
# CI through CON into the sum output SN is the worst from CI. The session
# prints the flat setup value of the arc from ci to clk (period less the
# slack, at input delay 0 and no uncertainty), writes the model of the little
# design, and prints the model's setup value at its first index point.
# A model writer that follows the arc from CON to SN gives the flat value;
# one that does not gives the value of the direct arc from CI to SN.
#
# Environment: PLATFORM_DIR (the kit's platform), PROBE_DIR (where to write).
# Prints "flat" and "model" lines and exits 1 if they differ by more than
# 0.1 ps.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set dir $::env(PROBE_DIR)
file mkdir $dir
foreach group {SIMPLE SEQ INVBUF} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_LVT_FF_nldm_2*.lib*]] 0]
}
set channel [open [file join $dir adder.v] w]
puts $channel {module adder_probe (input clk, input a, input b, input ci, output q, output co);
  wire con, sn;
  FAx1_ASAP7_75t_L u_adder (.A(a), .B(b), .CI(ci), .CON(con), .SN(sn));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(sn), .QN(q));
  assign co = con;
endmodule}
close $channel
read_verilog [file join $dir adder.v]
link_design adder_probe
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 0 [get_ports {a b ci}]
set_output_delay -clock clk 0 [get_ports {q co}]
set_load 20 [get_ports co]

set path [lindex [find_timing_paths -rise_from [get_ports ci] -to u_flop/D -path_delay max] 0]
set flat [expr {1000 - [get_property $path slack]}]
report_checks -path_delay max -rise_from [get_ports ci] -to u_flop/D -digits 3
set through_con [lindex [find_timing_paths -rise_from [get_ports ci] -through u_adder/CON -to u_flop/D -path_delay max] 0]
set_disable_timing -from CON -to SN [get_cells u_adder]
set direct [lindex [find_timing_paths -rise_from [get_ports ci] -to u_flop/D -path_delay max] 0]
set direct_value [expr {1000 - [get_property $direct slack]}]
unset_disable_timing -from CON -to SN [get_cells u_adder]

set model [file join $dir adder_model.lib]
write_timing_model -library_name adder_probe -cell_name adder_probe $model
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {pin\("ci"\).*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\("([-\d.]+)[,"]} $text -> value]} {
    puts "FAIL adder probe: no setup table for ci in $model"
    exit 1
}
puts [format "flat  ci rising, setup value %.2f ps (worst path)" $flat]
foreach {name found} [list "through CI to CON to SN" $through_con "from CI to SN with the arc from CON to SN disabled" $direct] {
    if {$found eq ""} { puts "FAIL adder probe: no path $name"; exit 1 }
    puts [format "flat  ci rising, setup value %.2f ps (path $name)" [expr {1000 - [get_property $found slack]}]]
}
puts [format "model ci rising, setup value %.2f ps (first index point)" $value]
if {abs($value - $flat) > 0.1} {
    puts [format "DIFFER by %.2f ps: the model leaves out the path through CON" [expr {$flat - $value}]]
    exit 1
}
puts "EQUAL within 0.1 ps"
