THREADS ?= 4

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim
EQUIV = tools/equiv.sh

SYNTH_SCRIPT = tools/synth.tcl
