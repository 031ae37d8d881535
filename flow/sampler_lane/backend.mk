# ----------------------------------------------------------------------------
# backend.mk    Lane stages from clock tree to GDS and views
# ----------------------------------------------------------------------------

.PHONY: lane-cts lane-route lane-final lane-gds lane-views lane-eco lane-signoff

LANE_BACKEND = flow/sampler_lane/backend_settings.tcl flow/sampler_lane/report.tcl

# Scripts that one stage alone sources
LANE_EXTRA_5_1_grt = flow/common/macro_diodes.tcl

# stage, previous stage, script
define lane_backend_stage
$(LANE)/$(1).sum: $(LANE)/$(2).sum FORCE
	$$(call stamp,flow/sampler_lane/$(3).tcl $(LANE_COMMON) $(LANE_BACKEND) $$(LANE_EXTRA_$(1)) $(LANE)/$(2).sum)

$(LANE)/$(1).odb: $(LANE)/$(1).sum | $(LANE)/$(2).odb
	@mkdir -p $(LANE)/logs
	@start=$$$$(date +%s); \
	FLOW_DIR=$(LANE) $(OPENROAD) flow/sampler_lane/$(3).tcl > $(LANE)/logs/$(1).log 2>&1 || \
	  { tail -20 $(LANE)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LANE)/times.txt
endef

$(eval $(call lane_backend_stage,4_1_cts,3_3_place,cts))
$(eval $(call lane_backend_stage,5_1_grt,4_1_cts,global_route))
$(eval $(call lane_backend_stage,5_2_route,5_1_grt,detail_route))
$(eval $(call lane_backend_stage,6_1_fill,5_2_route,fill))
$(eval $(call lane_backend_stage,6_final,6_1_fill,final))

lane-cts: $(LANE)/4_1_cts.odb
lane-route: $(LANE)/5_2_route.odb
lane-final: $(LANE)/6_final.odb

# ============================================================================
# GDS
# ============================================================================
#
# KLayout finds the LEFs of the .lyt from the DEF's own folder, so the DEF is
# streamed where final.tcl wrote it.

LANE_GDS_IN = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
              $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds

$(LANE)/6_final.gds: $(LANE)/6_final.odb flow/sampler_lane/stream.py
	klayout -zz -r flow/sampler_lane/stream.py \
	  -rd def_file=$(LANE)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef" \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd gds_files="$(LANE_GDS_IN)" \
	  -rd out_file=$@ > $(LANE)/logs/6_gds.log 2>&1 || { tail -20 $(LANE)/logs/6_gds.log; exit 1; }

lane-gds: $(LANE)/6_final.gds

# ============================================================================
# Views
# ============================================================================
#
# One session for each corner, because with several corners loaded every
# view takes the slow corner's clock to output.
#
# OpenROAD writes the abstract without antenna areas, so the top's antenna
# checks would not see the gates behind the lane's inputs. antenna.py adds
# them from the routed lane, and stops when a pin or a cell lacks its data.

LANE_VIEWS = $(LANE)/views

$(LANE_VIEWS)/sampler_lane.lef: $(LANE)/6_final.odb flow/sampler_lane/views.tcl flow/sampler_lane/antenna.py \
                                signoff/sampler_lane.toml
	@mkdir -p $(LANE_VIEWS)
	FLOW_DIR=$(LANE) VIEW_CORNER=abstract $(OPENROAD) flow/sampler_lane/views.tcl > $(LANE)/logs/views_abstract.log 2>&1 || \
	  { tail -20 $(LANE)/logs/views_abstract.log; exit 1; }
	openroad -python -no_init -exit -threads 1 flow/sampler_lane/antenna.py --odb $(LANE)/6_final.odb --lef $@ \
	  --config signoff/sampler_lane.toml > $(LANE)/logs/views_antenna.log 2>&1 || { tail -20 $(LANE)/logs/views_antenna.log; exit 1; }
	@grep "antenna:" $(LANE)/logs/views_antenna.log

$(LANE_VIEWS)/sampler_lane_%.lib: $(LANE)/6_final.odb flow/sampler_lane/views.tcl constraints/sampler_lane.sdc \
                                  flow/kit/corner_rc.tcl
	@mkdir -p $(LANE_VIEWS)
	FLOW_DIR=$(LANE) VIEW_CORNER=$* $(OPENROAD) flow/sampler_lane/views.tcl > $(LANE)/logs/views_$*.log 2>&1 || \
	  { tail -20 $(LANE)/logs/views_$*.log; exit 1; }

# The lanes' mean register latency against clk slew, which the top's ECO
# balances with the top's own registers
$(LANE_VIEWS)/sampler_lane_%_latency.txt: $(LANE_VIEWS)/sampler_lane_%.lib flow/sampler_lane/clock_latency.tcl
	FLOW_DIR=$(LANE) VIEW_CORNER=$* $(OPENROAD) flow/sampler_lane/clock_latency.tcl > $(LANE)/logs/clock_latency_$*.log 2>&1 || \
	  { tail -20 $(LANE)/logs/clock_latency_$*.log; exit 1; }

lane-views: $(LANE_VIEWS)/sampler_lane.lef $(LANE_VIEWS)/sampler_lane_slow.lib \
            $(LANE_VIEWS)/sampler_lane_typ.lib $(LANE_VIEWS)/sampler_lane_fast.lib \
            $(LANE_VIEWS)/sampler_lane_slow_latency.txt $(LANE_VIEWS)/sampler_lane_fast_latency.txt

# ============================================================================
# ECO and sign-off
# ============================================================================
#
# The ECO reads the routed lane and the parasitics of its last sign-off run,
# and writes 6_1_eco.odb and its DEF beside it. A copy of the lane's
# configuration judges the ECO's database and GDS, and its [frozen] table
# holds them to the signed-off database. The 6_final files stay as they are.

LANE_SIGNOFF     = $(BUILD)/signoff/sampler_lane
LANE_ECO_SIGNOFF = $(BUILD)/signoff/lane_eco
LANE_ECO_CONFIG  = $(LANE)/eco/sampler_lane.toml

$(LANE)/6_1_eco.odb: $(LANE)/6_final.odb flow/sampler_lane/eco.tcl $(LANE_BACKEND)
	@start=$$(date +%s); \
	FLOW_DIR=$(LANE) SPEF_DIR=$(LANE_SIGNOFF)/parasitics $(OPENROAD) flow/sampler_lane/eco.tcl \
	  > $(LANE)/logs/6_1_eco.log 2>&1 || { tail -20 $(LANE)/logs/6_1_eco.log; exit 1; }; \
	echo "6_1_eco: $$(( $$(date +%s) - start )) s"

$(LANE)/6_1_eco.gds: $(LANE)/6_1_eco.odb flow/sampler_lane/stream.py
	klayout -zz -r flow/sampler_lane/stream.py \
	  -rd def_file=$(LANE)/6_1_eco.def \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef" \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd gds_files="$(LANE_GDS_IN)" \
	  -rd out_file=$@ > $(LANE)/logs/6_1_eco_gds.log 2>&1 || { tail -20 $(LANE)/logs/6_1_eco_gds.log; exit 1; }

lane-eco: $(LANE)/6_1_eco.gds

$(LANE_ECO_CONFIG): signoff/sampler_lane.toml
	@mkdir -p $(dir $@)
	sed -e 's|^odb .*|odb   = "$(LANE)/6_1_eco.odb"|' \
	    -e 's|^gds .*|gds   = "$(LANE)/6_1_eco.gds"|' $< > $@
	printf '%s\n' '' '[frozen]' \
	  'start = "$(LANE)/6_final.odb"' \
	  'keep  = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]' >> $@

.PHONY: lane-eco-signoff

lane-eco-signoff: $(LANE)/6_1_eco.gds $(LANE_ECO_CONFIG)
	signoff run $(LANE_ECO_CONFIG) -j $(NUM_CORES) --out $(LANE_ECO_SIGNOFF)

lane-signoff: $(LANE)/6_final.gds
	signoff run signoff/sampler_lane.toml -j $(NUM_CORES) --out $(LANE_SIGNOFF)
