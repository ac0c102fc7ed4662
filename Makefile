SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := l1_bank highworth_l1

# The tools of each step are named in tools/tools.mk.
include tools/tools.mk
-include tools/equiv.mk
-include model/murphi/model.mk
include $(wildcard checks/*.mk)
-include flow/views.mk

# SOURCES
RTL := rtl/l1_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv))

.PHONY: help rtl model-test bench bench-% early-% check-floorplan check-floorplan-% check-floorplan-bad test test-quick test-function test-layout signoff signoff-%

help:
	@echo "make rtl                 lint the RTL"
	@echo "make model               Murphi protocol models (outside CI)"
	@echo "make model-test          reference model tests"
	@echo "make bench               sign-off's function checks at both ECO levels"
	@echo "make place-LEVEL         the flow up to placement (synth-, floorplan-, flow- likewise)"
	@echo "make flow-l1_bank_eco    the bank's ECO on the frozen bank (flow-highworth_l1_eco for the top)"
	@echo "make eco-checks          the own checks on the ECO builds"
	@echo "make early-LEVEL         sign-off's early check on the placed design"
	@echo "make check-floorplan     floorplan and scan rules on both placed levels"
	@echo "make equiv-LEVEL         the last netlist of the flow against the RTL"
	@echo "make test                everything that CI runs"
	@echo "make signoff             every level from a clean checkout, then sign-off"
	@echo "make views               hand-off views of both levels, from their ECO builds, in build/views"
	@echo "make views-read          the top's views read into a fresh session"
	@echo "make clock-report-LEVEL  flat insertion delay and skew at SS and FF"
	@echo "make budgets             port and clock budgets as built"

# RTL
# The frozen RTL and the ECO's patched copy
rtl: eco-sources
	verilator --lint-only -Wall tests/lint.vlt $(RTL) $(SIM_MODELS) --top-module highworth_l1
	verilator --lint-only -Wall tests/lint.vlt $(addprefix build/eco/,$(RTL)) $(SIM_MODELS) --top-module highworth_l1

# REFERENCE MODEL
model-test:
	python3 -m unittest discover -s model -p "test_*.py"

# SIGN-OFF FUNCTION CHECKS
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
SIGNOFF_CORES ?= 4

# The bench runs on the RTL that the layout carries, the ECO's copy.
bench: bench-l1_bank_eco bench-highworth_l1_eco

bench-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff/$*-function

# EARLY CHECK ON THE PLACED DESIGN
early-%:
	signoff run signoff/$*.toml --early build/$*/3_place.def -j $(SIGNOFF_CORES) --out build/signoff/$*-early

# FLOORPLAN AND SCAN RULES
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

check-floorplan-%:
	python3 scripts/check_floorplan.py $*

# The check must fail on a floorplan that breaks its rules.
check-floorplan-bad:
	bash tests/cases/check_floorplan_bad.sh

# THREADS
# Each level runs at the thread count that made its recorded results, since
# the placer's and router's results depend on it.
BANK_CORES ?= 4
TOP_CORES ?= 8

# ECO
# The frozen RTL and bench stay in rtl/ and tb/, so that the flow rebuilds
# the frozen databases. The change is a patch that make applies to a copy in
# build/eco; the probe patch adds kept wires to a second copy, which only the
# ECO stage reads. Each ECO level starts from its frozen level's database.
ECO_PATCH := eco/tag_completion.patch
ECO_PROBE_PATCH := eco/tag_completion_probe.patch

.PHONY: eco-sources

# The copies are written beside the old ones and replace them only where they
# differ, since the bench and the flow read them side by side in CI.
eco-sources:
	rm -rf build/eco.next build/eco_probe.next
	mkdir -p build/eco.next build/eco_probe.next
	cp -r rtl tb build/eco.next/
	cd build/eco.next && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	cp -r build/eco.next/rtl build/eco_probe.next/
	cd build/eco_probe.next && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(ECO_PROBE_PATCH)
	@for copy in eco eco_probe; do \
	  if diff -rq build/$$copy.next build/$$copy > /dev/null 2>&1; then rm -rf build/$$copy.next; \
	  else rm -rf build/$$copy && mv build/$$copy.next build/$$copy; fi; \
	done

flow-l1_bank_eco: eco-sources
	$(FLOW) l1_bank_eco_probe --to synth --no-picture
	$(FLOW) l1_bank_eco

flow-highworth_l1_eco: eco-sources
	$(FLOW) highworth_l1_eco

bench-%_eco: eco-sources
	signoff run signoff/$*_eco.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff/$*_eco-function

# OWN CHECKS OF THE ECO LEVELS
# The project's own checks take the ECO builds in place of the frozen ones,
# eco-check-CHECK-LEVEL for one level and eco-checks for all.
ECO_CHECKS := build/checks/eco
ECO_NETLIST_l1_bank := build/l1_bank_eco/6_final.v
ECO_NETLIST_highworth_l1 := build/highworth_l1_eco/6_final.v
ECO_FILES_l1_bank := --netlist build/l1_bank_eco/6_final.v --spef build/l1_bank_eco/6_final.spef
ECO_FILES_highworth_l1 := --netlist build/highworth_l1_eco/6_final.v --spef build/highworth_l1_eco/6_final.spef \
  --block-netlist build/l1_bank_eco/6_final.v --block-spef build/l1_bank_eco/6_final.spef
ECO_BANK_NETLIST_highworth_l1 := --bank-netlist build/l1_bank_eco/6_final.v
ECO_OWN_CHECKS := $(foreach check,flat clock cells scan reset-x,$(addprefix eco-check-$(check)-,$(LEVELS))) \
  eco-check-ir-highworth_l1

.PHONY: eco-checks

eco-checks: $(ECO_OWN_CHECKS)

eco-check-flat-%: FORCE
	python3 checks/flat_timing.py $* $(ECO_FILES_$*) --out $(ECO_CHECKS)

eco-check-clock-%: FORCE
	python3 checks/clock_budget.py $* $(ECO_FILES_$*) --out $(ECO_CHECKS)

eco-check-cells-%: FORCE
	python3 checks/cell_mix.py $* --odb build/$*_eco/6_final.odb --out $(ECO_CHECKS)

eco-check-ir-%: FORCE
	python3 checks/ir_banks.py $* --def build/$*_eco/6_final.def --bank-record l1_bank_eco --out $(ECO_CHECKS)

eco-check-scan-%: FORCE
	python3 checks/scan_shift.py $* --netlist $(ECO_NETLIST_$*) $(ECO_BANK_NETLIST_$*) --work $(ECO_CHECKS)/scan/$*

eco-check-reset-x-%: FORCE
	python3 checks/reset_x.py $* --netlist $(ECO_NETLIST_$*) $(ECO_BANK_NETLIST_$*) --work $(ECO_CHECKS)/reset_x/$*

# FULL RUN
# The frozen levels are built first, since each ECO starts from its frozen
# database, and then the ECO levels, which are the ones signed off: the
# bank's ECO first, since the top's sign-off reads the bank's run. The bank's
# sign-off runs beside the top's flows, which take no more than 10 GB. The
# top's run then has the machine to itself: it holds some 30 GB of its own and
# lets one large timing session run at a time beside it, so more cores shorten
# only its light jobs. The project's own checks follow.
OWN_CHECKS := check-floorplan eco-checks
BANK_SIGNOFF_CORES ?= 6
TOP_SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?= --record

signoff:
	$(MAKE) --no-print-directory flow-l1_bank NUM_CORES=$(BANK_CORES)
	$(MAKE) --no-print-directory flow-l1_bank_eco NUM_CORES=$(BANK_CORES)
	@$(MAKE) --no-print-directory signoff-run-l1_bank_eco SIGNOFF_CORES=$(BANK_SIGNOFF_CORES) & bank_job=$$!; \
	$(MAKE) --no-print-directory flow-highworth_l1 NUM_CORES=$(TOP_CORES) && \
	$(MAKE) --no-print-directory flow-highworth_l1_eco NUM_CORES=$(TOP_CORES); top_status=$$?; \
	wait $$bank_job; bank_status=$$?; \
	echo "signoff: bank sign-off exit $$bank_status, top flows exit $$top_status"; \
	[ $$bank_status -eq 0 ] && [ $$top_status -eq 0 ]
	$(MAKE) --no-print-directory signoff-run-highworth_l1_eco SIGNOFF_CORES=$(TOP_SIGNOFF_CORES)
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

signoff-%: flow-%
	$(MAKE) --no-print-directory signoff-run-$*

signoff-run-%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$*

# CI
# The function checks and the layout run side by side, each in its own make,
# so that neither waits for a job slot of the other. The bank goes to GDS and
# its views with its own checks, and the top through detailed routing and its
# ECO.
test: test-quick
	@mkdir -p build
	@$(MAKE) --no-print-directory test-function > build/test-function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory test-layout; layout_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat build/test-function.log; \
	echo "test-layout: exit $$layout_status, test-function: exit $$function_status"; \
	[ $$layout_status -eq 0 ] && [ $$function_status -eq 0 ]

test-quick: rtl model-test check-floorplan-bad check-sta-bad

test-function:
	$(MAKE) --no-print-directory bench

test-layout:
	$(MAKE) --no-print-directory flow-l1_bank NUM_CORES=$(BANK_CORES)
	$(MAKE) --no-print-directory flow-l1_bank_eco NUM_CORES=$(BANK_CORES)
	$(MAKE) --no-print-directory $(foreach check,flat clock cells scan reset-x,eco-check-$(check)-l1_bank)
	$(MAKE) --no-print-directory scan-bad reset-x-bad
	$(MAKE) --no-print-directory eco-highworth_l1 NUM_CORES=$(TOP_CORES)
	$(FLOW) highworth_l1_eco --to eco_netlist --no-picture
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early-l1_bank early-highworth_l1
	$(MAKE) --no-print-directory equiv-l1_bank_eco
	$(MAKE) --no-print-directory equiv-highworth_l1 EQUIV_ARGS="--netlist build/highworth_l1/3_place.odb"
