# TOOL COMMANDS OF THE OWN CHECKS

CHECK_THREADS ?= 3

# Flat timing and the clock tree walk, in OpenROAD's Tcl
CHECK_TIMER = laypnr -threads $(CHECK_THREADS) -no_init -no_splash -exit

# Four-state simulation. Netlists run from X with specify paths and timing checks off.
CHECK_RTL_SIM = poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1
CHECK_GATE_SIM = poppy sim -nospecify --threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1
CHECK_SIM_CACHE = --cache

# The router's own settings for the crosstalk delta sessions
export CROSSTALK_HOOK_TCL = tools/hooks/crosstalk.tcl
