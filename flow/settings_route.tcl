# GLOBAL ROUTING
set ROUTING_LAYER_ADJUSTMENT 0.25
set UPPER_LAYER_ADJUSTMENT 0.10    ;# M6 and M7
set CONGESTION_REPORT congestion.rpt
set ROUTE_GUIDES route.guide
set PLACEMENT_GUIDES placement.guide  ;# kept apart from the guides that detailed routing reads

# ROUTING AFTER THE TREE
set ROUTE_THREADS [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
# Options of the router's own, such as a time limit, come from its make include.
set ROUTE_EXTRA_ARGS [expr {[info exists ::env(ROUTE_EXTRA_ARGS)] ? $::env(ROUTE_EXTRA_ARGS) : {}}]
set ROUTE_CONGESTION_REPORT route_congestion.rpt
set ROUTE_DRC_REPORT route_drc.rpt
set ANTENNA_REPORT antenna.rpt
set ROUTE_SETUP_MARGIN 10       ;# ps, repair on global routes
set ROUTE_HOLD_MARGIN 15
set ROUTE_OVERFLOW_LIMIT 200    ;# tracks after repair, and none over the banks
set ROUTE_START_SLACK -20       ;# ps of setup at SS on global routes
set ROUTE_AFTER_REPAIR incremental ;# or full: every net routed again after the repair

# ECO ON THE ROUTED DATABASE
set ECO_SETUP_MARGIN 5          ;# ps
set ECO_HOLD_MARGIN 8
set ECO_DRC_REPORT eco_drc.rpt

# FINAL
set FILLER_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set FINAL_NAME final
