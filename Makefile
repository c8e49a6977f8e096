SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    := /tmp

RTL      ?= $(sort $(wildcard rtl/*.v))
FLOW     := build/flow
RESULTS  := $(FLOW)/results
LOGS     := $(FLOW)/logs
REPORTS  := $(FLOW)/reports
STAMPS   := $(FLOW)/stamps
OPENROAD := openroad -exit -no_splash -threads 8

.PHONY: synth floorplan scan pdn place check-floorplan early bench mutants fourstate ci FORCE

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
scan:      $(RESULTS)/3_scan.odb
pdn:       $(RESULTS)/4_pdn.odb
place:     $(RESULTS)/5_place.odb

# CONTENT STAMPS
# A stamp holds the sha1 of a stage's inputs and of the stage before it. It is rewritten only
# when that sum changes, so a stage reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo $(2); cat $(2); } | sha1sum > $(1).$$$$; \
	if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1); fi
endef

$(STAMPS)/synth.sha1: FORCE
	$(call stamp,$@,$(RTL) flow/config.mk)
$(STAMPS)/floorplan.sha1: $(STAMPS)/synth.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/floorplan.tcl)
$(STAMPS)/scan.sha1: $(STAMPS)/floorplan.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/scan.tcl sdc/func.sdc sdc/common.sdc)
$(STAMPS)/pdn.sha1: $(STAMPS)/scan.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/pdn.tcl)
$(STAMPS)/place.sha1: $(STAMPS)/pdn.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/place.tcl flow/macro_flops.tcl flow/share_ties.tcl flow/picture.tcl sdc/func.sdc sdc/common.sdc)

# SYNTHESIS
# ORFS runs synthesis only, with its folders under build/flow. Its own date checks are bypassed by
# clearing its outputs first.
ORFS_DIRS := RESULTS_DIR=$(CURDIR)/$(RESULTS) LOG_DIR=$(CURDIR)/$(LOGS) \
             REPORTS_DIR=$(CURDIR)/$(REPORTS) OBJECTS_DIR=$(CURDIR)/$(FLOW)/objects

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha1
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	rm -f $(RESULTS)/1_*
	start=$$(date +%s); \
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=8 $(ORFS_DIRS) \
	    VERILOG_FILES="$(RTL)" synth 2>&1 | tee $(LOGS)/synth.log; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(REPORTS)/synth_runtime.txt
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

# OWN STAGES
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha1 | $(RESULTS)/1_synth.odb
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(RESULTS)/3_scan.odb: $(STAMPS)/scan.sha1 | $(RESULTS)/2_floorplan.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

$(RESULTS)/4_pdn.odb: $(STAMPS)/pdn.sha1 | $(RESULTS)/3_scan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(RESULTS)/5_place.odb: $(STAMPS)/place.sha1 | $(RESULTS)/4_pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# CHECKS
check-floorplan: $(RESULTS)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

SIGNOFF_CONFIG ?= signoff/logrunner_rwc.toml

early: $(RESULTS)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/5_place.odb

# FUNCTION
# Each signoff run gets its own folder, because a run empties the folder it writes to.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 12 --out build/signoff/mutants

fourstate:
	bash scripts/fourstate_reset.sh

# CONTINUOUS INTEGRATION
# Bench and mutants, the four-state reset run, the flow through placement with its floorplan
# check, and the early constraint check on the placed database. Every check runs even after
# one has failed, and the last line counts them.
CI_CHECKS := bench mutants fourstate check-floorplan early

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "CI CHECK FAILED: $$check"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
