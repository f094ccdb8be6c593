THREADS ?= 4

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim
EQUIV = tools/equiv.sh

SYNTH_SCRIPT = tools/synth.tcl

# the tree builder's skew bound, which OpenROAD's command lacks
PNR_SKEW_OPTION = -max_skew

# raises the layout tool's repair effort; sourced by the clock-tree stages
PNR_EFFORT_HOOK = tools/effort.tcl

# wire estimates by the kit's extraction rules, and no cures against switching neighbours;
# sourced by the top's placement, clock-tree and route stages
PNR_WIRE_HOOK = tools/wires.tcl

# simulator options for the project's own checks
SIM_OPTIONS = --timescale 1ns/1ps --threads $(THREADS)
SIM_GATES = -nospecify
SIM_FILES = -f
SIM_LIBRARY = -v
SIM_TOP = --top
# a parameter of the tops, followed by NAME=VALUE
SIM_PARAMETER = -G
