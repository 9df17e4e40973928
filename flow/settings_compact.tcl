# COMPACT DERIVATIVE (RELEASE 1.5)
# Release 1.4's function (the RTL with both patches, synthesized anew) laid
# out at 900 MHz in the chip's cost-down slot: a die of 1.5:1 at most 80% of
# the die of releases 1.0 to 1.4. The figures are derived in the Design plan,
# Compact derivative. The spare cells are placed as in release 1.3, so the
# stepping's settings are read first and only what the derivative needs
# differs.
source [file join [file dirname [info script]] settings_spare.tcl]

# OUTLINE
# The die is 207.36 x 138.24 um (1.5:1, 28,665 um2 against the slot's 28,755),
# the core 2.16 um inside it on the site and row grids.
set FROZEN_CORE_WIDTH 203.040
set FROZEN_CORE_HEIGHT 133.920
set OUTLINE_RATIO_OF die         ;# the slot's ratio is the die's
set DIE_ASPECT_RATIO 1.5

# SPARE CELLS
# The inputs of each group's NAND2 spares are on its TIEHI, so that the TIEHI
# is on a net from the start and its first use adds no cell (run 29).
set SPARE_TIEHI_KINDS {nand2}

# STARTING UTILIZATION
# Cells with each flop at its scan twin's size, and the macros, over the core
# as the netlist enters placement, before the spares (Design plan, Compact
# derivative). The outline check holds the layout to it.
set CORE_UTILIZATION 63

# GLOBAL PLACEMENT
# The registers start from release 1.1's places, mapped onto this floorplan:
# in x the west strip, the banks and the east strip, in y the south band and
# the banks with the north band, each onto its own stretch.
set PLACE_START_MAP_X {{2.16 2.16} {55.674 43.794} {175.436 163.556} {228.96 205.2}}
set PLACE_START_MAP_Y {{2.16 2.16} {60.48 43.2} {153.36 136.08}}
set PLACE_DENSITY 0.65
set PLACED_UTILIZATION {62.0 70.0} ;# percent of the core at detailed placement, for the floorplan check

# FLOORPLAN
# The south band lost 17 um of height with the core, and the version table's
# read data, which crosses between the table's two pin channels, overflowed
# M6 over the table and spilled over the banks (run 32). The north band keeps
# only the L2 port registers' rows.
set NORTH_BAND 2.5

# The version table's two pairs stand 8 half strap pitches (30.7 um) further
# apart than in release 1.4, so that the die's centre line, which every
# east-west net between the halves crosses, is open over the south band
# (run 32).
set VERSION_PAIR_STEPS 8

# Caps on the cell density where the macros' wires need the tracks
set CHANNEL_DENSITY 55
set VERSION_STRIP_DENSITY 50

# POWER GRID
# Every other supply stack on the register files frees M6 tracks over the
# version table for the crossing wires. The kept stacks take two more cuts
# from M6 to M7, 0.18 um apart on either side of the stack's own cut, so the
# register files stay under the drop limit that single cuts missed (run 32).
# At 0.1 um the new cuts stood 18 nm from the stack's own, against the
# deck's 45 nm V6 spacing.
set MACRO_STACK_STEPS {fakeram7_256x32 2 fakeregfile_128x64 2}
set REGFILE_STACK_CUTS 2
set REGFILE_CUT_PITCH 0.18

# HOLD
# Margins and cells from the hold study (Design plan, Hold cells): 10 ps
# before routing and in the ECO on extracted wires, and the kit's HB delay
# cells in LVT let in. The other weak xp cells stay out by name.
set HOLD_MARGIN 10
set ROUTE_HOLD_MARGIN 10
set ECO_HOLD_MARGIN 10
set DONT_USE_CELLS {*x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* OAI*xp*_ASAP7* O2A1O1*xp*_ASAP7* INVxp*_ASAP7*
    NAND*xp*_ASAP7* NOR*xp*_ASAP7* XOR2xp*_ASAP7* XNOR2xp*_ASAP7* MAJIxp*_ASAP7* HAxp*_ASAP7*
    HB*xp67_ASAP7_75t_SL DFFHQx4* DFFLQx4* DFFASRHQN* ICG*DC*}

# SPARE GROUPS
# The grid's reach on the smaller core (Design plan, Compact derivative)
set SPARE_GROUPS 55

# PINS
# Release 1.4's order along each edge, written from its routed DEF by
# scripts/pin_order.py (make check-pin-order compares the two).
set PIN_ORDER_FILE flow/pin_order_1_4.txt

# GATE TO DETAILED ROUTING
# Detailed routing and the ECO gained setup over the repaired global routes
# on every routed attempt, 75 and 77 ps on the two that started under 0 ps
# (run 32).
set ROUTE_START_SLACK -40

# Release 1.5.1's repair on global routes left 2 tracks over bank 0's south
# edge, on lane read data bound for the return chain, after the incremental
# route, where the first route had found room for them (run 37).
set ROUTE_AFTER_REPAIR full
