# PARITY DERIVATIVE (RELEASE 1.6)
# Release 1.4's die and pins, with the spare cells placed as in
# release 1.3, so the stepping's settings are read first.
source [file join [file dirname [info script]] settings_spare.tcl]

# TILE CACHE
# Each sample is stored with its two parity bits in a 256x34 RAM, 0.57 um
# wider than the 256x32. The lists are rewritten in place, because these
# settings are read again as each stage opens its database.
set TILE_CACHE_MASTER fakeram7_256x34
foreach list {MACRO_LEFS LIB_FILES FAST_LIB_FILES} {
    set $list [string map [list fakeram7_256x32 $TILE_CACHE_MASTER] [set $list]]
}

# STARTING UTILIZATION
# Cells with each flop at its scan twin's size, and the macros, over the core
# as the netlist enters placement, before the spares (Design plan, Parity
# derivative). The outline check holds the layout to it.
set CORE_UTILIZATION 52

# PINS
# Release 1.4's pin shapes, written from its routed DEF by
# scripts/pin_places.py (make check-pin-places compares the two).
set PIN_PLACES_FILE flow/pin_places_1_4.txt

# GLOBAL PLACEMENT
# Cells are capped at half the strip between the version table and the
# banks, where the east-west wires that cross the die's centre line meet the
# bank logic's wires (run 34).
set VERSION_STRIP_DENSITY 50

# POWER GRID
# Every other supply stack on the register files, as in release 1.5, frees M6
# over the version table, which every east-west wire of the south band
# crosses: with a stack on every pin, 152 tracks overflowed there at global
# route (run 34). Each kept stack takes two more cuts from M6 to M7, 0.18 um
# apart around its own, so that the register files stay under the drop limit.
set MACRO_STACK_STEPS [list $TILE_CACHE_MASTER 2 fakeregfile_128x64 2]
set REGFILE_STACK_CUTS 2
set REGFILE_CUT_PITCH 0.18

# SPARE CELLS
# The inputs of each group's NAND2 spares are on its TIEHI, so that the TIEHI
# is on a net from the start and its first use adds no cell (run 29).
set SPARE_TIEHI_KINDS {nand2}

# SPARE GROUPS
# The grid's reach on the wider banks (Design plan, Parity derivative)
set SPARE_GROUPS 68

# HOLD
# Release 1.5's margins and cells (Design plan, Hold cells): 10 ps in all
# three repairs, and the kit's HB delay cells in LVT let in.
set HOLD_MARGIN 10
set ROUTE_HOLD_MARGIN 10
set ECO_HOLD_MARGIN 10
set DONT_USE_CELLS {*x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* OAI*xp*_ASAP7* O2A1O1*xp*_ASAP7* INVxp*_ASAP7*
    NAND*xp*_ASAP7* NOR*xp*_ASAP7* XOR2xp*_ASAP7* XNOR2xp*_ASAP7* MAJIxp*_ASAP7* HAxp*_ASAP7*
    HB*xp67_ASAP7_75t_SL DFFHQx4* DFFLQx4* DFFASRHQN* ICG*DC*}
