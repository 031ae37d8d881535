# ----------------------------------------------------------------------------
# Makefile    Sampler build, flow stages and checks
# ----------------------------------------------------------------------------

PROJECT      := $(CURDIR)
BUILD        := $(PROJECT)/build
FLOW_WORK    := $(BUILD)/flow
PLATFORM_DIR := $(FLOW_WORK)/platform/ihp-sg13g2
LANE         := $(FLOW_WORK)/sampler_lane
NUM_CORES    ?= 6
TOP_THREADS  ?= 8
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk

export TMPDIR       := /tmp
export PROJECT PLATFORM_DIR NUM_CORES

.DELETE_ON_ERROR:
.PHONY: all kit lane-synth lane-place ci-flow early check-floorplan check-floorplan-bad FORCE

all: lane-place

# ============================================================================
# Content stamps
# ============================================================================
#
# A stage reruns when the checksum of its inputs changes, never on a date.
# Each stamp holds the checksums of its files and of the previous stamp, so
# a change ripples down exactly as far as the stages that read it.

define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# ============================================================================
# Kit set-up
# ============================================================================

KIT_FILES := flow/kit/cells.tcl flow/kit/make_platform.tcl

$(FLOW_WORK)/kit.sum: FORCE
	$(call stamp,$(KIT_FILES))

$(PLATFORM_DIR)/config.mk: $(FLOW_WORK)/kit.sum
	tclsh flow/kit/make_platform.tcl $(FLOW_HOME)/platforms/ihp-sg13g2 $(PLATFORM_DIR)

kit: $(PLATFORM_DIR)/config.mk

# ============================================================================
# Lane synthesis
# ============================================================================

LANE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/sampler_lane.json"))["files"]))')

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys)

LANE_ORFS    = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/sampler_lane/config.mk LANE_RTL="$(abspath $(LANE_RTL))"
LANE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/sampler_lane/base

$(LANE)/1_synth.sum: $(FLOW_WORK)/kit.sum FORCE
	$(call stamp,$(LANE_RTL) flow/sampler_lane/config.mk $(FLOW_WORK)/kit.sum)

$(LANE)/1_synth.odb: $(LANE)/1_synth.sum | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(LANE)/logs
	@start=$$(date +%s); \
	{ $(LANE_ORFS) clean_synth && $(LANE_ORFS) synth; } > $(LANE)/logs/1_synth.log 2>&1 || \
	  { tail -20 $(LANE)/logs/1_synth.log; exit 1; }; \
	echo "1_synth: $$(( $$(date +%s) - start )) s" | tee -a $(LANE)/times.txt
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE)/1_synth.v
	cp $(LANE_RESULTS)/1_synth.odb $@

lane-synth: $(LANE)/1_synth.odb

# ============================================================================
# Lane stages after synthesis
# ============================================================================
#
# Each stage is one openroad session that reads the previous database and
# writes its own, N_stage.odb in $(LANE).

OPENROAD    = openroad -no_init -exit -threads $(NUM_CORES)
LANE_COMMON = flow/common/load.tcl flow/common/scan.tcl flow/kit/cells.tcl \
              flow/kit/layer_rc_lane.tcl flow/kit/corner_rc.tcl \
              flow/sampler_lane/settings.tcl constraints/sampler_lane.sdc

# stage, previous stage, script
define lane_stage
$(LANE)/$(1).sum: $(LANE)/$(2).sum FORCE
	$$(call stamp,flow/sampler_lane/$(3).tcl $(LANE_COMMON) $(LANE)/$(2).sum)

$(LANE)/$(1).odb: $(LANE)/$(1).sum | $(LANE)/$(2).odb
	@mkdir -p $(LANE)/logs
	@start=$$$$(date +%s); \
	FLOW_DIR=$(LANE) $(OPENROAD) flow/sampler_lane/$(3).tcl > $(LANE)/logs/$(1).log 2>&1 || \
	  { tail -20 $(LANE)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LANE)/times.txt
endef

$(eval $(call lane_stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call lane_stage,2_2_scan,2_1_floorplan,scan))
$(eval $(call lane_stage,2_3_pdn,2_2_scan,pdn))
$(eval $(call lane_stage,3_1_global,2_3_pdn,global_place))
$(eval $(call lane_stage,3_2_stitch,3_1_global,stitch))
$(eval $(call lane_stage,3_3_place,3_2_stitch,detail_place))

lane-place: $(LANE)/3_3_place.odb

# ============================================================================
# CI checks
# ============================================================================
#
# ci-flow runs the lane through global placement and stitching, then holds
# it to its constraints, macros, supplies and floorplan targets. early runs
# the sign-off constraint checks on the placed lane and on the top.

LANE_CHECK = CHECK_ODB=$(LANE)/3_2_stitch.odb CHECK_SDC=constraints/sampler_lane.sdc \
             CHECK_MACROS=RM_IHPSG13_1P_1024x64_c2_bm_bist

ci-flow: $(LANE)/3_2_stitch.odb
	$(LANE_CHECK) SIGNOFF_MODE=func  $(OPENROAD) scripts/check_flow.tcl > $(LANE)/logs/check_func.log 2>&1 || \
	  { grep "check_flow\|Error" $(LANE)/logs/check_func.log; exit 1; }
	$(LANE_CHECK) SIGNOFF_MODE=shift $(OPENROAD) scripts/check_flow.tcl > $(LANE)/logs/check_shift.log 2>&1 || \
	  { grep "check_flow\|Error" $(LANE)/logs/check_shift.log; exit 1; }
	@grep -h "check_flow: clean" $(LANE)/logs/check_func.log $(LANE)/logs/check_shift.log
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad

check-floorplan: $(LANE)/3_2_stitch.odb
	CHECK_ODB=$< CHECK_LEVEL=sampler_lane $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LANE)/logs/check_floorplan.log 2>&1 || { grep "FAIL\|Error" $(LANE)/logs/check_floorplan.log; exit 1; }
	@grep -c "check_floorplan: ok" $(LANE)/logs/check_floorplan.log | sed 's/$$/ floorplan targets met/'

# The check must fail on the committed bad case, once for each fault
check-floorplan-bad: $(LANE)/3_2_stitch.odb
	CHECK_SOURCE=$< CHECK_ODB=$(LANE)/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan_bad.tcl > /dev/null
	! CHECK_ODB=$(LANE)/floorplan_bad.odb CHECK_LEVEL=sampler_lane $(OPENROAD) \
	  scripts/check_floorplan.tcl > $(LANE)/logs/check_floorplan_bad.log 2>&1
	grep -q "FAIL macro .* has no rows" $(LANE)/logs/check_floorplan_bad.log
	grep -q "FAIL .* ports of .* are off the south edge" $(LANE)/logs/check_floorplan_bad.log
	@echo "check-floorplan-bad: both faults found"

-include flow/sampler/top.mk

TOP_EARLY ?= $(TOP)/1_synth.v

early: $(LANE)/3_2_stitch.odb $(TOP)/1_synth.odb
	signoff run signoff/sampler_lane.toml --early $(LANE)/3_2_stitch.odb
	signoff run signoff/sampler.toml --early $(TOP_EARLY) -D lane_views=build/topflow/lane

# ============================================================================
# Benches and own checks
# ============================================================================

.PHONY: bench bench-lane bench-top lane-latency-8 xcheck xcheck-bad scan-shift scan-shift-bad \
        signoff-function test

bench: bench-lane bench-top

bench-lane:
	tb/run.sh lane all

bench-top:
	tb/run.sh top all

# MULTIPLIERS is 6; the planned 8 is run from a lane copy with that default
lane-latency-8:
	MULTIPLIERS=8 tb/run.sh lane latency_90 latency_20

cases:
	$(PYTHON) model/make_cases.py

xcheck: $(LANE)/1_synth.odb $(TOP)/1_synth.odb
	scripts/xcheck.sh lane
	scripts/xcheck.sh top

# The check must fail on the committed bad case
xcheck-bad:
	mkdir -p $(BUILD)/checks
	! XCHECK_RTL=tests/cases/xcheck_bad/sampler.sv XCHECK_FOLDER=$(BUILD)/checks/xcheck_bad \
	  scripts/xcheck.sh top > $(BUILD)/checks/xcheck_bad.log 2>&1
	grep -q "XCHECK FAIL addr_ready is x" $(BUILD)/checks/xcheck_bad.log
	@echo "xcheck-bad: unreset addr_ready found"

scan-shift: $(LANE)/3_3_place.odb $(TOP)/3_3_place.odb
	scripts/scan_shift.sh lane
	scripts/scan_shift.sh top

# The check must fail on a copy with one chain link cut
scan-shift-bad: $(LANE)/3_3_place.odb
	scripts/scan_shift.sh lane netlist
	mkdir -p $(BUILD)/checks/scan_bad
	$(PYTHON) tests/cases/scan_bad/break_link.py $(BUILD)/checks/scan_lane/sampler_lane.v \
	  $(BUILD)/checks/scan_bad/sampler_lane.v 3 middle
	! SCAN_LANE_NETLIST=$(BUILD)/checks/scan_bad/sampler_lane.v SCAN_FOLDER=$(BUILD)/checks/scan_bad \
	  scripts/scan_shift.sh lane > $(BUILD)/checks/scan_bad.log 2>&1
	grep -q "SCAN FAIL chain 3: .* cannot be traced" $(BUILD)/checks/scan_bad.log
	@echo "scan-shift-bad: cut in chain 3 found"

# ============================================================================
# Continuous integration
# ============================================================================
#
# test is the command that CI runs: the sign-off tool's function checks
# (lock, design, bench, coverage, mutants, and the top's planted faults) at
# both levels, the lane flow through placement with its own checks, the
# early constraint runs of both levels, the four-state check and the strict
# antenna check's test layouts.

signoff-function:
	signoff run signoff/sampler_lane.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/function_lane
	signoff run signoff/sampler.toml --only lock,design,bench,coverage,mutants,faults -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/function_top

test: signoff-function ci-flow early xcheck xcheck-bad antenna-gds-bad

# ============================================================================
# Lane picture
# ============================================================================

LANE_PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

$(LANE)/sampler_lane_place.png: $(LANE)/3_3_place.odb flow/sampler_lane/picture.tcl flow/sampler/picture.py
	FLOW_DIR=$(LANE) $(OPENROAD) flow/sampler_lane/picture.tcl > $(LANE)/logs/picture.log 2>&1
	klayout -zz -r flow/sampler/picture.py -rd def_file=$(LANE)/picture.def \
	  -rd lefs="$(LANE_PICTURE_LEFS)" -rd png=$@ > $(LANE)/logs/picture_klayout.log 2>&1

lane-picture: $(LANE)/sampler_lane_place.png

-include flow/sampler_lane/backend.mk
-include flow/correlation.mk
-include flow/sampler/backend.mk
-include flow/views.mk
-include flow/pictures.mk
include flow/antenna.mk

# ============================================================================
# Full rebuild and sign-off
# ============================================================================
#
# signoff rebuilds both levels from a clean checkout to GDS, the top against
# the routed lane's views, runs the sign-off tool on each level and then the
# project's own checks. It takes hours and runs outside CI.

SIGNOFF_VIEWS = LANE_LEF=$(LANE)/views/sampler_lane.lef \
                LANE_LIB_SLOW=$(LANE)/views/sampler_lane_slow.lib \
                LANE_LIB_FAST=$(LANE)/views/sampler_lane_fast.lib
SIGNOFF_RECORD ?= --record
SIGNOFF_TOP_THREADS ?= 12

.PHONY: signoff signoff-lane signoff-top-build signoff-top

signoff-lane:
	$(call timed_signoff,signoff/sampler_lane.toml,$(NUM_CORES))

signoff-top-build:
	$(MAKE) --no-print-directory top-eco $(SIGNOFF_VIEWS)

# The top's sign-off has every core to itself
signoff-top:
	$(call timed_signoff,signoff/sampler.toml,$(SIGNOFF_TOP_THREADS))

# The test controls' shift-mode slack at the hclk registers, read from the
# top's sign-off facts
.PHONY: scan-enable-report
scan-enable-report:
	@status=0; $(PYTHON) scripts/scan_enable_slack.py $(BUILD)/signoff/sampler/timing \
	  > $(BUILD)/signoff/scan_enable.txt || status=$$?; \
	cat $(BUILD)/signoff/scan_enable.txt; exit $$status

# The wall time of each sign-off run joins the stage times
define timed_signoff
	@start=$$(date +%s); status=0; \
	signoff run $(1) -j $(2) $(SIGNOFF_RECORD) || status=$$?; \
	echo "signoff $(notdir $(1)): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/signoff_times.txt; \
	exit $$status
endef

# The lane's sign-off runs beside the top's build, which needs only the
# lane's views: NUM_CORES threads for the one, TOP_THREADS for the other,
# 14 of the machine's 15 cores by default. The top's sign-off then runs
# alone on SIGNOFF_TOP_THREADS.
# Every own check runs even when an earlier step failed, and the make fails
# at the end with the list of what failed.
OWN_CHECKS = check-floorplan check-floorplan-bad top-check-floorplan xcheck xcheck-bad \
             scan-shift scan-shift-bad rc-compare rc-compare-bad stage-margins-lane stage-margins-top \
             stage-margins-bad flat-timing flat-timing-bad view-error view-error-bad views views-check \
             views-check-bad scan-enable-report antenna-gds-lane antenna-gds-top antenna-gds-bad pictures

signoff:
	$(MAKE) --no-print-directory lane-final lane-gds lane-views
	@failed=""; \
	$(MAKE) --no-print-directory -k -j2 signoff-lane signoff-top-build || failed="$$failed signoff-lane/signoff-top-build"; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed signoff-top"; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_VIEWS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: sign-off runs and own checks passed"
