# OUTLINE
set CORE_UTILIZATION 50         ;# cells and macros over the core, percent, as the netlist enters placement
set CORE_ASPECT_RATIO 1.5       ;# width over height
set CORE_MARGIN 2.16
set CORE_GRID_X 0.432           ;# sites, M3 and M5 tracks
set CORE_GRID_Y 2.16            ;# rows and M4 tracks, also the macro origins in y
set FROZEN_CORE_WIDTH 226.800  ;# fixed at RTL freeze, from 9,771 um2 of cells and 7,303 um2 of macros
set FROZEN_CORE_HEIGHT 151.200

# MACROS
set TILE_CACHE_MASTER fakeram7_256x32
set REGFILE_MASTER fakeregfile_128x64
set BANK_PATTERN {bank\D*?(\d+)}
set VERSION_TABLE_PATTERN u_version.*
set ORDER_QUEUE_PATTERN u_queue.*
set MACRO_HALO 1.08
set PIN_CHANNEL 10.0            ;# least gap between two facing macros
set BACK_GAP 2.0                ;# least gap between two macros back to back
set NORTH_BAND 6.0              ;# above the banks, for the L2 buffers
set PIN_EDGE_INSIDE 0.060        ;# M5 blockage over each macro's pin edge
set PIN_EDGE_OUTSIDE 0.024

# M7 STRAPS
# Each macro column sits on the strap grid so that one VDD and one VSS strap
# cross its supply pins, which run across the whole macro on M4.
set STRAP_PITCH 7.68            ;# VDD and VSS pair, 120 tracks
set STRAP_WIDTH 0.544

# TAPS
set TAP_DISTANCE 25
set MIN_TAPPED_ROW 14.0         ;# tapcell leaves narrower row pieces beside macros without a tap

# PINS
set PIN_LAYER_HORIZONTAL M4     ;# west and east edges
set PIN_LAYER_VERTICAL M5       ;# north and south edges
