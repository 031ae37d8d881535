# ----------------------------------------------------------------------------
# correlation.mk    RC correlation, stage margins and flat timing
# ----------------------------------------------------------------------------

.PHONY: rc-extract-lane rc-extract-top rc-table rc-compare rc-compare-bad \
        stage-margins-lane stage-margins-top stage-margins-bad \
        flat-timing flat-timing-lane flat-timing-bad correlation correlation-bad

CORRELATION := $(BUILD)/correlation
RC_RULES    ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
RC_LEVELS   ?= sampler_lane sampler

CORRELATION_OPENROAD = openroad -no_init -exit -threads 3

# Routed databases and sign-off runs of each level
LEVEL_lane    := sampler_lane
LEVEL_top     := sampler
STAGES_lane   ?= $(LANE)
STAGES_top    ?= $(BUILD)/topflow/sampler
FINAL_lane    ?= 6_final
FINAL_top     ?= 6_eco
SIGNOFF_lane  ?= $(BUILD)/signoff/sampler_lane
SIGNOFF_top   ?= $(BUILD)/signoff/sampler
ENV_lane      :=
ENV_top       := TOP_SDC=$(PROJECT)/constraints/sampler.sdc \
                 LANE_LIB_SLOW=$(LANE)/views/sampler_lane_slow.lib \
                 LANE_LIB_FAST=$(LANE)/views/sampler_lane_fast.lib

# Inputs are never built from here: a missing one stops the target
define need
	@for path in $(1); do \
	  [ -e $$path ] || { echo "correlation: FAIL $$path is missing, route and sign off the level first"; exit 1; }; \
	done
endef

correlation: rc-compare stage-margins-lane stage-margins-top flat-timing view-error
correlation-bad: rc-compare-bad stage-margins-bad flat-timing-bad view-error-bad

# ============================================================================
# Per-layer RC
# ============================================================================

rc-extract-lane rc-extract-top: rc-extract-%:
	$(call need,$(STAGES_$*)/$(FINAL_$*).odb)
	@mkdir -p $(CORRELATION)/$(LEVEL_$*)
	RC_LEVEL=$(LEVEL_$*) RC_ODB=$(STAGES_$*)/$(FINAL_$*).odb RC_RULES=$(RC_RULES) \
	RC_FOLDER=$(CORRELATION)/$(LEVEL_$*) $(CORRELATION_OPENROAD) scripts/rc_extract.tcl \
	  > $(CORRELATION)/$(LEVEL_$*)/rc_extract.log 2>&1 || \
	  { grep "rc_extract\|Error" $(CORRELATION)/$(LEVEL_$*)/rc_extract.log; exit 1; }
	@grep "^rc_extract:" $(CORRELATION)/$(LEVEL_$*)/rc_extract.log

# Each level's stages read a table written from that level's own
# extraction, because the lane's wires (run lane-04) read 25 to 30% less
# capacitance on Metal4 and Metal5 than the top's (run top-18).
RC_TABLE_lane := flow/kit/layer_rc_lane.tcl
RC_TABLE_top  := flow/kit/layer_rc.tcl

rc-table: rc-table-lane rc-table-top

rc-table-lane rc-table-top: rc-table-%:
	$(call need,$(CORRELATION)/$(LEVEL_$*)/extracted.csv)
	$(PYTHON) scripts/rc_table.py --out $(RC_TABLE_$*) $(CORRELATION)/$(LEVEL_$*)/extracted.csv

RC_EXTRACTS := $(patsubst sampler,rc-extract-top,$(patsubst sampler_lane,rc-extract-lane,$(RC_LEVELS)))

rc-compare: $(RC_EXTRACTS)
	@status=0; for level in $(RC_LEVELS); do \
	  $(PYTHON) scripts/rc_compare.py --level $$level --extracted $(CORRELATION)/$$level || status=1; \
	done; exit $$status

# The committed table must pass against the routed top's extraction, and a
# copy with Metal3 capacitance 7% high must not. The miss is read against
# the rebuild's own extraction, so it lies near 7% rather than exactly on it.
rc-compare-bad:
	$(call need,$(CORRELATION)/sampler/extracted.csv)
	$(PYTHON) scripts/rc_compare.py --level sampler --extracted $(CORRELATION)/sampler \
	  --table flow/kit/layer_rc.tcl > $(CORRELATION)/rc_compare_table.log
	awk '$$1 == "set_layer_rc" && $$3 == "Metal3" {for (i = 1; i < NF; i++) if ($$i == "-capacitance") \
	  $$(i + 1) = sprintf("%.5E", 1.07 * $$(i + 1))} {print}' flow/kit/layer_rc.tcl > $(CORRELATION)/layer_rc_bad.tcl
	! $(PYTHON) scripts/rc_compare.py --level sampler --extracted $(CORRELATION)/sampler \
	  --table $(CORRELATION)/layer_rc_bad.tcl > $(CORRELATION)/rc_compare_bad.log
	grep -q "FAIL sampler Metal3 C [5-9]\.[0-9]% above" $(CORRELATION)/rc_compare_bad.log
	@echo "rc-compare-bad: Metal3 capacitance 7% high found"

# ============================================================================
# Stage margins
# ============================================================================

# stage, estimate. The three stage sessions run side by side on one thread
# each. Placement repairs no hold, so its hold margin is taken as zero.
STAGE_RUNS := 3_3_place:placement 4_1_cts:placement 5_1_grt:global_routing

stage-margins-lane stage-margins-top: stage-margins-%:
	$(call need,$(foreach run,$(STAGE_RUNS),$(STAGES_$*)/$(firstword $(subst :, ,$(run))).odb) $(SIGNOFF_$*)/timing)
	@mkdir -p $(CORRELATION)/$(LEVEL_$*)/stages
	@status=0; pids=""; for run in $(STAGE_RUNS); do \
	  stage=$${run%%:*}; estimate=$${run##*:}; \
	  $(ENV_$*) STAGE_LEVEL=$(LEVEL_$*) STAGE_ODB=$(STAGES_$*)/$$stage.odb STAGE_ESTIMATE=$$estimate \
	  STAGE_OUT=$(CORRELATION)/$(LEVEL_$*)/stages/$$stage.tsv \
	  openroad -no_init -exit -threads 1 scripts/stage_slack.tcl \
	    > $(CORRELATION)/$(LEVEL_$*)/stages/$$stage.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "stage_slack" $(CORRELATION)/$(LEVEL_$*)/stages/*.log; exit $$status
	$(PYTHON) scripts/stage_margins.py --level $(LEVEL_$*) --stages $(CORRELATION)/$(LEVEL_$*)/stages \
	  --signoff $(SIGNOFF_$*) --margin 3_3_place:min=0.0

# Sign-off setup slack 1 ns lower than the lane's run must break both rules
stage-margins-bad:
	$(call need,$(CORRELATION)/sampler_lane/stages/5_1_grt.tsv $(SIGNOFF_lane)/timing)
	rm -rf $(CORRELATION)/signoff_shifted
	cd $(SIGNOFF_lane) && for report in timing/*/*/sta.tsv; do \
	  mkdir -p $(CORRELATION)/signoff_shifted/$$(dirname $$report); \
	  awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "max" {$$5 = sprintf("%.6f", $$5 - 1.0)} {print}' \
	    $$report > $(CORRELATION)/signoff_shifted/$$report; \
	done
	! $(PYTHON) scripts/stage_margins.py --level sampler_lane --stages $(CORRELATION)/sampler_lane/stages \
	  --signoff $(CORRELATION)/signoff_shifted --margin 3_3_place:min=0.0 > $(CORRELATION)/stage_margins_bad.log
	grep -q "FAIL sampler_lane global route max: .* met [0-9.]* ns at the stage" $(CORRELATION)/stage_margins_bad.log
	grep -q "more of the 200 worst endpoints outside 0.3 ns" $(CORRELATION)/stage_margins_bad.log
	@echo "stage-margins-bad: shifted sign-off slack found"

# ============================================================================
# Flat timing
# ============================================================================

flat-timing:
	FLAT_LANE_DIR=$(SIGNOFF_lane) FLAT_TOP_DIR=$(SIGNOFF_top) scripts/flat_timing.sh top

flat-timing-lane:
	FLAT_LANE_DIR=$(SIGNOFF_lane) scripts/flat_timing.sh lane

# The lane's parasitics with one loaded net left out must fail
flat-timing-bad:
	$(call need,$(SIGNOFF_lane)/layout/final.v $(SIGNOFF_lane)/parasitics/slow_1p08V_125C.spef)
	rm -rf $(CORRELATION)/flat_bad
	mkdir -p $(CORRELATION)/flat_bad/input/layout $(CORRELATION)/flat_bad/input/parasitics
	ln -s $(SIGNOFF_lane)/layout/final.v $(CORRELATION)/flat_bad/input/layout/final.v
	awk '/^\*D_NET / {count++} count == 2 && /^\*D_NET / {skip = 1} skip && /^\*END/ {skip = 0; next} !skip' \
	  $(SIGNOFF_lane)/parasitics/slow_1p08V_125C.spef > $(CORRELATION)/flat_bad/input/parasitics/slow_1p08V_125C.spef
	! SIGNOFF_MODE=func FLAT_CORNER=slow_1p08V_125C FLAT_TOP=sampler_lane \
	  FLAT_TOP_DIR=$(CORRELATION)/flat_bad/input FLAT_SDC=constraints/sampler_lane.sdc \
	  FLAT_MACROS=RM_IHPSG13_1P_1024x64_c2_bm_bist FLAT_REPORTS=$(CORRELATION)/flat_bad \
	  sta -no_init -exit scripts/flat_timing.tcl > $(CORRELATION)/flat_bad/flat_timing.log 2>&1
	grep -q "FAIL func/slow_1p08V_125C 1 nets without parasitics" $(CORRELATION)/flat_bad/flat_timing.log
	@echo "flat-timing-bad: net without parasitics found"

# ============================================================================
# Lane timing view error
# ============================================================================

.PHONY: view-error view-error-bad

VIEW_ERROR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_TOP_DIR=$(SIGNOFF_top) \
                 VIEW_LANE_DIR=$(SIGNOFF_lane) VIEW_LANE_VIEWS=$(LANE)/views

view-error:
	$(call need,$(SIGNOFF_top)/layout/final.v $(SIGNOFF_lane)/layout/final.v)
	$(VIEW_ERROR_ENV) VIEW_REPORTS=$(CORRELATION)/view_error scripts/view_error.sh

# A pin group that the lane lacks, a top without its fast SPEF and a
# tolerance below every error must each stop the check
view-error-bad:
	$(call need,$(SIGNOFF_top)/layout/final.v)
	rm -rf $(CORRELATION)/view_error_bad
	mkdir -p $(CORRELATION)/view_error_bad/top/layout $(CORRELATION)/view_error_bad/top/parasitics
	! $(VIEW_ERROR_ENV) VIEW_GROUPS='vector {input vector_*}' VIEW_CORNERS=slow_1p08V_125C \
	  VIEW_REPORTS=$(CORRELATION)/view_error_bad/groups scripts/view_error.sh \
	  > $(CORRELATION)/view_error_bad/groups.log
	grep -q "FAIL func/slow_1p08V_125C 4 lane pin groups not found" $(CORRELATION)/view_error_bad/groups.log
	ln -s $(SIGNOFF_top)/layout/final.v $(CORRELATION)/view_error_bad/top/layout/final.v
	! $(VIEW_ERROR_ENV) VIEW_TOP_DIR=$(CORRELATION)/view_error_bad/top VIEW_CORNERS=fast_1p32V_m40C \
	  VIEW_REPORTS=$(CORRELATION)/view_error_bad/spef scripts/view_error.sh \
	  > $(CORRELATION)/view_error_bad/spef.log
	grep -q "FAIL .*/top/parasitics/fast_1p32V_m40C.spef is missing" $(CORRELATION)/view_error_bad/spef.log
	! $(VIEW_ERROR_ENV) VIEW_TOLERANCE=-1.0 VIEW_CORNERS=slow_1p08V_125C \
	  VIEW_REPORTS=$(CORRELATION)/view_error_bad/tolerance scripts/view_error.sh \
	  > $(CORRELATION)/view_error_bad/tolerance.log
	grep -q "FAIL func/slow_1p08V_125C .* view optimistic by" $(CORRELATION)/view_error_bad/tolerance.log
	@echo "view-error-bad: missing pin group, missing SPEF and optimistic view found"
