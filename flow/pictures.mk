# ----------------------------------------------------------------------------
# pictures.mk    Routed layout pictures and floorplan region table
# ----------------------------------------------------------------------------

PICTURES         ?= $(BUILD)/pictures
PICTURE_TOP_ODB  ?= $(TOP)/6_eco.odb
PICTURE_LANE_ODB ?= $(LANE)/6_final.odb
PICTURE_WIDTH    ?= 1300
PICTURE_THREADS  ?= 2

PICTURE_OPENROAD = openroad -no_init -exit -threads $(PICTURE_THREADS)

.PHONY: pictures picture-top picture-lane regions

# The targets always run and never depend on the databases, because make
# would otherwise bring 6_eco.odb up to date through the whole top flow. A
# missing database stops them instead.
define picture_input
	@test -f $(1) || { echo "pictures: $(1) is missing"; exit 1; }
endef

# level, database, unit table
define picture
	$(call picture_input,$(2))
	@mkdir -p $(PICTURES)/logs
	PICTURE_ODB=$(2) PICTURE_UNITS=$(3) PICTURE_TSV=$(PICTURES)/$(1)_cells.tsv \
	  $(PICTURE_OPENROAD) flow/common/picture_cells.tcl > $(PICTURES)/logs/$(1)_cells.log 2>&1 || \
	  { tail -5 $(PICTURES)/logs/$(1)_cells.log; exit 1; }
	klayout -zz -r flow/common/picture.py -rd tsv=$(PICTURES)/$(1)_cells.tsv -rd png=$(PICTURES)/$(1)_routed.png \
	  -rd width=$(PICTURE_WIDTH) -rd title="$(1), $(notdir $(2))" \
	  > $(PICTURES)/logs/$(1)_picture.log 2>&1 || { tail -5 $(PICTURES)/logs/$(1)_picture.log; exit 1; }
	@grep -h "^picture" $(PICTURES)/logs/$(1)_cells.log $(PICTURES)/logs/$(1)_picture.log
endef

picture-top:
	$(call picture,sampler,$(PICTURE_TOP_ODB),flow/sampler/units.tcl)

picture-lane:
	$(call picture,sampler_lane,$(PICTURE_LANE_ODB),flow/sampler_lane/units.tcl)

regions:
	$(call picture_input,$(PICTURE_TOP_ODB))
	$(call picture_input,$(PICTURE_LANE_ODB))
	@mkdir -p $(PICTURES)/logs
	REGIONS_ODB=$(PICTURE_TOP_ODB) REGIONS_LANE_ODB=$(PICTURE_LANE_ODB) \
	  REGIONS_RST=$(PICTURES)/sampler_regions.rst REGIONS_TSV=$(PICTURES)/sampler_regions.tsv \
	  $(PICTURE_OPENROAD) flow/sampler/regions.tcl > $(PICTURES)/logs/sampler_regions.log 2>&1 || \
	  { tail -5 $(PICTURES)/logs/sampler_regions.log; exit 1; }
	@cat $(PICTURES)/sampler_regions.rst

pictures: picture-top picture-lane regions
