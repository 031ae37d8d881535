# ----------------------------------------------------------------------------
# views.mk    Hand-off views of the lane and the top
# ----------------------------------------------------------------------------

.PHONY: views views-check views-check-bad views-antenna-bad

# Signed-off databases and the lane's own views
VIEWS_LANE_ODB ?= $(LANE)/6_final.odb
VIEWS_LANE_GDS ?= $(LANE)/6_final.gds
VIEWS_LANE_LEF ?= $(LANE_VIEWS)/sampler_lane.lef
VIEWS_TOP_ODB  ?= $(TOP)/6_eco.odb
VIEWS_TOP_GDS  ?= $(TOP)/6_eco.gds
VIEWS_RC_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
VIEWS_THREADS  ?= 4
BUILD_VIEWS    ?= $(BUILD)/views
VIEWS_WORK     ?= $(BUILD_VIEWS)/work

VIEWS_CORNERS     = slow typ fast
VIEWS_MODES       = func shift
VIEWS_LANE_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist
VIEWS_TOP_MACROS  = RM_IHPSG13_1P_512x64_c2_bm_bist

# level, suffixes
views_files = $(foreach suffix,$(2),$(BUILD_VIEWS)/$(1)_$(suffix))

VIEWS_LANE_LIBS  = $(call views_files,sampler_lane,$(VIEWS_CORNERS:=.lib))
VIEWS_LANE_SPEFS = $(call views_files,sampler_lane,$(VIEWS_CORNERS:=.spef))
VIEWS_LANE_SDCS  = $(call views_files,sampler_lane,$(VIEWS_MODES:=.sdc))
VIEWS_TOP_LIBS   = $(call views_files,sampler,$(VIEWS_CORNERS:=.lib))
VIEWS_TOP_SPEFS  = $(call views_files,sampler,$(VIEWS_CORNERS:=.spef))
VIEWS_TOP_SDCS   = $(call views_files,sampler,$(VIEWS_MODES:=.sdc))

VIEWS_LANE_FILES = $(addprefix $(BUILD_VIEWS)/sampler_lane,.gds .lef .v) \
                   $(VIEWS_LANE_LIBS) $(VIEWS_LANE_SPEFS) $(VIEWS_LANE_SDCS)
VIEWS_TOP_FILES  = $(addprefix $(BUILD_VIEWS)/sampler,.gds .lef .v) \
                   $(VIEWS_TOP_LIBS) $(VIEWS_TOP_SPEFS) $(VIEWS_TOP_SDCS)

views: $(VIEWS_LANE_FILES) $(VIEWS_TOP_FILES)

# ============================================================================
# Inputs
# ============================================================================
#
# The databases are read, never made, so that no view can start a level's
# stages again. A stamp of their checksums starts the views again whenever
# one of them or a script changes.

VIEWS_SCRIPTS = flow/views/netlist.tcl flow/views/parasitics.tcl flow/views/corners.tcl \
                flow/views/timing_model.tcl flow/views/mode_sdc.tcl flow/kit/corner_rc.tcl

VIEWS_LANE_INPUTS = $(VIEWS_LANE_ODB) $(VIEWS_LANE_GDS) $(VIEWS_LANE_LEF) $(LANE_SDC) \
                    $(foreach corner,$(VIEWS_CORNERS),$(LANE_VIEWS)/sampler_lane_$(corner).lib)
VIEWS_TOP_INPUTS  = $(VIEWS_TOP_ODB) $(VIEWS_TOP_GDS) $(TOP_SDC)

define views_need
	@for path in $(1); do \
	  [ -s $$path ] || { echo "views: FAIL $$path is missing or empty, sign off the level first"; exit 1; }; \
	done
endef

$(VIEWS_WORK)/lane.sum: FORCE
	$(call views_need,$(VIEWS_LANE_INPUTS) $(VIEWS_RC_RULES))
	$(call stamp,$(VIEWS_LANE_INPUTS) $(VIEWS_RC_RULES) $(VIEWS_SCRIPTS))

$(VIEWS_WORK)/top.sum: $(VIEWS_WORK)/lane.sum FORCE
	$(call views_need,$(VIEWS_TOP_INPUTS))
	$(call stamp,$(VIEWS_TOP_INPUTS) $(VIEWS_WORK)/lane.sum)

# ============================================================================
# OpenROAD sessions
# ============================================================================

VIEWS_LANE_ENV = VIEW_DESIGN=sampler_lane VIEW_ODB=$(abspath $(VIEWS_LANE_ODB)) \
                 VIEW_SDC=$(LANE_SDC) VIEW_MACROS="$(VIEWS_LANE_MACROS)" \
                 VIEW_BLOCK_LIBS= VIEW_BLOCK_NETLISTS= VIEW_ABSTRACT=

# Corners and the lane's models, read as a Tcl dictionary
VIEWS_LANE_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(corner) $(BUILD_VIEWS)/sampler_lane_$(corner).lib)

VIEWS_TOP_ENV  = VIEW_DESIGN=sampler VIEW_ODB=$(abspath $(VIEWS_TOP_ODB)) \
                 VIEW_SDC=$(TOP_SDC) VIEW_MACROS="$(VIEWS_TOP_MACROS)" \
                 VIEW_BLOCK_LIBS="$(VIEWS_LANE_MODELS)" \
                 VIEW_BLOCK_NETLISTS=$(BUILD_VIEWS)/sampler_lane.v \
                 VIEW_ABSTRACT=$(BUILD_VIEWS)/sampler.lef

define views_copy
	@mkdir -p $(BUILD_VIEWS)
	cp $(1) $@
endef

# log, environment, script
define views_openroad
	@mkdir -p $(BUILD_VIEWS) $(VIEWS_WORK)
	@start=$$(date +%s); \
	$(2) VIEW_FOLDER=$(BUILD_VIEWS) VIEW_WORK=$(VIEWS_WORK) VIEW_RULES=$(VIEWS_RC_RULES) \
	  openroad -no_init -exit -threads $(VIEWS_THREADS) $(3) > $(VIEWS_WORK)/$(1).log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }; \
	echo "views $(1): $$(( $$(date +%s) - start )) s"
endef

# ============================================================================
# Lane
# ============================================================================
#
# The lane's abstract and models are those that the top was built and
# signed off against, from flow/sampler_lane/views.tcl.

$(BUILD_VIEWS)/sampler_lane.gds: $(VIEWS_WORK)/lane.sum
	$(call views_copy,$(VIEWS_LANE_GDS))

$(BUILD_VIEWS)/sampler_lane.lef: $(VIEWS_WORK)/lane.sum
	$(call views_copy,$(VIEWS_LANE_LEF))

$(VIEWS_LANE_LIBS): $(BUILD_VIEWS)/sampler_lane_%.lib: $(VIEWS_WORK)/lane.sum
	$(call views_copy,$(LANE_VIEWS)/sampler_lane_$*.lib)

$(BUILD_VIEWS)/sampler_lane.v: $(VIEWS_WORK)/lane.sum
	$(call views_openroad,sampler_lane_netlist,$(VIEWS_LANE_ENV),flow/views/netlist.tcl)

$(VIEWS_LANE_SPEFS) &: $(VIEWS_WORK)/lane.sum
	$(call views_openroad,sampler_lane_parasitics,$(VIEWS_LANE_ENV),flow/views/parasitics.tcl)

$(VIEWS_LANE_SDCS): $(BUILD_VIEWS)/sampler_lane_%.sdc: $(VIEWS_LANE_SPEFS)
	$(call views_openroad,sampler_lane_$*,$(VIEWS_LANE_ENV) VIEW_MODE=$*,flow/views/mode_sdc.tcl)

# ============================================================================
# Top
# ============================================================================
#
# The top's GDS is the flow's stream output, which already holds the four
# lanes' layout.

$(BUILD_VIEWS)/sampler.gds: $(VIEWS_WORK)/top.sum
	$(call views_copy,$(VIEWS_TOP_GDS))

$(BUILD_VIEWS)/sampler.v $(BUILD_VIEWS)/sampler.lef &: \
    $(VIEWS_WORK)/top.sum $(BUILD_VIEWS)/sampler_lane.v
	$(call views_openroad,sampler_netlist,$(VIEWS_TOP_ENV),flow/views/netlist.tcl)

$(VIEWS_TOP_SPEFS) &: $(VIEWS_WORK)/top.sum
	$(call views_openroad,sampler_parasitics,$(VIEWS_TOP_ENV),flow/views/parasitics.tcl)

# Each corner is modelled in a session of its own
$(VIEWS_TOP_LIBS): $(BUILD_VIEWS)/sampler_%.lib: $(BUILD_VIEWS)/sampler_%.spef $(BUILD_VIEWS)/sampler_lane_%.lib
	$(call views_openroad,sampler_$*,$(VIEWS_TOP_ENV) VIEW_CORNER=$*,flow/views/timing_model.tcl)

$(VIEWS_TOP_SDCS): $(BUILD_VIEWS)/sampler_%.sdc: $(VIEWS_TOP_SPEFS) $(VIEWS_LANE_LIBS)
	$(call views_openroad,sampler_$*,$(VIEWS_TOP_ENV) VIEW_MODE=$*,flow/views/mode_sdc.tcl)

# ============================================================================
# Checks
# ============================================================================

VIEWS_CHECK = openroad -python -no_init -exit scripts/check_views.py \
              --lane-odb $(VIEWS_LANE_ODB) --top-odb $(VIEWS_TOP_ODB)

views-check: views
	$(VIEWS_CHECK) --views $(BUILD_VIEWS) > $(VIEWS_WORK)/check.log 2>&1 || \
	  { grep "FAIL\|Error" $(VIEWS_WORK)/check.log; exit 1; }
	@grep -c "views-check: ok" $(VIEWS_WORK)/check.log | sed 's/$$/ view checks passed/'

# A copy with one Liberty pin removed, one empty SDC and the lane's clk pin
# without its antenna area must fail on all three
VIEWS_BAD = $(BUILD_VIEWS)_bad

views-check-bad: views views-antenna-bad
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	ln -s $(VIEWS_LANE_FILES) $(VIEWS_TOP_FILES) $(VIEWS_BAD)
	rm $(VIEWS_BAD)/sampler_fast.lib $(VIEWS_BAD)/sampler_lane_shift.sdc $(VIEWS_BAD)/sampler_lane.lef
	awk '/pin\("pix_valid"\)/ {skip = 1} skip {depth += gsub(/{/, "{") - gsub(/}/, "}"); skip = depth > 0; next} 1' \
	  $(BUILD_VIEWS)/sampler_fast.lib > $(VIEWS_BAD)/sampler_fast.lib
	touch $(VIEWS_BAD)/sampler_lane_shift.sdc
	awk '/^  PIN clk$$/ {pin = 1} /^  END clk$$/ {pin = 0} !(pin && /ANTENNA/)' \
	  $(BUILD_VIEWS)/sampler_lane.lef > $(VIEWS_BAD)/sampler_lane.lef
	! $(VIEWS_CHECK) --views $(VIEWS_BAD) > $(VIEWS_WORK)/check_bad.log 2>&1
	grep -q "FAIL .*sampler_fast.lib lacks pin pix_valid of the netlist" $(VIEWS_WORK)/check_bad.log
	grep -q "FAIL .*sampler_lane_shift.sdc is empty" $(VIEWS_WORK)/check_bad.log
	grep -q "FAIL .*sampler_lane.lef input clk carries no ANTENNAGATEAREA" $(VIEWS_WORK)/check_bad.log
	@echo "views-check-bad: missing Liberty pin, empty SDC and missing antenna area found"

# The antenna step of the lane abstract must stop on a lane database whose
# clk port has lost its loads
VIEWS_ANTENNA_BAD = $(VIEWS_WORK)/antenna_bad

views-antenna-bad:
	$(call views_need,$(VIEWS_LANE_ODB) $(VIEWS_LANE_LEF))
	rm -rf $(VIEWS_ANTENNA_BAD)
	mkdir -p $(VIEWS_ANTENNA_BAD)
	cp $(VIEWS_LANE_LEF) $(VIEWS_ANTENNA_BAD)/sampler_lane.lef
	printf '%s\n' 'read_db $(VIEWS_LANE_ODB)' \
	  'foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] { $$iterm disconnect }' \
	  'write_db $(VIEWS_ANTENNA_BAD)/sampler_lane.odb' > $(VIEWS_ANTENNA_BAD)/disconnect.tcl
	openroad -no_init -exit -threads 1 $(VIEWS_ANTENNA_BAD)/disconnect.tcl > $(VIEWS_ANTENNA_BAD)/disconnect.log 2>&1
	! openroad -python -no_init -exit -threads 1 flow/sampler_lane/antenna.py --odb $(VIEWS_ANTENNA_BAD)/sampler_lane.odb \
	  --lef $(VIEWS_ANTENNA_BAD)/sampler_lane.lef --config signoff/sampler_lane.toml > $(VIEWS_ANTENNA_BAD)/antenna.log 2>&1
	grep -q "antenna: FAIL input pin clk reaches no gate" $(VIEWS_ANTENNA_BAD)/antenna.log
	cmp -s $(VIEWS_LANE_LEF) $(VIEWS_ANTENNA_BAD)/sampler_lane.lef
	@echo "views-antenna-bad: the antenna step stops on a pin without gates"
