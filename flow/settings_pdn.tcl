# RAILS AND STRAPS
set RAIL_WIDTH 0.018
set M6_STRAP_WIDTH 0.160          ;# clears the other net's M6 pads on the rails beside it by 0.072 um
set M6_STRAP_PITCH 42           ;# rows for a VDD and VSS pair, twice an odd number
set M6_STRAP_FIRST 5            ;# rows from the core edge to the first VDD strap
set M6_CUT_PITCH 0.078          ;# V6 cuts 0.045 apart at least
set M6_MACRO_KEEP_OUT 1.0
# Macro supply stacks kept, one in so many of each macro type. A register
# file draws 3 mW on a shorter column of supply pins and needs every stack.
# Every stack on the tile cache overflowed the banks at placement.
set MACRO_STACK_STEPS {fakeram7_256x32 2 fakeregfile_128x64 1}
set RAIL_STACK_STEP 2            ;# a rail meets one M7 strap of its net in two
set RAIL_END_REACH 1.0           ;# rail ends further from a stack get an M2 strip
set RAIL_END_INSET 0.1
set RAIL_VIA_CAP 0.010          ;# M2 past each end of a grid V1, over the deck's 5 nm end cap

# TRACK SHARES
set M7_SHARE_LIMIT 25.0
set M6_SHARE_LIMIT 15.0
