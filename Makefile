SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export PYTHON_EXE ?= python3
export TMPDIR    := /tmp

RTL      ?= $(sort $(wildcard rtl/*.v))
FLOW     := build/flow
RESULTS  := $(FLOW)/results
LOGS     := $(FLOW)/logs
REPORTS  := $(FLOW)/reports
STAMPS   := $(FLOW)/stamps
OPENROAD := openroad -exit -no_splash -threads 8

.PHONY: synth floorplan scan pdn place cts route eco final views signoff check-floorplan early bench mutants fourstate ci FORCE

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
scan:      $(RESULTS)/3_scan.odb
pdn:       $(RESULTS)/4_pdn.odb
place:     $(RESULTS)/5_place.odb
cts:       $(RESULTS)/6_cts.odb
route:     $(RESULTS)/7_route.odb
eco:       $(RESULTS)/7_3_eco.odb
final:     $(RESULTS)/8_final.gds

# CONTENT STAMPS
# A stamp holds the sha1 of a stage's inputs and of the stage before it. It is rewritten only
# when that sum changes, so a stage reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo $(2); cat $(2); } | sha1sum > $(1).$$$$; \
	if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1); fi
endef

# Release 1.3's flow copy adds the macro pin diodes of its route and ECO stages.
MACRO_DIODES := $(wildcard flow/macro_diodes.tcl)

$(STAMPS)/synth.sha1: FORCE
	$(call stamp,$@,$(RTL) flow/config.mk)
$(STAMPS)/floorplan.sha1: $(STAMPS)/synth.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/layer_rc.tcl flow/floorplan.tcl)
$(STAMPS)/scan.sha1: $(STAMPS)/floorplan.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/layer_rc.tcl flow/scan.tcl sdc/func.sdc sdc/common.sdc)
$(STAMPS)/pdn.sha1: $(STAMPS)/scan.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/layer_rc.tcl flow/pdn.tcl)
$(STAMPS)/place.sha1: $(STAMPS)/pdn.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/layer_rc.tcl flow/global_place.tcl flow/place.tcl flow/macro_flops.tcl flow/scan_chains.tcl flow/share_ties.tcl flow/picture.tcl sdc/flow.sdc sdc/func.sdc sdc/common.sdc)
$(STAMPS)/cts.sha1: $(STAMPS)/place.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/layer_rc.tcl flow/cts.tcl flow/clock_arrival.tcl flow/clock_gates.tcl flow/clock_schedule.tcl flow/clock_fanout.tcl flow/clock_sizing.tcl sdc/flow.sdc sdc/func.sdc sdc/common.sdc)
$(STAMPS)/route.sha1: $(STAMPS)/cts.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/layer_rc.tcl flow/clock_rc.tcl flow/route.tcl flow/clock_trim.tcl flow/clock_pads.tcl flow/clock_arrival.tcl sdc/flow.sdc sdc/func.sdc sdc/common.sdc $(MACRO_DIODES))
$(STAMPS)/eco.sha1: $(STAMPS)/route.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/layer_rc.tcl flow/eco.tcl flow/eco_edit.tcl flow/clock_eco.tcl flow/clock_pads.tcl flow/clock_arrival.tcl sdc/flow.sdc sdc/func.sdc sdc/scan_shift.sdc sdc/common.sdc $(MACRO_DIODES))
$(STAMPS)/final.sha1: $(STAMPS)/eco.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/layer_rc.tcl flow/final.tcl flow/picture_final.tcl)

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
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

$(RESULTS)/6_cts.odb: $(STAMPS)/cts.sha1 | $(RESULTS)/5_place.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(RESULTS)/7_route.odb: $(STAMPS)/route.sha1 | $(RESULTS)/6_cts.odb
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# The GDS merges the routed DEF with the kit's cell and SRAM layouts, through the flow's KLayout
# scripts. The technology file names its LEFs relative to the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# The SRAM layouts hold bit-cell kit cells that are empty in the GDS by design.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# ECO
# A clock trim and two repair passes on the routed design, each on the sign-off command's own
# extraction of its input, the second repair pass in scan shift. The clock trim comes first, so
# that the repairs see its clocks. A step that finds nothing to change copies the database.
$(RESULTS)/7_3_eco.odb: $(STAMPS)/eco.sha1 | $(RESULTS)/7_route.odb
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=7_route --out build/signoff/clock_parasitics
	ECO_INPUT=7_route ECO_OUTPUT=7_1_clock CLOCK_PARASITICS=build/signoff/clock_parasitics/parasitics \
	    $(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(LOGS)/clock_eco.log
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=7_1_clock --out build/signoff/eco_parasitics_1
	ECO_PASS=1 ECO_INPUT=7_1_clock ECO_OUTPUT=7_2_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_1.log
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=7_2_eco --out build/signoff/eco_parasitics_2
	ECO_PASS=2 ECO_INPUT=7_2_eco ECO_OUTPUT=7_3_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_2.log

$(RESULTS)/8_final.gds: $(STAMPS)/final.sha1 | $(RESULTS)/7_3_eco.odb
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture_final.tcl 2>&1 | tee $(LOGS)/picture_final.log
	mkdir -p $(FLOW)/objects
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(FLOW)/objects/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(FLOW)/objects/klayout.lyt --reference-dir $(RESULTS) \
	    --lef-files $(FLOW)/objects/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=logrunner_rwc -rd in_def=$(RESULTS)/8_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW)/objects/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

# RELEASE 1.2 ECO
# The functional change of release 1.2 is made on release 1.1's final database. The RTL, testbench
# and model patches in eco/ are applied to copies under build/eco/src, so that the frozen sources
# and their database stay release 1.1's.
ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_FLOW    := $(ECO)/flow
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_STAMPS  := $(ECO_FLOW)/stamps
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco-sources eco-synth eco-compare eco-cones eco-bench eco-coverage eco-mutants

eco-sources:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

$(ECO_STAMPS)/synth.sha1: eco-sources
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,$@,$(ECO_RTL) flow/config.mk)

ECO_ORFS_DIRS := RESULTS_DIR=$(CURDIR)/$(ECO_FLOW)/results LOG_DIR=$(CURDIR)/$(ECO_FLOW)/logs \
                 REPORTS_DIR=$(CURDIR)/$(ECO_FLOW)/reports OBJECTS_DIR=$(CURDIR)/$(ECO_FLOW)/objects

eco-synth: $(ECO_FLOW)/results/1_synth.v

$(ECO_FLOW)/results/1_synth.v: $(ECO_STAMPS)/synth.sha1
	@mkdir -p $(ECO_FLOW)/results $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	rm -f $(ECO_FLOW)/results/1_*
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=8 $(ECO_ORFS_DIRS) \
	    VERILOG_FILES="$(ECO_RTL)" synth 2>&1 | tee $(ECO_FLOW)/logs/synth.log
	cp $(ECO_FLOW)/results/1_2_yosys.v $@

# The endpoints whose function the patch changes, from release 1.1's synthesis and the patched
# one, and their cones from the patched synthesis as commands on release 1.1's routed database.
# Both stop on a line they cannot read or an endpoint they cannot decide.
eco-compare: eco-synth
	python3 -B eco/compare_registers.py --base $(RESULTS)/1_synth.v --new $(ECO_FLOW)/results/1_synth.v \
	    --report $(ECO_FLOW)/reports/changed_registers.txt 2>&1 | tee $(ECO_FLOW)/logs/compare_registers.log

eco-cones: eco-compare
	python3 -B eco/cones.py --base $(RESULTS)/1_synth.v --new $(ECO_FLOW)/results/1_synth.v \
	    --routed $(RESULTS)/8_final.v --changed $(ECO_FLOW)/reports/changed_registers.txt \
	    --patch $(ECO_FLOW)/results/function_patch.tcl --report $(ECO_FLOW)/reports/function_patch.txt 2>&1 \
	    | tee $(ECO_FLOW)/logs/cones.log

# Bench, coverage and mutants of the patched RTL, testbench and model
ECO_CONFIG := signoff/logrunner_rwc_eco.toml

eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-coverage: eco-sources
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/eco_coverage

eco-mutants: eco-sources
	signoff run $(ECO_CONFIG) --only mutants -j 12 --out build/signoff/eco_mutants

# RELEASE 1.2 LAYOUT
# eco/function.tcl copies the changed registers' cones from the patch into release 1.1's final
# database, and the frozen clock ECO, repair passes and final stage then act on its result. The
# frozen scripts write under build/flow and build/signoff of the folder they run in, so they run
# in a work root of their own. Its flow, sdc, scripts, signoff, eco and tests are links to the
# checkout's, by absolute path since build/ may itself be a link, rtl is the patched copy, and
# build/eco leads back to the ECO folder. The pins are frozen, so the pin order is release 1.1's.
# The extractions run from the checkout, with the ECO's configuration.
ECO_ROOT     := $(ECO)/layout
ECO_RESULTS  := $(ECO_ROOT)/build/flow/results
ECO_LOGS     := build/flow/logs
ECO_PATCH    := $(ECO_FLOW)/results/function_patch.tcl
ECO_LAYOUT_STAMPS := $(ECO_FLOW)/stamps/layout
eco_extract   = signoff run $(ECO_CONFIG) --only parasitics -j 4 -D layout=$(1) --out $(ECO_ROOT)/build/signoff/$(2)
eco_spef      = SPEF_SLOW=build/signoff/$(1)/parasitics/slow_1p08V_125C.spef SPEF_FAST=build/signoff/$(1)/parasitics/fast_1p32V_m40C.spef

.PHONY: eco-layout eco-root
eco-layout: $(ECO_RESULTS)/8_final.gds

eco-root:
	mkdir -p $(addprefix $(ECO_ROOT)/build/flow/,results reports logs objects) $(ECO_ROOT)/build/signoff
	for link in flow sdc scripts signoff eco; do ln -sfn $(CURDIR)/$$link $(ECO_ROOT)/$$link; done
	ln -sfn $(CURDIR)/$(ECO_SRC)/rtl $(ECO_ROOT)/rtl
	ln -sfn $(CURDIR)/tests $(ECO_ROOT)/tests
	ln -sfn ../.. $(ECO_ROOT)/build/eco
	cp $(RESULTS)/pin_order.tcl $(ECO_RESULTS)/

$(ECO_LAYOUT_STAMPS)/function.sha1: final eco-cones FORCE
	@mkdir -p $(ECO_LAYOUT_STAMPS)
	$(call stamp,$@,$(STAMPS)/final.sha1 $(ECO_STAMPS)/synth.sha1 $(ECO_PATCH) eco/function.tcl flow/load.tcl flow/layer_rc.tcl flow/eco_edit.tcl sdc/flow.sdc sdc/func.sdc sdc/common.sdc)
$(ECO_LAYOUT_STAMPS)/eco.sha1: $(ECO_LAYOUT_STAMPS)/function.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/layer_rc.tcl flow/eco.tcl flow/eco_edit.tcl flow/clock_eco.tcl flow/clock_pads.tcl flow/clock_arrival.tcl flow/skew_schedule.tsv scripts/check_clocks.tcl sdc/flow.sdc sdc/func.sdc sdc/scan_shift.sdc sdc/common.sdc)
$(ECO_LAYOUT_STAMPS)/final.sha1: $(ECO_LAYOUT_STAMPS)/eco.sha1 FORCE
	$(call stamp,$@,$< flow/load.tcl flow/layer_rc.tcl flow/final.tcl flow/picture_final.tcl)

$(ECO_RESULTS)/7_route.odb: $(ECO_LAYOUT_STAMPS)/function.sha1
	$(MAKE) --no-print-directory eco-root
	cd $(ECO_ROOT) && ECO_BASE=$(CURDIR)/$(RESULTS)/8_final.odb ECO_PATCH=$(ECO_PATCH) \
	    $(OPENROAD) eco/function.tcl 2>&1 | tee $(ECO_LOGS)/function.log

# The clock check on the function route's extraction shows what the route moved, ahead of the
# clock ECO, so a miss there does not stop the stage. It must still reach its verdict.
$(ECO_RESULTS)/7_3_eco.odb: $(ECO_LAYOUT_STAMPS)/eco.sha1 | $(ECO_RESULTS)/7_route.odb
	$(call eco_extract,7_route,clock_parasitics)
	cd $(ECO_ROOT) && { ODB=build/flow/results/7_route.odb REPORT=build/flow/reports/route_clocks.rst $(call eco_spef,clock_parasitics) \
	    openroad -exit -no_splash -threads 4 scripts/check_clocks.tcl || true; } 2>&1 | tee $(ECO_LOGS)/route_clocks.log
	grep -Eq '^CHECK (PASSED|FAILED)' $(ECO_ROOT)/$(ECO_LOGS)/route_clocks.log
	cd $(ECO_ROOT) && ECO_INPUT=7_route ECO_OUTPUT=7_1_clock CLOCK_PARASITICS=build/signoff/clock_parasitics/parasitics \
	    $(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(ECO_LOGS)/clock_eco.log
	$(call eco_extract,7_1_clock,eco_parasitics_1)
	cd $(ECO_ROOT) && ECO_PASS=1 ECO_INPUT=7_1_clock ECO_OUTPUT=7_2_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco_1.log
	$(call eco_extract,7_2_eco,eco_parasitics_2)
	cd $(ECO_ROOT) && ECO_PASS=2 ECO_INPUT=7_2_eco ECO_OUTPUT=7_3_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco_2.log

# The base recipe of the final stage and the GDS runs in the work root, where the layer map finds
# its LEFs beside the ECO's DEF. Its inputs there are taken as made.
$(ECO_RESULTS)/8_final.gds: $(ECO_LAYOUT_STAMPS)/final.sha1 | $(ECO_RESULTS)/7_3_eco.odb
	$(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(CURDIR)/Makefile -B -o $(STAMPS)/final.sha1 -o $(RESULTS)/7_3_eco.odb \
	    $(RESULTS)/8_final.gds

# RELEASE 1.3
# Release 1.3 mends three faults of release 1.2. Its sources are release 1.2's with the patches of
# eco/rtl_1_3.patch and eco/bench_1_3.patch on top, under build/eco_1_3/src.
R13          := build/eco_1_3
R13_SRC      := $(R13)/src
R13_RTL      := $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(RTL))
# R13_MENDS= leaves the RTL mends out, so that the release 1.3 bench runs on release 1.2's RTL.
R13_MENDS    ?= eco/rtl_1_3.patch
R13_PATCHES  := $(ECO_PATCHES) $(R13_MENDS) $(wildcard eco/bench_1_3.patch)
R13_CONFIG   := signoff/logrunner_rwc_1_3.toml

.PHONY: eco13-sources eco13-bench eco13-coverage eco13-mutants eco13-fourstate

eco13-sources:
	rm -rf $(R13_SRC).new
	mkdir -p $(R13_SRC).new
	cp -r rtl tb model $(R13_SRC).new/
	for patch in $(R13_PATCHES); do patch -s -p1 -d $(R13_SRC).new < $$patch || exit 1; done
	rm -rf $(R13_SRC)
	mv $(R13_SRC).new $(R13_SRC)

eco13-bench: eco13-sources
	signoff run $(R13_CONFIG) --only lock,design,bench --out build/signoff/eco13_bench$(if $(R13_MENDS),,_release12)

eco13-coverage: eco13-sources
	signoff run $(R13_CONFIG) --only coverage --out build/signoff/eco13_coverage

eco13-mutants: eco13-sources
	signoff run $(R13_CONFIG) --only mutants -j 12 --out build/signoff/eco13_mutants

eco13-fourstate: eco13-sources
	bash scripts/fourstate_reset.sh $(CURDIR)/$(R13_SRC)/rtl

# RELEASE 1.3 LAYOUT
# The flow, synthesis to GDS, on release 1.3's RTL inside the frozen outline, floorplan and pin
# order. It runs in a work root of its own, whose rtl is a copy of the patched RTL and whose flow
# is a copy of the checkout's with eco/flow_1_3.patch applied (clock-gate taps, late port leaves
# and diodes at the SRAM pins). Its sdc, scripts, signoff, eco, tests and design.json are links to the checkout's, so the flow's own extractions read the base
# configuration there. build/eco_1_3 in the work root leads back to the release folder, so that
# release 1.3's configuration finds its files from there too. The stages redo on a change of
# content, as in the checkout.
R13_ROOT     := $(R13)/full
R13_RESULTS  := $(R13_ROOT)/build/flow/results
R13_FLOW_PATCH := eco/flow_1_3.patch

.PHONY: eco13-layout eco13-root
eco13-root: eco13-sources
	mkdir -p $(R13_ROOT)/build
	for link in sdc scripts signoff eco tests design.json; do ln -sfn $(CURDIR)/$$link $(R13_ROOT)/$$link; done
	ln -sfn ../.. $(R13_ROOT)/build/eco_1_3
	rm -rf $(R13_ROOT)/rtl.new $(R13_ROOT)/flow.new
	cp -r $(R13_SRC)/rtl $(R13_ROOT)/rtl.new
	mkdir -p $(R13_ROOT)/flow.new
	cp -r flow $(R13_ROOT)/flow.new/
	patch -s -p1 -d $(R13_ROOT)/flow.new < $(R13_FLOW_PATCH)
	rm -rf $(R13_ROOT)/rtl $(R13_ROOT)/flow
	mv $(R13_ROOT)/rtl.new $(R13_ROOT)/rtl
	mv $(R13_ROOT)/flow.new/flow $(R13_ROOT)/flow
	rmdir $(R13_ROOT)/flow.new

eco13-layout: eco13-root
	$(MAKE) --no-print-directory -C $(R13_ROOT) -f $(CURDIR)/Makefile final

# WIRE RC FIT
# The estimates' wire RC is fitted to the sign-off extraction of the routed layout, which the ECO
# target writes. RC_FIT_SOURCE can name another build folder that holds both. layer-rc-check
# compares the estimates of the platform values and of the fit with the extraction.
export RC_FIT_SOURCE ?= build
rc_check = RC_CHECK_TAG=$(1) RC_CHECK_STAGE=$(2) RC_CHECK_PARASITICS=$(3) $(4) \
    openroad -exit -no_splash -threads 4 scripts/layer_rc_check.tcl 2>&1 | tee build/rc_fit/logs/$(1).log

.PHONY: layer-rc layer-rc-check
layer-rc:
	@mkdir -p build/rc_fit/logs
	openroad -exit -no_splash -threads 4 scripts/layer_rc_fit.tcl 2>&1 | tee build/rc_fit/logs/wires.log
	$(call rc_check,pl_platform_gr,7_global_route,placement)
	$(PYTHON_EXE) scripts/layer_rc_fit.py fit

layer-rc-check:
	@mkdir -p build/rc_fit/logs
	$(call rc_check,ref_func,7_route,spef)
	$(call rc_check,gr_platform_func,7_global_route,global_routing)
	$(call rc_check,gr_fitted_func,7_global_route,global_routing,RC_CHECK_RC=flow/layer_rc.tcl)
	$(call rc_check,pl_fitted_gr,7_global_route,placement,RC_CHECK_RC=flow/layer_rc.tcl)
	$(call rc_check,pl_platform_place,5_place,placement)
	$(call rc_check,pl_fitted_place,5_place,placement,RC_CHECK_RC=flow/layer_rc.tcl)
	$(PYTHON_EXE) scripts/layer_rc_fit.py compare gr_platform_func gr_fitted_func pl_platform_gr pl_fitted_gr \
	    pl_platform_place pl_fitted_place | tee build/rc_fit/compare.txt
	$(PYTHON_EXE) scripts/layer_rc_fit.py slacks gr_platform_func gr_fitted_func pl_platform_gr pl_fitted_gr \
	    | tee build/rc_fit/slacks.txt

# HAND-OFF VIEWS
# The views are built ahead of the sign-off run, whose rebuilt check compares build/handoff/ with
# the copies committed in views/: the LEF, the three Liberty views and the pin order, each with a
# first line naming make views. The SPEF and the Liberty views rest on the sign-off command's own
# extraction of the final layout, run into a folder of its own because a whole run empties its
# folder first.
HANDOFF          := build/handoff
VIEWS_PARASITICS := build/signoff/views_parasitics
VIEWS_OPENROAD   := VIEWS_PARASITICS=$(VIEWS_PARASITICS)/parasitics openroad -exit -no_splash -threads 4

.PHONY: compare-views handoff-schedule

views: $(RESULTS)/8_final.gds
	@mkdir -p $(LOGS) $(HANDOFF)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j 4 --out $(VIEWS_PARASITICS)
	CORNER=slow $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_slow.log
	CORNER=typ $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_typ.log
	CORNER=fast $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_fast.log
	cp $(RESULTS)/8_final.gds $(HANDOFF)/logrunner_rwc.gds
	cp $(RESULTS)/8_final.v $(HANDOFF)/logrunner_rwc.v
	cp $(RESULTS)/8_final_power.v $(HANDOFF)/logrunner_rwc_power.v
	cp $(VIEWS_PARASITICS)/parasitics/slow_1p08V_125C.spef $(VIEWS_PARASITICS)/parasitics/typ_1p20V_25C.spef \
	    $(VIEWS_PARASITICS)/parasitics/fast_1p32V_m40C.spef $(HANDOFF)/
	{ echo "# logrunner_rwc pin order from the floorplan stage, collected by make views"; \
	    cat $(RESULTS)/pin_order.tcl; } > $(HANDOFF)/pin_order.tcl
	cp sdc/common.sdc sdc/func.sdc sdc/scan_shift.sdc flow/skew_schedule.tsv $(HANDOFF)/

# check-clocks writes the schedule with the arrivals achieved on the sign-off extraction, so the
# report joins the hand-off after the sign-off run.
handoff-schedule:
	cp $(REPORTS)/skew_schedule.rst $(HANDOFF)/

# The views against each other and against timing on the final layout, at every corner.
compare-views:
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/compare_views.py 2>&1 | tee $(LOGS)/compare_views.log

# CONGESTION MAPS
# Routing usage per layer on the route stage's global routes, drawn in a window under Xvfb
# (Debian package xvfb), outside CI.
.PHONY: congestion
congestion: $(RESULTS)/7_route.odb
	@mkdir -p $(LOGS)
	xvfb-run -a -s "-screen 0 1600x1000x24" openroad -gui -no_splash -threads 8 flow/picture_congestion.tcl 2>&1 \
	    | tee $(LOGS)/congestion.log

# POWER BREAKDOWN
# Where the power of a sign-off run goes, by group, clock domain, unit and clock-tree structure,
# from the files that its power check read. POWER_RUN and POWER_REPORT name another run and report.
POWER_RUN    ?= build/signoff/logrunner_rwc
POWER_REPORT ?= build/signoff/power_breakdown.txt
POWER_FACTS  := $(basename $(POWER_REPORT)).facts

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	POWER_RUN=$(POWER_RUN) POWER_FACTS=$(POWER_FACTS) openroad -exit -no_splash -threads 4 scripts/power_breakdown.tcl 2>&1 \
	    | tee $(basename $(POWER_REPORT)).log
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --facts $(POWER_FACTS) --out $(POWER_REPORT)

# CHECKS
check-floorplan: $(RESULTS)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Each reads the database or GDS that the sign-off configuration names, or the one that ODB or GDS
# names, and fails when it is missing.
.PHONY: check-clocks check-hold-buffers check-topmetal2 check-macro-antennas check-macro-antennas-test

check-clocks:
	@mkdir -p $(LOGS)
	openroad -exit -no_splash -threads 4 scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/check_clocks.log

check-hold-buffers:
	@mkdir -p $(LOGS)
	openroad -exit -no_splash scripts/check_hold_buffers.tcl 2>&1 | tee $(LOGS)/check_hold_buffers.log

check-topmetal2:
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/check_topmetal2.py 2>&1 | tee $(LOGS)/check_topmetal2.log

# Antennas on the GDS with a driver or diode counted only from the metal that joins it, which sees
# the nets into the SRAMs (over half an hour on the full layout). The test runs it on one SRAM with
# and without a long Metal2 wire on an address pin, and wants a miss only with the wire.
check-macro-antennas:
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/check_macro_antennas.py 2>&1 | tee $(LOGS)/check_macro_antennas.log

ANTENNA_TEST := build/antenna_test
check-macro-antennas-test:
	@mkdir -p $(ANTENNA_TEST)
	$(PYTHON_EXE) tests/antenna_bad_input.py $(ANTENNA_TEST)/wire.gds
	WIRE=0 $(PYTHON_EXE) tests/antenna_bad_input.py $(ANTENNA_TEST)/alone.gds
	GDS=$(ANTENNA_TEST)/alone.gds TOP=antenna_test OUT=$(ANTENNA_TEST)/alone $(PYTHON_EXE) scripts/check_macro_antennas.py \
	    2>&1 | tee $(ANTENNA_TEST)/alone.log
	! GDS=$(ANTENNA_TEST)/wire.gds TOP=antenna_test OUT=$(ANTENNA_TEST)/wire $(PYTHON_EXE) scripts/check_macro_antennas.py \
	    2>&1 | tee $(ANTENNA_TEST)/wire.log
	grep -q "Ant.b_Metal2 first, cumulative ratio 329" $(ANTENNA_TEST)/wire.log

SIGNOFF_CONFIG ?= signoff/logrunner_rwc.toml

early: $(RESULTS)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/5_place.odb

# FUNCTION
# Each signoff run gets its own folder, because a run empties the folder it writes to.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 12 --out build/signoff/mutants

.PHONY: coverage
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

fourstate:
	bash scripts/fourstate_reset.sh

# SCAN SHIFT
NETLIST ?= $(RESULTS)/8_final.v

.PHONY: scan-shift
scan-shift:
	bash scripts/scan_shift.sh $(NETLIST)

# CONTINUOUS INTEGRATION
# Bench, mutants and coverage of release 1.1 and of the release 1.2 and 1.3 patches, the four-state
# reset run, the flow through placement with its floorplan and scan-chain check, and the early
# constraint check on the placed database. Every check runs even after one has failed, and the last
# line counts them.
CI_CHECKS := bench mutants coverage eco-bench eco-mutants eco-coverage eco13-bench eco13-mutants eco13-coverage \
             fourstate eco13-fourstate check-macro-antennas-test check-floorplan early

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

# SIGN-OFF
# The flow to GDS, the sign-off command over every check in both modes, and the project's own
# checks of what the command does not measure, the clock check on the command's extraction, and
# the power breakdown of the command's power check. It runs outside CI. Every part runs even after
# one has failed, and the last line counts the failures.
SIGNOFF_OWN := check-floorplan check-clocks check-hold-buffers check-topmetal2 check-macro-antennas scan-shift fourstate handoff-schedule compare-views power-breakdown

# Release 1.2 is judged by its own configuration in the same run. The ECO stage starts once release
# 1.1's final database is written and runs beside release 1.1's sign-off. Its views and own checks
# run in the ECO's work root, where build/flow holds the ECO's layout and make is kept from
# remaking release 1.1's stages.
ECO_OWN  := check-clocks check-hold-buffers check-topmetal2 check-macro-antennas scan-shift fourstate handoff-schedule compare-views power-breakdown
ECO_MAKE  = $(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(CURDIR)/Makefile -o $(RESULTS)/8_final.gds \
            -o $(RESULTS)/5_place.odb SIGNOFF_CONFIG=$(ECO_CONFIG)
ECO_SPEF := $(CURDIR)/build/signoff/logrunner_rwc_eco/parasitics

.PHONY: eco-views eco-signoff

eco-views: eco-layout
	$(ECO_MAKE) views

eco-signoff: eco-views
	@mkdir -p build/signoff; failed=0; \
	signoff run $(ECO_CONFIG) -j 12 --record --out build/signoff/logrunner_rwc_eco 2>&1 | tee build/signoff/signoff_eco.log \
	    || { failed=$$((failed + 1)); echo "SIGN-OFF FAILED: ECO signoff run"; }; \
	export SPEF_SLOW=$(ECO_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(ECO_SPEF)/fast_1p32V_m40C.spef; \
	export POWER_RUN=$(CURDIR)/build/signoff/logrunner_rwc_eco; \
	for check in $(ECO_OWN); do \
	    $(ECO_MAKE) $$check || { failed=$$((failed + 1)); echo "SIGN-OFF FAILED: ECO $$check"; }; \
	done; \
	echo "ECO sign-off: $$failed parts failed"; \
	[ $$failed -eq 0 ]

# Release 1.3 the same way, in its own work root and with its own configuration.
R13_MAKE  = $(MAKE) --no-print-directory -C $(R13_ROOT) -f $(CURDIR)/Makefile -o $(RESULTS)/8_final.gds \
            -o $(RESULTS)/5_place.odb SIGNOFF_CONFIG=$(R13_CONFIG)
R13_SPEF := $(CURDIR)/build/signoff/logrunner_rwc_1_3/parasitics

.PHONY: eco13-views eco13-signoff

eco13-views: eco13-layout
	$(R13_MAKE) views

eco13-signoff: eco13-views
	@mkdir -p build/signoff; failed=0; \
	signoff run $(R13_CONFIG) -j 12 --record --out build/signoff/logrunner_rwc_1_3 2>&1 | tee build/signoff/signoff_1_3.log \
	    || { failed=$$((failed + 1)); echo "SIGN-OFF FAILED: release 1.3 signoff run"; }; \
	export SPEF_SLOW=$(R13_SPEF)/slow_1p08V_125C.spef SPEF_FAST=$(R13_SPEF)/fast_1p32V_m40C.spef; \
	export POWER_RUN=$(CURDIR)/build/signoff/logrunner_rwc_1_3; \
	for check in $(ECO_OWN); do \
	    $(R13_MAKE) $$check || { failed=$$((failed + 1)); echo "SIGN-OFF FAILED: release 1.3 $$check"; }; \
	done; \
	echo "release 1.3 sign-off: $$failed parts failed"; \
	[ $$failed -eq 0 ]

# Setup and hold of the paths that the patch changed, on release 1.1's layout and on the ECO's, each
# with its own sign-off extraction, for the run record after make signoff.
ECO_PATHS := $(ECO)/paths
changed_paths = ODB=$(1) SPEF_SLOW=$(2)/slow_1p08V_125C.spef SPEF_FAST=$(2)/fast_1p32V_m40C.spef \
    CHANGED=$(ECO_FLOW)/reports/changed_registers.txt REPORT=$(ECO_PATHS)/$(3).txt \
    openroad -exit -no_splash -threads 4 eco/changed_paths.tcl 2>&1 | tee $(ECO_PATHS)/$(3).log

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_PATHS)
	$(call changed_paths,$(RESULTS)/8_final.odb,build/signoff/logrunner_rwc/parasitics,release11)
	$(call changed_paths,$(ECO_RESULTS)/8_final.odb,build/signoff/logrunner_rwc_eco/parasitics,release12)

# Nets whose wiring the ECO changed, by class, and the new cells on the layout, for the same record.
# Highlights are drawn only in a session with a window, hence openroad -gui under Xvfb.
.PHONY: eco-moved eco-picture
eco-moved:
	@mkdir -p $(ECO_PATHS)
	python3 eco/moved_nets.py $(RESULTS)/8_final.def $(ECO_RESULTS)/8_final.def | tee $(ECO_PATHS)/moved_nets.txt

# The committed Liberty views of both releases, arc by arc.
.PHONY: eco-liberty
eco-liberty:
	@mkdir -p $(ECO_PATHS)
	for corner in slow typ fast; do \
	    echo "corner $$corner"; \
	    python3 eco/compare_liberty.py views/logrunner_rwc_$$corner.lib views/eco/logrunner_rwc_$$corner.lib || exit 1; \
	done | tee $(ECO_PATHS)/liberty.txt

# Release 1.2's and release 1.3's committed Liberty views, arc by arc.
.PHONY: eco13-liberty
eco13-liberty:
	@mkdir -p $(R13)/paths
	for corner in slow typ fast; do \
	    echo "corner $$corner"; \
	    python3 eco/compare_liberty.py views/eco/logrunner_rwc_$$corner.lib views/release_1_3/logrunner_rwc_$$corner.lib || exit 1; \
	done | tee $(R13)/paths/liberty.txt

eco-picture:
	@mkdir -p $(ECO_PATHS)
	ODB=$(ECO_RESULTS)/8_final.odb BASE=$(RESULTS)/8_final.odb PICTURE=$(CURDIR)/$(ECO_PATHS)/patch.png xvfb-run -a -s "-screen 0 1600x1000x24" \
	    openroad -gui -no_splash -threads 4 eco/picture_patch.tcl 2>&1 | tee $(ECO_PATHS)/picture.log

signoff: final
	@mkdir -p build/signoff; failed=0; \
	{ $(MAKE) --no-print-directory eco-layout && $(MAKE) --no-print-directory eco13-layout; } > build/signoff/eco_layout.log 2>&1 & eco_layout=$$!; \
	$(MAKE) --no-print-directory views || { failed=$$((failed + 1)); echo "SIGN-OFF FAILED: views"; }; \
	signoff run $(SIGNOFF_CONFIG) -j 12 --record --out build/signoff/logrunner_rwc 2>&1 | tee build/signoff/signoff.log \
	    || { failed=$$((failed + 1)); echo "SIGN-OFF FAILED: signoff run"; }; \
	export SPEF_SLOW=build/signoff/logrunner_rwc/parasitics/slow_1p08V_125C.spef; \
	export SPEF_FAST=build/signoff/logrunner_rwc/parasitics/fast_1p32V_m40C.spef; \
	for check in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "SIGN-OFF FAILED: $$check"; }; \
	done; \
	wait $$eco_layout || { failed=$$((failed + 1)); echo "SIGN-OFF FAILED: eco-layout (build/signoff/eco_layout.log)"; }; \
	unset SPEF_SLOW SPEF_FAST; \
	$(MAKE) --no-print-directory eco-signoff || { failed=$$((failed + 1)); echo "SIGN-OFF FAILED: eco-signoff"; }; \
	$(MAKE) --no-print-directory eco13-signoff || { failed=$$((failed + 1)); echo "SIGN-OFF FAILED: eco13-signoff"; }; \
	echo "sign-off: $$failed parts failed"; \
	[ $$failed -eq 0 ]
