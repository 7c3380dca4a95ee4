# Tool command lines, included by the top Makefile

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

# Synthesis runs tools/synth.tcl, whose words are name=value pairs
SYNTH = gatesyn tools/synth.tcl threads=$(SYNTH_THREADS)

# Place and route takes OpenROAD's command line and Tcl
PNR_EXE = /usr/local/bin/laypnr
PNR = $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -exit

# Gate-level and four-state simulation
GATE_SIM = poppy sim --threads $(SIM_THREADS)

# Our own testbenches, with words top=MODULE and cells=yes for the kit's
# cell models, then sources and plusargs
SIM_RUN = bash tools/sim.sh threads=$(SIM_THREADS)

# Equivalence of a netlist with the RTL
EQUIV = bash tools/equiv.sh threads=$(EQUIV_THREADS)

# Settings of the layout tool's own, outside OpenROAD's commands, which
# layout scripts call by the procedures of this file
PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl

# Timer settings of the timer's own, for scripts that time special arcs
TIMER_HOOKS = $(CURDIR)/tools/timer_hooks.tcl
