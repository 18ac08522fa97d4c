# Place and route commands, for inclusion by the project's Makefile

PNR_RUN = $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit

# Stage settings in the router's own commands, sourced by the flow's scripts where set
export ROUTE_HOOK := $(CURDIR)/tools/hooks/clock_trunks.tcl

# Repair price of the top, sourced by each of its stages
export TOP_REPAIR_HOOK := $(CURDIR)/tools/hooks/repair_price.tcl
