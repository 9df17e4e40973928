# PLACE AND ROUTE
# Each stage runs in a fresh session of the router, on a pinned thread count.
PNR_EXE ?= laypnr
PNR_THREADS ?= 4

# $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -log $(2) -exit $(1)
