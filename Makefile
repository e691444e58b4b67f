# Bolero-SPT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8
# Detailed routing takes most of the run and scales with threads. Both
# counts are pinned, because the tools repeat exactly only at a fixed count.
ROUTE_CORES ?= 14
BUILD ?= build/flow
RESULTS := $(BUILD)/results/asap7/bolero_spt/base
STAMPS := $(BUILD)/stamps
CONFIG := flow/config.mk

include $(CONFIG)

# The flow leaves the test controls free, but sign-off, our own checks and the
# views must read the SDC with its case analysis, so this setting stays in the
# flow's own make.
unexport FLOW_TEST_FREE

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# It runs its stages one at a time: its do- targets name no order among
# themselves, and make signoff runs with -j2.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
       WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Stage inputs by content
# A stamp is rewritten only when the digest of its inputs changes, so a stage
# restarts only when something that it reads has changed. Comment lines of
# the settings, hooks and constraints do not count. Each stage reads the
# lines of the configuration under its own heading, and synthesis reads those
# above it as well.
code_lines = { grep -hv '^[[:space:]]*\#' $(1) || true; }
config_lines = sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' $(CONFIG) | { grep -v '^\#' || true; }
SYNTH_INPUTS = $(VERILOG_FILES)
SDC_INPUTS = $(SDC_FILE)
FLOORPLAN_INPUTS = flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/clock_root.tcl flow/pdn.tcl flow/layer_rc.tcl
PLACE_INPUTS = flow/place_fanout.tcl flow/place_global.tcl flow/regions.tcl flow/scan_stitch.tcl flow/clock_root.tcl flow/place_finish.tcl
CTS_INPUTS = flow/cts_prepare.tcl flow/clock_tree.tcl flow/clock_tree_procs.tcl flow/clock_tree_arrivals.tcl flow/cts_finish.tcl flow/scan_reorder.tcl $(SDC_FILE)
ROUTE_INPUTS = $(wildcard flow/route_*.tcl)
ECO_INPUTS = flow/net_names.tcl flow/eco_procs.tcl flow/eco_repair.tcl flow/eco_route.tcl
FINISH_INPUTS = flow/finish_touchup.tcl flow/touchup.tcl eco/common.tcl eco/extract.tcl flow/eco_procs.tcl flow/keep_wires.tcl flow/layer_rc.tcl constraints/func.sdc constraints/func_test.sdc
ECO900_INPUTS = eco/common.tcl eco/round*.tcl eco/extract.tcl flow/eco_procs.tcl flow/keep_wires.tcl flow/layer_rc.tcl constraints/func.sdc constraints/func_test.sdc
ECO900_ROUTE_INPUTS = eco/route.tcl eco/route.sh eco/route_check.tcl

$(STAMPS)/synth: FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(SYNTH_INPUTS); $(call config_lines,Design,Floorplan); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/constraints: FORCE
	@mkdir -p $(STAMPS)
	@$(call code_lines,$(SDC_INPUTS)) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/floorplan: FORCE
	@mkdir -p $(STAMPS)
	@{ $(call code_lines,$(FLOORPLAN_INPUTS)); $(call config_lines,Floorplan,Placement); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/place: FORCE
	@mkdir -p $(STAMPS)
	@{ $(call code_lines,$(PLACE_INPUTS)); $(call config_lines,Placement,Clock tree); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/cts: FORCE
	@mkdir -p $(STAMPS)
	@{ $(call code_lines,$(CTS_INPUTS)); $(call config_lines,Clock tree,Routing); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/route: FORCE
	@mkdir -p $(STAMPS)
	@{ $(call code_lines,$(ROUTE_INPUTS) /dev/null); $(call config_lines,Routing,Finishing); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/eco: FORCE
	@mkdir -p $(STAMPS)
	@$(call code_lines,$(ECO_INPUTS)) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/finish: FORCE
	@mkdir -p $(STAMPS)
	@{ $(call code_lines,$(FINISH_INPUTS)); $(call config_lines,Finishing,End); } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/eco900: FORCE
	@mkdir -p $(STAMPS)
	@$(call code_lines,$(ECO900_INPUTS)) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STAMPS)/eco900_route: FORCE
	@mkdir -p $(STAMPS)
	@$(call code_lines,$(ECO900_ROUTE_INPUTS)) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE

# Stages
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/constraints
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-floorplan

# Placement stops after global placement for CI, and the resizer and
# detailed placement continue from that database.
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route
	$(ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database: the repair (flow/eco_repair.tcl), then
# the detailed route of the changed nets in a session of its own
# (flow/eco_route.tcl), which writes 5_route.odb for the finishing stages.
$(RESULTS)/5_4_eco_repair.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco
	rm -f $@
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair
	test -s $@

$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco_repair.odb
	rm -f $@
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	test -s $@
	$(ORFS) do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/finish
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

.PHONY: synth floorplan global-place place cts grt route finish gds
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Checks
.PHONY: check-floorplan early
check-floorplan: $(RESULTS)/3_3_place_gp.odb
	PLACED_DB=$< openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/bolero_spt.toml --early $<

# The bench with NUM_ENGINES set to 7, which the sign-off bench cannot set
.PHONY: engines7
engines7:
	scripts/engines7.sh $(CURDIR)/rtl build/engines7

# Rounds of the 900 MHz timing ECO
# Rules name them in their prerequisites, which make expands as it reads.
ECO900_ROUNDS := 1
ECO900_LAST := $(lastword $(ECO900_ROUNDS))
ECO900_SPEF_DIR ?=
eco900_dir = $(BUILD)/results/asap7/bolero_spt/eco900_$(1)
ECO900 := $(call eco900_dir,$(ECO900_LAST))

# Sign-off
# From a clean checkout this builds both grades to GDS and signs each off as
# soon as its GDS is there, so that the base's sign-off runs while the 900
# MHz round is made. Each grade runs the signoff command on its
# configuration and then our own checks on its database, whatever the
# command says. The 900 MHz grade first compares the cap in its
# configuration with 3% of the base that its round started from, and its
# result counts whatever the others say. Both record their figures in runs/signoff.csv, whose rows
# name the configuration. A release runs with SIGNOFF_FLAGS=--release, which
# the command does not take together with --record, so that run compares its
# figures with the recorded ones.
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_FLAGS ?= --record
.PHONY: signoff signoff-base signoff-900
signoff:
	$(MAKE) -k -j2 SIGNOFF_JOBS=7 signoff-base signoff-900

# One grade alone
signoff-base: $(RESULTS)/6_final.gds
	signoff run signoff/bolero_spt.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > build/signoff.log 2>&1; \
	    status=$$?; tail -n 40 build/signoff.log; \
	    scripts/own_checks.sh $(RESULTS) bolero_spt; own=$$?; \
	    test $$status = 0 && test $$own = 0

signoff-900: $(ECO900)/6_final.gds
	python3 scripts/eco900_limits.py --check --base-count $(ECO900)/6_0_edit.base; limits=$$?; \
	    signoff run signoff/bolero_spt_900.toml -D round=eco900_$(ECO900_LAST) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	    > build/signoff_900.log 2>&1; status=$$?; tail -n 40 build/signoff_900.log; \
	    scripts/own_checks.sh $(ECO900) bolero_spt_900; own=$$?; \
	    test $$limits = 0 && test $$status = 0 && test $$own = 0

# Timing ECO to 900 MHz
# Each round works on a copy of the database before it (round 1 on the routed
# base), in a flow variant of its own, where it is finished and streamed. The
# base is never written. Only the nets of new, larger or moved cells are
# routed again, around every standing wire, and the flow's final report
# reads the routed database as it is. Round 1 reads our own extraction of
# its start (eco/extract.tcl) unless ECO900_SPEF_DIR names sign-off's for the
# same database; the route always extracts its own, after writing its
# database.

# Round N: copy, edits, route of the changed nets, final report and GDS. The
# route and its rule check run in sessions of their own (eco/route.sh).
define eco900_round
$(call eco900_dir,$(1))/6_0_start.odb: $(2)
	mkdir -p $$(@D)
	cp $$< $$@

# Our own extraction of the round's start, in a session that writes no
# database (eco/extract.tcl), unless sign-off's SPEF is given
$(call eco900_dir,$(1))/6_0_start.spef: $(call eco900_dir,$(1))/6_0_start.odb $(STAMPS)/eco900
	rm -f $$@
	mkdir -p $(BUILD)/logs/asap7/bolero_spt/eco900_$(1)
	ECO_IN=$$< ECO_SPEF=$$@ openroad -exit -no_init -no_splash -threads $(NUM_CORES) eco/extract.tcl \
	    > $(BUILD)/logs/asap7/bolero_spt/eco900_$(1)/6_0_extract.log 2>&1
	test -s $$@

$(call eco900_dir,$(1))/6_0_edit.odb: $(call eco900_dir,$(1))/6_0_start.odb $(STAMPS)/eco900 $(3) \
	    $(if $(4),,$(call eco900_dir,$(1))/6_0_start.spef)
	rm -f $$@
	mkdir -p $(BUILD)/logs/asap7/bolero_spt/eco900_$(1)
	ECO_IN=$$< ECO_OUT=$$@ ECO_SPEF_DIR=$(4) ECO_SPEF=$(if $(4),,$(call eco900_dir,$(1))/6_0_start.spef) \
	    ECO_CHANGED_BEFORE=$(if $(3),$$$$(cat $(3)),0) ECO_BASE_COUNT=$(if $(3),$$$$(cat $(3:.changed=.base)),0) \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) eco/round$(1).tcl \
	    > $(BUILD)/logs/asap7/bolero_spt/eco900_$(1)/6_0_edit.log 2>&1; \
	    status=$$$$?; grep '^ECO' $(BUILD)/logs/asap7/bolero_spt/eco900_$(1)/6_0_edit.log; test $$$$status = 0
	test -s $$@

$(call eco900_dir,$(1))/6_0_edit.changed $(call eco900_dir,$(1))/6_0_edit.base: $(call eco900_dir,$(1))/6_0_edit.odb
	test -s $$@

$(call eco900_dir,$(1))/6_0_round.odb: $(call eco900_dir,$(1))/6_0_edit.odb $(STAMPS)/eco900_route
	rm -f $$@
	eco/route.sh $$< $$@ $(ROUTE_CORES) $(BUILD)/logs/asap7/bolero_spt/eco900_$(1)
	test -s $$@

$(call eco900_dir,$(1))/6_1_fill.odb: $(call eco900_dir,$(1))/6_0_round.odb
	cp $$< $$@
	cp $(call eco900_dir,$(1))/6_0_round.sdc $(call eco900_dir,$(1))/6_1_fill.sdc
	cp $(call eco900_dir,$(1))/6_0_round.sdc $(call eco900_dir,$(1))/6_final.sdc

$(call eco900_dir,$(1))/6_final.odb: $(call eco900_dir,$(1))/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco900_$(1) do-6_report

$(call eco900_dir,$(1))/6_final.gds: $(call eco900_dir,$(1))/6_final.odb
	$(ORFS) FLOW_VARIANT=eco900_$(1) do-gds
endef

$(eval $(call eco900_round,1,$(RESULTS)/6_final.odb,,$(ECO900_SPEF_DIR)))

# Paths of the routed base at 1.111 ns, sorted by cause, on sign-off's
# parasitics of the base
ECO900_PATHS := build/eco900_paths
.PHONY: eco900-paths
eco900-paths: $(RESULTS)/6_final.odb
	mkdir -p $(ECO900_PATHS)
	PATHS_DB=$< PATHS_SPEF=build/signoff/bolero_spt/parasitics/SS.spef CORNER=slow \
	    PATHS_OUT=$(ECO900_PATHS)/ss_setup.tsv openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	    scripts/eco900_paths.tcl > $(ECO900_PATHS)/ss_setup.log 2>&1
	PATHS_DB=$< PATHS_SPEF=build/signoff/bolero_spt/parasitics/FF.spef CORNER=fast \
	    PATHS_OUT=$(ECO900_PATHS)/ff_hold.tsv openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	    scripts/eco900_paths.tcl > $(ECO900_PATHS)/ff_hold.log 2>&1
	python3 scripts/eco900_paths.py $(ECO900_PATHS)/ss_setup.rpt
	python3 scripts/eco900_paths.py $(ECO900_PATHS)/ff_hold.rpt

# The rounds' own checks on bad input, with one driven net taken out of
# sign-off's SS parasitics of the base
ECO900_SELFTEST := build/eco900_selftest
.PHONY: eco900-selftest
eco900-selftest: $(RESULTS)/6_final.odb
	mkdir -p $(ECO900_SELFTEST)
	awk '/^\*D_NET/ { count++ } count == 1000 && /^\*D_NET/ { drop = 1 } \
	    drop && /^\*END/ { drop = 0; next } !drop' build/signoff/bolero_spt/parasitics/SS.spef \
	    > $(ECO900_SELFTEST)/SS.spef
	ECO_IN=$< ECO_SPEF_DIR=$(ECO900_SELFTEST) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	    eco/selftest.tcl > $(ECO900_SELFTEST)/selftest.log 2>&1; status=$$?; \
	    grep '^selftest' $(ECO900_SELFTEST)/selftest.log; test $$status = 0

.PHONY: eco900
eco900: $(ECO900)/6_final.gds

# Hand-off views
# GDS, netlist, SPEF and SDCs of each grade's final database, and a Liberty
# view for each corner, each written in a session of its own. Both grades'
# functional SDCs are the same file, which takes its period from
# CORE_PERIOD_PS, so each view's copy sets it first.
VIEWS := build/views
define grade_views
	mkdir -p $(VIEWS)/$(2)
	cp $(1)/6_final.gds $(VIEWS)/$(2)/bolero_spt.gds
	cp $(1)/6_final.v $(VIEWS)/$(2)/bolero_spt.v
	cp $(1)/6_final.spef $(VIEWS)/$(2)/bolero_spt.spef
	{ echo "set ::env(CORE_PERIOD_PS) $(3)"; cat constraints/func.sdc constraints/func_test.sdc; } \
	    > $(VIEWS)/$(2)/bolero_spt_func.sdc
	cp constraints/shift.sdc $(VIEWS)/$(2)/bolero_spt_shift.sdc
	for corner in slow fast; do \
	    CORNER=$$corner FINAL_DB=$(1)/6_final.odb FINAL_SPEF=$(1)/6_final.spef \
	    VIEWS_DIR=$(VIEWS)/$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CORE_PERIOD_PS=$(3) \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/write_views.tcl \
	        > $(VIEWS)/$(2)/views_$$corner.log 2>&1 || exit 1; \
	done
endef

.PHONY: views
views: $(RESULTS)/6_final.gds $(ECO900)/6_final.gds
	$(call grade_views,$(RESULTS),870mhz,1149)
	$(call grade_views,$(ECO900),900mhz,1111)
	ls -l $(VIEWS)/*

# Layout picture for the records
.PHONY: picture
picture: $(RESULTS)/6_final.odb
	IMAGE_DB=$< IMAGE_PNG=runs/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash scripts/layout_picture.tcl

.PHONY: clean
clean:
	rm -rf $(BUILD)

# Continuous integration
-include ci.mk

# Murphi models, outside CI
-include model/model.mk
