# DESIGN
set DESIGN_NAME dsfb
set NUM_CORES 4

# FOLDERS
set FLOW_DIR [file dirname [file normalize [info script]]]
set PLATFORM_DIR $::env(PLATFORM_DIR)
set TECH_DIR $::env(TECH_DIR)
set RESULTS_DIR $::env(RESULTS_DIR)

# TECHNOLOGY
# The seven-layer stack, derived from the kit at build time.
set TECH_LEF $TECH_DIR/asap7_tech_1x_201209.lef
set MAKE_TRACKS $TECH_DIR/make_tracks.tcl
set SET_RC_TCL $TECH_DIR/setRC.tcl
set RCX_RULES $TECH_DIR/rcx_patterns.rules
set SITE asap7sc7p5t

# CELLS
set SC_LEF [list \
    $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
# A derivative with another tile-cache RAM names it in TILE_CACHE_RAM, which
# its make passes to every session, so that scripts that read no derivative's
# settings read the RAM's views too.
set TILE_CACHE_RAM [expr {[info exists ::env(TILE_CACHE_RAM)] ? $::env(TILE_CACHE_RAM) : "fakeram7_256x32"}]
set MACRO_LEFS [list \
    $PLATFORM_DIR/lef/$TILE_CACHE_RAM.lef \
    $PLATFORM_DIR/lef/fakeregfile_128x64.lef]
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set HOLD_BUF_CELL BUFx2_ASAP7_75t_L
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG*DC*}

# SLOW CORNER (SS, 0.63 V, 100 C)
set LIB_FILES {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend LIB_FILES [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/$TILE_CACHE_RAM.lib $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib

# FAST CORNER (FF, 0.77 V, 0 C)
# The macros have a typical view only, which serves both corners.
set FAST_LIB_FILES {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend FAST_LIB_FILES [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
    }
}
lappend FAST_LIB_FILES $PLATFORM_DIR/lib/NLDM/$TILE_CACHE_RAM.lib $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib

# NETLIST AND CONSTRAINTS
set SYNTH_NETLIST_FILES $::env(SYNTH_NETLIST_FILES)
set SDC_FILE $::env(SDC_FILE)

# ROUTING LAYERS
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
