# Tool commands, included by the Makefile

# Synthesis: reads a Tcl script and its arguments
SYNTH ?= gatesyn

# Place and route: runs OpenROAD Tcl scripts and exits
PNR ?= laypnr -exit

# Pictures, drawn by OpenROAD's own viewer
VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Simulation and equivalence, for the later stages
SIM ?= poppy
EQUIV ?= eqcheck

# Equivalence of a layout netlist with the RTL: work folder, netlist, synthesis hints, RTL files
EQUIVALENCE ?= bash tools/equivalence.sh

