# EXECUTABLES
SYNTH ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
PNR ?= laypnr -no_init -no_splash -exit
OPENROAD ?= openroad -no_init -no_splash -exit
SIM ?= poppy
EQUIV ?= eqcheck
STREAM ?= $(or $(PYTHON_EXE),python3)
NUM_CORES ?= 4
export SYNTH SYNTH_SCRIPT PNR OPENROAD SIM EQUIV STREAM NUM_CORES

FLOW ?= python3 flow/flow.py

# FLOW
# flow-LEVEL runs every stage of a level that is out of date, and the others
# stop after the stage that they name.
.PHONY: FORCE
flow-%: FORCE
	$(FLOW) $*

synth-%: FORCE
	$(FLOW) $* --to synth

floorplan-%: FORCE
	$(FLOW) $* --to floorplan

place-%: FORCE
	$(FLOW) $* --to place

cts-%: FORCE
	$(FLOW) $* --to cts

route-%: FORCE
	$(FLOW) $* --to route

eco-%: FORCE
	$(FLOW) $* --to eco

views-%: FORCE
	$(FLOW) $* --to views

picture-%: FORCE
	$(FLOW) $* --picture
