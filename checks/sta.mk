# FLAT TIMING, CLOCK AND CELL-MIX CHECKS
# The top with its eight banks takes several GB in each session: CHECK_HEAVY
# may name a wrapper that queues such sessions behind other large jobs.
CHECK_HEAVY ?=
export CHECK_HEAVY

# Other inputs for a trial, e.g. STA_CHECK_ARGS="--netlist FILE --out DIR"
STA_CHECK_ARGS ?=

.PHONY: check-sta check-sta-bad

check-sta: $(foreach check,flat clock cells,$(addprefix check-$(check)-,$(LEVELS)))

check-flat-%: FORCE
	python3 checks/flat_timing.py $* $(STA_CHECK_ARGS)

check-clock-%: FORCE
	python3 checks/clock_budget.py $* $(STA_CHECK_ARGS)

check-cells-%: FORCE
	python3 checks/cell_mix.py $* $(STA_CHECK_ARGS)

# Each of the three must fail on its planted violations, and on a missing input.
check-sta-bad:
	bash tests/cases/check_sta_bad.sh
