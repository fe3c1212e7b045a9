# TOOL COMMANDS OF THE HAND-OFF

HANDOFF_THREADS ?= 4

# The top's timing and LEF views, and its timing through them and flat, in OpenROAD's Tcl
HANDOFF_PNR_RUN = laypnr -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
