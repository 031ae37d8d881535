# ----------------------------------------------------------------------------
# top.mk    Top-level synthesis, floorplan and placement targets
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(CURDIR)/build/flow/platform/ihp-sg13g2
LANE          ?= $(CURDIR)/build/flow/sampler_lane
TOP_BUILD     ?= $(CURDIR)/build/topflow
TOP           := $(TOP_BUILD)/sampler
TOP_THREADS   ?= 4

.PHONY: top-abstract top-synth top-floorplan top-place top-picture top-force

# Inputs, overridable for a bring-up run
TOP_RTL         ?= $(filter-out rtl/sampler_lane.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC         ?= constraints/sampler.sdc
LANE_PLACED_ODB ?= $(LANE)/3_3_place.odb
LANE_SDC        ?= constraints/sampler_lane.sdc
LANE_LEF        ?= $(TOP_BUILD)/lane/sampler_lane.lef
LANE_LIB_SLOW   ?= $(TOP_BUILD)/lane/sampler_lane_slow.lib
LANE_LIB_FAST   ?= $(TOP_BUILD)/lane/sampler_lane_fast.lib
LANE_LATENCY_SLOW ?= $(LANE)/views/sampler_lane_slow_latency.txt
LANE_LATENCY_FAST ?= $(LANE)/views/sampler_lane_fast_latency.txt

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(TOP) TOP_BUILD=$(TOP_BUILD) \
          TOP_SDC=$(abspath $(TOP_SDC)) LANE_LEF=$(abspath $(LANE_LEF)) \
          LANE_LIB_SLOW=$(abspath $(LANE_LIB_SLOW)) LANE_LIB_FAST=$(abspath $(LANE_LIB_FAST)) \
          LANE_LATENCY_SLOW=$(abspath $(LANE_LATENCY_SLOW)) LANE_LATENCY_FAST=$(abspath $(LANE_LATENCY_FAST)) \
          TMPDIR=/tmp

TOP_OPENROAD = $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS)

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns when its input content differs and never for a date alone.
define top_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

top-force:

# ============================================================================
# Lane abstract
# ============================================================================

# Each corner is written in a session of its own, because a session with
# several corners gives the fast view the slow clock-to-output.
$(TOP_BUILD)/lane/abstract.sum: top-force $(LANE_PLACED_ODB)
	$(call top_stamp,$(LANE_PLACED_ODB) $(LANE_SDC) flow/sampler/lane_abstract.tcl)

$(TOP_BUILD)/lane/sampler_lane.lef $(TOP_BUILD)/lane/sampler_lane_slow.lib $(TOP_BUILD)/lane/sampler_lane_fast.lib \
    $(TOP_BUILD)/lane/sampler_lane_typ.lib &: $(TOP_BUILD)/lane/abstract.sum
	@mkdir -p $(TOP_BUILD)/lane/logs
	$(TOP_ENV) LANE_PLACED_ODB=$(abspath $(LANE_PLACED_ODB)) LANE_SDC=$(LANE_SDC) CORNER=slow \
	  openroad -no_init -exit -threads $(TOP_THREADS) flow/sampler/lane_abstract.tcl \
	  > $(TOP_BUILD)/lane/logs/abstract_slow.log 2>&1
	$(TOP_ENV) LANE_PLACED_ODB=$(abspath $(LANE_PLACED_ODB)) LANE_SDC=$(LANE_SDC) CORNER=fast \
	  openroad -no_init -exit -threads $(TOP_THREADS) flow/sampler/lane_abstract.tcl \
	  > $(TOP_BUILD)/lane/logs/abstract_fast.log 2>&1
	$(TOP_ENV) LANE_PLACED_ODB=$(abspath $(LANE_PLACED_ODB)) LANE_SDC=$(LANE_SDC) CORNER=typ \
	  openroad -no_init -exit -threads $(TOP_THREADS) flow/sampler/lane_abstract.tcl \
	  > $(TOP_BUILD)/lane/logs/abstract_typ.log 2>&1

top-abstract: $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)

# ============================================================================
# Synthesis
# ============================================================================

# The lanes stay black boxes, read as the abstract's Liberty cell
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/sampler/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
           PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(TOP_THREADS) \
           TOP_RTL="$(abspath $(TOP_RTL))" TOP_SDC=$(abspath $(TOP_SDC)) \
           LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB_SLOW=$(abspath $(LANE_LIB_SLOW)) \
           LANE_LIB_FAST=$(abspath $(LANE_LIB_FAST)) \
           OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/sampler/base

# The lane views are built first when they are the abstract's own files
$(TOP)/1_synth.sum: top-force $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) flow/sampler/config.mk $(LANE_LEF) $(LANE_LIB_SLOW) $(PLATFORM_DIR)/config.mk)

$(TOP)/1_synth.odb: $(TOP)/1_synth.sum
	@mkdir -p $(TOP)/logs
	rm -rf $(TOP_BUILD)/orfs
	@start=$$(date +%s); \
	$(TOP_ORFS) synth > $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }; \
	echo "top 1_synth: $$(( $$(date +%s) - start )) s" | tee -a $(TOP)/times.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP)/1_synth.v
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $@

top-synth: $(TOP)/1_synth.odb

# ============================================================================
# Stages after synthesis
# ============================================================================

TOP_COMMON = flow/common/load.tcl flow/common/scan.tcl flow/kit/cells.tcl flow/kit/layer_rc.tcl flow/kit/corner_rc.tcl flow/sampler/read_data.tcl \
             flow/sampler/settings.tcl flow/sampler/pins.tcl flow/sampler/scan_enable.tcl $(TOP_SDC) \
             $(LANE_LIB_SLOW) $(LANE_LIB_FAST)

# stage, previous stage, script
define top_stage
$(TOP)/$(1).sum: $(TOP)/$(2).sum top-force
	$$(call top_stamp,flow/sampler/$(3).tcl $(TOP_COMMON) $(TOP)/$(2).sum)

$(TOP)/$(1).odb: $(TOP)/$(1).sum | $(TOP)/$(2).odb
	@mkdir -p $(TOP)/logs
	@start=$$$$(date +%s); \
	$(TOP_OPENROAD) flow/sampler/$(3).tcl > $(TOP)/logs/$(1).log 2>&1 || \
	  { tail -20 $(TOP)/logs/$(1).log; exit 1; }; \
	echo "top $(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TOP)/times.txt
endef

$(eval $(call top_stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call top_stage,2_2_scan,2_1_floorplan,scan))
$(eval $(call top_stage,2_3_pdn,2_2_scan,pdn))
$(eval $(call top_stage,3_1_global,2_3_pdn,global_place))
$(eval $(call top_stage,3_2_stitch,3_1_global,stitch))
$(eval $(call top_stage,3_3_place,3_2_stitch,detail_place))

top-floorplan: $(TOP)/2_3_pdn.odb
top-place: $(TOP)/3_3_place.odb

# ============================================================================
# Picture
# ============================================================================

TOP_PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(abspath $(LANE_LEF))

$(TOP_BUILD)/sampler_place.png: $(TOP)/3_3_place.odb flow/sampler/picture.tcl flow/sampler/picture.py
	@mkdir -p $(TOP_BUILD)/picture
	$(TOP_OPENROAD) flow/sampler/picture.tcl > $(TOP)/logs/picture.log 2>&1
	klayout -zz -r flow/sampler/picture.py -rd def_file=$(TOP_BUILD)/picture/sampler.def \
	  -rd lefs="$(TOP_PICTURE_LEFS)" -rd png=$@ > $(TOP)/logs/picture_klayout.log 2>&1

top-picture: $(TOP_BUILD)/sampler_place.png

# ============================================================================
# Floorplan check
# ============================================================================

# Die aspect, keep-out, lane channels, clock entry, pin edges, macro
# orientation and layers of the placed top
top-check-floorplan: $(TOP)/3_3_place.odb
	$(TOP_ENV) CHECK_ODB=$< CHECK_LEVEL=sampler openroad -no_init -exit -threads $(TOP_THREADS) \
	  scripts/check_floorplan.tcl > $(TOP)/logs/check_floorplan.log 2>&1 || \
	  { grep "FAIL\|Error" $(TOP)/logs/check_floorplan.log; exit 1; }
	@grep -c "check_floorplan: ok" $(TOP)/logs/check_floorplan.log | sed 's/$$/ top floorplan targets met/'
