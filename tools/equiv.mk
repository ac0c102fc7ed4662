# EQUIVALENCE
# equiv-LEVEL proves the last netlist of the level's flow equal to its RTL.
# equiv-bad-LEVEL checks a copy with one gate changed and passes only when the
# checker finds it unequal.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
EQUIV_TIMEOUT_S ?= $(shell echo $$(( $(EQUIV_WALL_S) + 600 )))
EQUIV_STEP ?= python3 tools/equiv.py
EQUIV_ARGS ?=
export EQUIV_THREADS EQUIV_WALL_S

# The time-out ends the checker too, since it runs in the step's process group
equiv-bad-%: FORCE
	@timeout $(EQUIV_TIMEOUT_S) $(EQUIV_STEP) $* --bad; status=$$?; \
	if [ $$status -eq 124 ]; then echo "equiv: FAIL: $* faulty copy timed out after $(EQUIV_TIMEOUT_S) s"; fi; \
	exit $$status

equiv-%: FORCE
	@timeout $(EQUIV_TIMEOUT_S) $(EQUIV_STEP) $* $(EQUIV_ARGS); status=$$?; \
	if [ $$status -eq 124 ]; then echo "equiv: FAIL: $* timed out after $(EQUIV_TIMEOUT_S) s"; fi; \
	exit $$status
