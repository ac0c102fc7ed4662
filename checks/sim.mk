# GATE-LEVEL SIMULATION CHECKS
# scan-LEVEL flushes every scan chain of the level's final netlist, and
# reset-x-LEVEL checks its control outputs and credits after reset from an
# all-x start. The top links the bank's final netlist into each bank.
include tools/sim.mk

GATE_SIM_TIMEOUT_S ?= 1800
export GATE_SIM_TIMEOUT_S

# Another netlist for a trial, e.g. GATE_CHECK_ARGS="--netlist FILE --work DIR"
GATE_CHECK_ARGS ?=

.PHONY: scan reset-x scan-bad reset-x-bad

scan: scan-l1_bank scan-highworth_l1

reset-x: reset-x-l1_bank reset-x-highworth_l1

# Both must fail on a copy of the bank with one fault.
scan-bad:
	bash tests/cases/scan_shift_bad.sh

reset-x-bad:
	bash tests/cases/reset_x_bad.sh

scan-%: FORCE
	python3 checks/scan_shift.py $* $(GATE_CHECK_ARGS)

reset-x-%: FORCE
	python3 checks/reset_x.py $* $(GATE_CHECK_ARGS)
