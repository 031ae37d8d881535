# ----------------------------------------------------------------------------
# antenna.mk    Strict antenna check on the lane and top GDS
# ----------------------------------------------------------------------------

.PHONY: antenna-gds-lane antenna-gds-top antenna-gds-bad

ANTENNA       := $(BUILD)/antenna
ANTENNA_KIT   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK  := $(ANTENNA)/strict.drc
ANTENNA_CHECK  = $(PYTHON) scripts/antenna_gds.py --deck $(ANTENNA_DECK)

# ============================================================================
# Strict deck
# ============================================================================
#
# The flow's check_antennas and the sign-off tool see neither the metal nor
# the gates inside the macros. The kit's antenna.drc sees both, but takes any
# diffusion on a net as protection on every layer, a driver joined only
# through a higher metal included. The strict copy counts diffusion only on
# the layers at and above the metal that joins it. The copy is written from
# the installed kit, never committed, and its script_dir is pinned because it
# no longer sits beside the kit's rule files.

$(ANTENNA_DECK): $(ANTENNA_KIT)/antenna.drc flow/antenna.mk
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT)'|" $< > $@.new
	@grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new && \
	  grep -q "area(d) > 0.16 ? 0 : area(#{var})" $@.new && grep -q "^script_dir = '/" $@.new || \
	  { echo "antenna-gds: FAIL the kit's antenna.drc has changed, the strict edits no longer apply"; exit 1; }
	mv $@.new $@

# ============================================================================
# Lane and top
# ============================================================================

# The targets never build their GDS, because make would otherwise bring it
# up to date through the whole flow. A missing GDS fails the check.
antenna-gds-lane: $(ANTENNA_DECK)
	$(ANTENNA_CHECK) --gds $(LANE)/6_final.gds --topcell sampler_lane \
	  --odb $(LANE)/6_final.odb --out $(ANTENNA)/sampler_lane

# The top's run takes over half an hour on four threads
antenna-gds-top: $(ANTENNA_DECK)
	$(ANTENNA_CHECK) --gds $(TOP)/6_eco.gds --topcell sampler \
	  --odb $(TOP)/6_eco.odb --out $(ANTENNA)/sampler

# ============================================================================
# Test layouts
# ============================================================================
#
# antenna_wire and antenna_late must fail on Metal2, antenna_diode and
# antenna_margin must pass, the latter with its ratio near 210 listed as
# standing. The kit's own deck must pass antenna_late, which shows that the
# case tests the strict diode rule. A report stripped of its ratio values
# must fail.

ANTENNA_BAD := $(ANTENNA)/bad

antenna-gds-bad: $(ANTENNA_DECK)
	rm -rf $(ANTENNA_BAD)
	$(PYTHON) tests/cases/antenna_cases.py $(ANTENNA_BAD)/cases

	! $(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/cases/antenna_wire.gds --topcell antenna_wire \
	  --out $(ANTENNA_BAD)/antenna_wire > $(ANTENNA_BAD)/antenna_wire.log
	grep -q "^FAIL Ant.b_Metal2 ratio 30[0-9].[0-9] above 220" $(ANTENNA_BAD)/antenna_wire.log

	$(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/cases/antenna_diode.gds --topcell antenna_diode \
	  --out $(ANTENNA_BAD)/antenna_diode > $(ANTENNA_BAD)/antenna_diode.log
	grep -q "^antenna-gds: PASS" $(ANTENNA_BAD)/antenna_diode.log

	! $(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/cases/antenna_late.gds --topcell antenna_late \
	  --out $(ANTENNA_BAD)/antenna_late > $(ANTENNA_BAD)/antenna_late.log
	grep -q "^FAIL Ant.b_Metal2 ratio 30[0-9].[0-9] above 220" $(ANTENNA_BAD)/antenna_late.log
	$(PYTHON) scripts/antenna_gds.py --deck $(ANTENNA_KIT)/antenna.drc \
	  --gds $(ANTENNA_BAD)/cases/antenna_late.gds --topcell antenna_late \
	  --out $(ANTENNA_BAD)/antenna_late_kit > $(ANTENNA_BAD)/antenna_late_kit.log
	grep -q "^antenna-gds: PASS" $(ANTENNA_BAD)/antenna_late_kit.log

	$(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/cases/antenna_margin.gds --topcell antenna_margin \
	  --out $(ANTENNA_BAD)/antenna_margin > $(ANTENNA_BAD)/antenna_margin.log
	grep -q "^antenna-gds: PASS" $(ANTENNA_BAD)/antenna_margin.log
	grep -q "^  Ant.b_Metal2 *2[01][0-9].[0-9] *200 " $(ANTENNA_BAD)/antenna_margin/report.txt

	grep -v "\[#sum_m1_" $(ANTENNA_BAD)/antenna_wire/antenna.lyrdb > $(ANTENNA_BAD)/antenna_unread.lyrdb
	! $(PYTHON) scripts/antenna_gds.py --lyrdb $(ANTENNA_BAD)/antenna_unread.lyrdb \
	  --out $(ANTENNA_BAD)/antenna_unread > $(ANTENNA_BAD)/antenna_unread.log
	grep -q "^FAIL Ant.b_Metal2: 2 items whose ratio sum_m1_m2 cannot be read" $(ANTENNA_BAD)/antenna_unread.log
	@echo "antenna-gds-bad: long wire and late diode found, Metal1 diode and 210:1 pass, unread ratio found"
