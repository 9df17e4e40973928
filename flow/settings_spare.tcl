# SPARE CELLS (RELEASE 1.3)
# Release 1.1's function laid out anew at 900 MHz on release 1.1's floorplan,
# with groups of spare cells placed and fixed before global placement, so that
# a later change can be made in metal alone. The plan and its figures are in
# the Design plan, Spare cells. Read after the release's settings.

set SPARE_PREFIX spare_
# Global placement starts from the database with the spares in it.
set PLACE_INPUT_STAGE 3_spares

# GLOBAL PLACEMENT
# Placed from nothing, release 1.1's netlist spread the tag store along the
# whole south band, and 466 to 606 tracks overflowed over the version-table
# macros after the tree (run 27). Started from release 1.1's register places,
# 138 did. The places are kept in the repository, so that the stepping's
# placement needs no route of release 1.0 and ECO 1. scripts/register_places.tcl
# writes them from release 1.1's routed DEF, and make check-register-places
# compares them with it.
set PLACE_START_DEF flow/register_places_1_1.txt
set PLACE_START_FANOUT 40        ;# pins, larger nets give no place
set PLACE_START_PASSES 20

# Units whose control logic the mix is taken from
set SPARE_CONTROL_UNITS {u_csr u_reg u_fill u_board}

# Kit functions by the spare kind that stands for them, first match wins
set SPARE_FUNCTION_KINDS {
    INV|CKINV           inv
    BUF|HB[0-9]*        buf
    NAND[2-5]|AND[2-5]  nand2
    NOR[2-5]|OR[2-5]    nor2
    XOR2|XNOR2|HA|FA|MAJ[A-Z]* xor2
    A2O1A1I|AO[0-9]+|AOI[0-9]+ ao
    O2A1O1I|OA[0-9]+|OAI[0-9]+ oa
}

# Setup slack at SS that a control path keeps for a change, ps
set SPARE_SLACK_BUDGET 100

# ONE GROUP: kind, master, count
set SPARE_MIX {
    flop  SDFHx1_ASAP7_75t_L  2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  3
    inv   INVx1_ASAP7_75t_L   3
    ao    AO22x1_ASAP7_75t_L  3
    oa    OA22x2_ASAP7_75t_L  2
    xor2  XOR2x1_ASAP7_75t_L  1
    buf   BUFx2_ASAP7_75t_L   1
    tielo TIELOx1_ASAP7_75t_L 1
    tiehi TIEHIx1_ASAP7_75t_L 1
}

# REACH (scripts/spare_reach.tcl)
set SPARE_REACH_DRIVER AO32x1_ASAP7_75t_L
set SPARE_REACH_FLOP DFFHQNx1_ASAP7_75t_L
set SPARE_REACH_PERIOD 1111
set SPARE_REACH_SLEW_LIMIT 320   ;# ps, max_transition of the kit's cells at SS
set SPARE_REACH_SWEEP 200        ;# um
set SPARE_REACH_STEP 5

# ECO ON THE ROUTED DATABASE
set PORT_BUFFER_REACH 10.0       ;# um from a port's pin to its own buffer

# PLACES
# The largest distance from a standard cell to the nearest spare of each kind
# (the least reach of the kinds, run 27), and the grid's own reach from a
# group's centre, which leaves half a group's width for the cells in it.
set SPARE_REACH 25.0             ;# um, Manhattan, cell centre to cell centre
set SPARE_PLACE_REACH 22.0       ;# um
set SPARE_SAMPLE_STEP 1.08       ;# um, along and across the rows
set SPARE_MAX_COVER_GROUPS 40
set SPARE_GROUPS 69              ;# the plan's count, which the spare check holds the layout to
