# GLOBAL PLACEMENT
set PLACE_DENSITY 0.55           ;# at 0.60 a netlist 240 cells larger overflowed the banks after the tree
set PLACE_SEED 1

# REPORTS
set WORST_PATHS 20

# DETAILED PLACEMENT
set PORT_BUFFER BUFx2_ASAP7_75t_L
set PLACED_DEF placed.def
set PLACED_NETLIST placed.v
