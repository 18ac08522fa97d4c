# Place and route commands, for inclusion by the project's Makefile

PNR_RUN = $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit
