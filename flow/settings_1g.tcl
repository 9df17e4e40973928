# SPEED GRADE: 1.0 GHz
# The function of release 1.1 on release 1.1's floorplan: the same outline,
# macros, pins and power grid, with the core clock at 1,000 ps. Only what the
# grade needs differs from the release's settings.

# CLOCK
# The functional constraints take the core period from CORE_PERIOD_PS.
set GRADE_PERIOD_PS 1000
set ::env(CORE_PERIOD_PS) $GRADE_PERIOD_PS

# GLOBAL PLACEMENT
# At the release's 0.55, repair after the tree at 1.0 GHz left one gcell of
# horizontal overflow at the south-west corner of the tile cache (57.9, 62.4
# um), where the flow lets none through to detailed routing (run 22). The
# grade's timing repair grows the cells more than the release's did, so the
# placer spreads them further.
set PLACE_DENSITY 0.52
