THREADS ?= 4

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim
EQUIV = tools/equiv.sh

SYNTH_SCRIPT = tools/synth.tcl

# simulator options for the project's own checks
SIM_OPTIONS = --timescale 1ns/1ps --threads $(THREADS)
SIM_GATES = -nospecify
SIM_FILES = -f
SIM_LIBRARY = -v
SIM_TOP = --top
