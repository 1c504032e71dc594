# Commands of the synthesis and layout tools, included by flow/flow.mk

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit -no_init
