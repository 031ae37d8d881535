# ----------------------------------------------------------------------------
# backend.mk    Top stages from clock tree to GDS and sign-off
# ----------------------------------------------------------------------------

.PHONY: top-cts top-grt top-route top-final top-gds top-signoff top-eco

TOP_BACKEND = flow/sampler/backend_settings.tcl flow/kit/margins.tcl flow/sampler_lane/report.tcl \
              flow/sampler/clock_trunk.tcl flow/sampler/clock_fanout.tcl

# Scripts that one stage alone sources
TOP_EXTRA_5_1_grt = flow/sampler/upsize.tcl flow/sampler/detour.tcl flow/common/macro_diodes.tcl

# stage, previous stage, script
define top_backend_stage
$(TOP)/$(1).sum: $(TOP)/$(2).sum top-force
	$$(call top_stamp,flow/sampler/$(3).tcl $(TOP_COMMON) $(TOP_BACKEND) $$(TOP_EXTRA_$(1)) $(TOP)/$(2).sum)

$(TOP)/$(1).odb: $(TOP)/$(1).sum | $(TOP)/$(2).odb
	@mkdir -p $(TOP)/logs
	@start=$$$$(date +%s); \
	$(TOP_OPENROAD) flow/sampler/$(3).tcl > $(TOP)/logs/$(1).log 2>&1 || \
	  { tail -20 $(TOP)/logs/$(1).log; exit 1; }; \
	echo "top $(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TOP)/times.txt
endef

$(eval $(call top_backend_stage,4_1_cts,3_3_place,cts))
$(eval $(call top_backend_stage,5_1_grt,4_1_cts,global_route))
$(eval $(call top_backend_stage,5_2_route,5_1_grt,detail_route))
$(eval $(call top_backend_stage,6_1_fill,5_2_route,fill))
$(eval $(call top_backend_stage,6_final,6_1_fill,final))

top-cts: $(TOP)/4_1_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/6_final.odb

# ============================================================================
# GDS
# ============================================================================
#
# The lanes come from their own routed GDS and the reference band and vector
# store macros from the kit.

TOP_LANE_GDS ?= $(LANE)/6_final.gds

TOP_STREAM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(abspath $(LANE_LEF))

TOP_GDS_IN = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
             $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP_LANE_GDS) flow/sampler/stream.py
	klayout -zz -r flow/sampler/stream.py \
	  -rd def_file=$(TOP)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(TOP_STREAM_LEFS)" \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd gds_files="$(TOP_GDS_IN)" \
	  -rd block_gds_files="$(abspath $(TOP_LANE_GDS))" \
	  -rd out_file=$@ > $(TOP)/logs/6_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }

top-gds: $(TOP)/6_final.gds

# ============================================================================
# Sign-off
# ============================================================================

TOP_SIGNOFF = $(BUILD)/signoff/sampler

top-signoff: $(TOP)/6_eco.gds
	signoff run signoff/sampler.toml -j $(TOP_THREADS) $(SIGNOFF_RECORD) --out $(TOP_SIGNOFF)

# ============================================================================
# ECO
# ============================================================================
#
# ECO rounds on the routed top. Round 0 runs the timing, layout and frozen
# checks on 6_final. Round N reads round N-1's database and the parasitics of
# its checks, and writes 6_N_eco.odb with its DEF, netlist and GDS, and a
# copy of the top's configuration whose [frozen] table holds it to 6_final,
# listing under except the start cells that the rounds so far moved or
# removed (6_N_eco_changed.txt, from flow/sampler/eco.tcl). A round whose
# input already passes slack, clocks, electrical, routing and antenna copies
# its input instead. The last round's files become 6_eco.odb and 6_eco.gds,
# which signoff/sampler.toml signs off.

TOP_ECO_ROUNDS ?= 3
TOP_ECO_GROUPS  = parasitics,corners,slack,clocks,electrical,routing,antenna,frozen
TOP_ECO_LANE    = $(LANE_LATENCY_SLOW) $(LANE_LATENCY_FAST)
TOP_ECO_SCRIPTS = flow/sampler/eco.tcl flow/sampler/read_data.tcl flow/sampler/upsize.tcl \
                  flow/sampler/clock_slew.tcl flow/sampler/detour.tcl flow/sampler/lane_clock.tcl \
                  $(TOP_BACKEND) $(TOP_ECO_LANE)
TOP_ECO_CLEAN   = $(PYTHON) -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
                  sys.exit(0 if all(checks.get(name, {}).get("status") == "pass" \
                  for name in ("slack", "clocks", "electrical", "routing", "antenna")) else 1)'

# Configuration of a round's database: [files] rewritten, the lane macro's
# own gds line kept, and a [frozen] table after round 0. The file is
# replaced only when its content changes.
define top_eco_config
	@mkdir -p $(dir $@)
	sed -e '/^\[files\]/,/^\[/ s|^odb .*|odb   = "$(TOP)/$(1).odb"|' \
	    -e '/^\[files\]/,/^\[/ s|^gds .*|gds   = "$(TOP)/$(1).gds"|' signoff/sampler.toml > $@.new
	$(2)
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP)/eco_0/sampler.toml: signoff/sampler.toml $(TOP)/6_final.odb
	$(call top_eco_config,6_final,)

$(BUILD)/signoff/top_eco_0/report.json: $(TOP)/6_final.gds $(TOP)/eco_0/sampler.toml
	signoff run $(TOP)/eco_0/sampler.toml -j $(TOP_THREADS) --only $(subst $(COMMA)frozen,,$(TOP_ECO_GROUPS)) \
	  --out $(BUILD)/signoff/top_eco_0 || true
	@test -f $@

$(TOP)/6_final_changed.txt: | $(TOP)/6_final.odb
	@mkdir -p $(dir $@)
	: > $@

# round, input, the input's checks
define top_eco_round
$(TOP)/6_$(1)_eco.sum: $(TOP)/$(2).sum $(TOP_ECO_LANE) top-force
	$$(call top_stamp,$(TOP_ECO_SCRIPTS) $(TOP)/$(2).sum)

$(TOP)/6_$(1)_eco.odb: $(TOP)/6_$(1)_eco.sum | $(TOP)/$(2).odb $(TOP)/$(2)_changed.txt $(3)
	@start=$$$$(date +%s); \
	if $(TOP_ECO_CLEAN) $(3); then \
	  echo "top 6_$(1)_eco: $(2) passes, copied"; \
	  for suffix in .def .v _changed.txt _added.txt; do \
	    if [ -f $(TOP)/$(2)$$$$suffix ]; then cp $(TOP)/$(2)$$$$suffix $(TOP)/6_$(1)_eco$$$$suffix; fi; \
	  done; \
	  cp $(TOP)/$(2).odb $$@; \
	else \
	  ECO_IN=$(2) ECO_OUT=6_$(1)_eco SPEF_DIR=$(dir $(3))parasitics $(TOP_OPENROAD) flow/sampler/eco.tcl \
	    > $(TOP)/logs/6_$(1)_eco.log 2>&1 || { tail -20 $(TOP)/logs/6_$(1)_eco.log; exit 1; }; \
	fi; \
	echo "top 6_$(1)_eco: $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TOP)/times.txt

$(TOP)/6_$(1)_eco_changed.txt: | $(TOP)/6_$(1)_eco.odb

$(TOP)/6_$(1)_eco.gds: $(TOP)/6_$(1)_eco.odb $(TOP_LANE_GDS) flow/sampler/stream.py
	klayout -zz -r flow/sampler/stream.py \
	  -rd def_file=$(TOP)/6_$(1)_eco.def \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(TOP_STREAM_LEFS)" \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd gds_files="$(TOP_GDS_IN)" \
	  -rd block_gds_files="$(abspath $(TOP_LANE_GDS))" \
	  -rd out_file=$$@ > $(TOP)/logs/6_$(1)_eco_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_$(1)_eco_gds.log; exit 1; }

$(TOP)/eco_$(1)/sampler.toml: signoff/sampler.toml $(TOP)/6_$(1)_eco.odb
	$$(call top_eco_config,6_$(1)_eco,$$(call top_eco_frozen,$(1)))

# The round's timing, layout and frozen checks, whose parasitics the next
# round reads. A failing check does not stop the rounds.
$(BUILD)/signoff/top_eco_$(1)/report.json: $(TOP)/6_$(1)_eco.gds $(TOP)/eco_$(1)/sampler.toml
	signoff run $(TOP)/eco_$(1)/sampler.toml -j $(TOP_THREADS) --only $(TOP_ECO_GROUPS) \
	  --out $(BUILD)/signoff/top_eco_$(1) || true
	@test -f $$@
endef

define top_eco_frozen
printf '%s\n' '' '[frozen]' \
	  'start = "$(TOP)/6_final.odb"' \
	  'keep  = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]' >> $@.new; \
	printf 'except = [%s]\n' "$$(sed 's/.*/"&"/' $(TOP)/6_$(1)_eco_changed.txt | paste -sd, -)" >> $@.new; \
	printf '%s\n' 'reason = "start cells that the ECO moved in legalization or removed, listed by flow/sampler/eco.tcl"' >> $@.new
endef

COMMA := ,

$(eval $(call top_eco_round,1,6_final,$(BUILD)/signoff/top_eco_0/report.json))
$(eval $(call top_eco_round,2,6_1_eco,$(BUILD)/signoff/top_eco_1/report.json))
$(eval $(call top_eco_round,3,6_2_eco,$(BUILD)/signoff/top_eco_2/report.json))
$(eval $(call top_eco_round,4,6_3_eco,$(BUILD)/signoff/top_eco_3/report.json))

TOP_ECO_LAST = $(TOP_ECO_ROUNDS)

# The flow's final database
$(TOP)/6_eco.odb: $(TOP)/6_$(TOP_ECO_LAST)_eco.odb
	cp $< $@
	cp $(TOP)/6_$(TOP_ECO_LAST)_eco.v $(TOP)/6_eco.v
	cp $(TOP)/6_$(TOP_ECO_LAST)_eco.def $(TOP)/6_eco.def

$(TOP)/6_eco.gds: $(TOP)/6_$(TOP_ECO_LAST)_eco.gds $(TOP)/6_eco.odb
	cp $< $@

top-eco: $(TOP)/6_eco.gds

