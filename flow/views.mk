# HAND-OFF VIEWS
# views copies each level's views out of its finished build into
# build/views/LEVEL/ and runs no stage of the flow. The hand-off takes each
# level from its ECO's build (HANDOFF_BUILD).
VIEWS_DIR := build/views
HANDOFF_BUILD ?= $(1)_eco
VIEWS_CORES ?= 2
# The top's sessions take several GB. VIEWS_QUEUE may name a command that
# holds each session back behind other large jobs (flock FILE).
VIEWS_QUEUE ?=

.PHONY: views views-read

views:
	$(MAKE) --no-print-directory handoff-l1_bank
	$(MAKE) --no-print-directory handoff-highworth_l1

# FINISHED BUILD OF A LEVEL
handoff_build = build/$(call HANDOFF_BUILD,$*)
handoff_inputs = $(addprefix $(handoff_build)/,6_final.odb 6_final.gds 6_final.v 6_final.spef \
  $*.lef $*_slow.lib $*_typical.lib $*_fast.lib)

# SDC OF A MODE
# One session for each mode, since a second read of the SDC would keep the
# first mode's case analysis and exceptions.
define handoff_sdc
$(VIEWS_QUEUE) env FLOW_ROOT=$(CURDIR) FLOW_SETTINGS=$(CURDIR)/flow/$1/settings.tcl STAGE=handoff \
  STAGE_INPUT=$(handoff_build)/6_final.odb RESULTS_DIR=$(handoff_build) NUM_CORES=$(VIEWS_CORES) \
  SIGNOFF_MODE=$2 HANDOFF_SDC=$(VIEWS_DIR)/$1/$1_$2.sdc \
  $(PNR) flow/scripts/handoff_sdc.tcl > $(VIEWS_DIR)/logs/$1_$2.log 2>&1
@tail -n 1 $(VIEWS_DIR)/logs/$1_$2.log
endef

# ASAP7 has one set of extraction rules for every corner, so each corner's
# SPEF is a copy of the one extraction.
handoff-%: FORCE
	@for file in $(handoff_inputs); do \
	  [ -f $$file ] || { echo "views: $$file is missing; $* needs a finished flow (make flow-$(call HANDOFF_BUILD,$*))" >&2; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)/$*
	mkdir -p $(VIEWS_DIR)/$* $(VIEWS_DIR)/logs
	cp -v $(handoff_build)/6_final.gds $(VIEWS_DIR)/$*/$*.gds
	cp -v $(handoff_build)/$*.lef $(VIEWS_DIR)/$*/$*.lef
	cp -v $(handoff_build)/$*_slow.lib $(VIEWS_DIR)/$*/$*_SS.lib
	cp -v $(handoff_build)/$*_typical.lib $(VIEWS_DIR)/$*/$*_TT.lib
	cp -v $(handoff_build)/$*_fast.lib $(VIEWS_DIR)/$*/$*_FF.lib
	cp -v $(handoff_build)/6_final.v $(VIEWS_DIR)/$*/$*.v
	cp -v $(handoff_build)/6_final.spef $(VIEWS_DIR)/$*/$*_SS.spef
	cp -v $(handoff_build)/6_final.spef $(VIEWS_DIR)/$*/$*_TT.spef
	cp -v $(handoff_build)/6_final.spef $(VIEWS_DIR)/$*/$*_FF.spef
	$(call handoff_sdc,$*,func)
	$(call handoff_sdc,$*,shift)

# READING THE TOP AS A MACRO
# A fresh session reads the top's abstract and slow view beside the kit's
# files alone, as a chip would, and reports the block's cell.
VIEWS_TOP := highworth_l1

views-read:
	@for file in $(VIEWS_DIR)/$(VIEWS_TOP)/$(VIEWS_TOP).lef $(VIEWS_DIR)/$(VIEWS_TOP)/$(VIEWS_TOP)_SS.lib; do \
	  [ -f $$file ] || { echo "views-read: $$file is missing (make views)" >&2; exit 1; }; \
	done
	set -o pipefail; $(VIEWS_QUEUE) env FLOW_ROOT=$(CURDIR) HANDOFF_LEVEL=$(VIEWS_TOP) \
	  HANDOFF_VIEWS=$(VIEWS_DIR)/$(VIEWS_TOP) $(OPENROAD) flow/scripts/handoff_read.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/$(VIEWS_TOP)/read.log
	@echo "wrote $(VIEWS_DIR)/$(VIEWS_TOP)/read.log"
