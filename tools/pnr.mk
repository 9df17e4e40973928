# PLACE AND ROUTE
# Each stage runs in a fresh session of the router, on a pinned thread count.
PNR_EXE ?= laypnr
PNR_THREADS ?= 4

# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -log $(2) -exit $(1)

# The router ends detailed routing after this many seconds and keeps the
# violations that are left, so that a route that does not close still ends.
ROUTE_EXTRA_ARGS ?= -droute_time_limit 5400
export ROUTE_EXTRA_ARGS
