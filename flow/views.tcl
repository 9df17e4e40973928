source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output and hides hold misses.
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] { read_lef $lef }
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $PLATFORM_DIR/lib/NLDM/fakeram7_256x32.lib
read_liberty $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib
read_db [file join $RESULTS_DIR final.odb]

# CONSTRAINTS WITHOUT THE DRIVING CELL
# The driving cell of the clock port would otherwise be counted into every arc
# of the model, and the top would add its own driver on top of it.
set source [open $SDC_FILE]
set constraints [read $source]
close $source
set kept [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell\M}]
set view_sdc [file join $views_dir dsfb_view_$corner.sdc]
set sink [open $view_sdc w]
puts $sink [join $kept \n]
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef [file join $RESULTS_DIR final.spef]

# VIEWS
write_timing_model -library_name dsfb_$corner -cell_name dsfb [file join $views_dir dsfb_$corner.lib]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir dsfb.lef]
}
