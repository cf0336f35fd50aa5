# Stricter antenna check on both levels' merged GDS
#
# The kit's antenna deck decides once per gate whether a diode protects it, over the whole net, so
# it also credits a diode that only a higher metal joins. Sign-off's antenna check reads a lane at
# the top only through its abstract. The copy made here at run time from the kit's deck (never
# committed) gives no global diode credit and evaluates the diode with each layer's ratio, on the
# net as joined up to that layer. It takes about 4 minutes on the lane and 15 on the top, so it
# runs on its own after make signoff, not inside it.

.PHONY: check-antenna-strict check-antenna-strict-case

ANTENNA_DIR = $(CHECKS)/antenna
KIT_DRC_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

$(ANTENNA_DIR)/strict.drc: $(KIT_DRC_DIR)/antenna.drc scripts/antenna.mk
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	  -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DIR)'|" $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "antenna: the kit's deck did not take the four edits"; exit 1; }
	@mv $@.new $@

# $(call antenna_run,NAME,GDS,TOP CELL)
define antenna_run
( start=$$(date +%s); rm -f $(ANTENNA_DIR)/$(1).txt $(ANTENNA_DIR)/$(1).lyrdb; \
  if [ ! -s $(2) ]; then echo "antenna: $(1): $(2) is missing"; exit 1; fi; \
  $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(3) \
    -rd report=$(abspath $(ANTENNA_DIR)/$(1).lyrdb) > $(ANTENNA_DIR)/$(1).log 2>&1 \
    || { echo "antenna: $(1): the deck stopped"; tail -n 5 $(ANTENNA_DIR)/$(1).log; exit 1; }; \
  if grep -q '^ERROR' $(ANTENNA_DIR)/$(1).log; then echo "antenna: $(1): the deck stopped"; \
    grep -m 1 '^ERROR' $(ANTENNA_DIR)/$(1).log; exit 1; fi; \
  python3 scripts/count_markers.py $(ANTENNA_DIR)/$(1).lyrdb > $(ANTENNA_DIR)/$(1).txt || exit 1; \
  sed 's/^/antenna: $(1): /' $(ANTENNA_DIR)/$(1).txt; echo "antenna: $(1) took $(elapsed)"; \
  grep -q '^markers: 0 ' $(ANTENNA_DIR)/$(1).txt )
endef

# Both levels side by side; fails on any marker
check-antenna-strict: $(ANTENNA_DIR)/strict.drc
	@failed=0; \
	$(call antenna_run,stats_lane,$(LANE)/stats_lane.gds,stats_lane) & lane=$$!; \
	$(call antenna_run,concentrator,$(TOP)/final.gds,concentrator) & top=$$!; \
	wait $$lane || failed=1; wait $$top || failed=1; \
	if [ $$failed = 0 ]; then echo "antenna: no marker at either level"; else echo "antenna: FAIL"; fi; \
	exit $$failed

# The bad input: a gate on a 2 mm Metal1 wire with no diode must give markers
check-antenna-strict-case: $(ANTENNA_DIR)/strict.drc
	@$(KLAYOUT) -b -r tests/antenna/bad_gate.py -rd out=$(abspath $(ANTENNA_DIR)/bad_gate.gds) > $(ANTENNA_DIR)/bad_gate_gds.log 2>&1 \
	  || { cat $(ANTENNA_DIR)/bad_gate_gds.log; exit 1; }
	@if $(call antenna_run,bad_gate,$(ANTENNA_DIR)/bad_gate.gds,bad_antenna); then \
	  echo "antenna: the bad gate passed"; exit 1; \
	else \
	  grep -q '^markers: [1-9]' $(ANTENNA_DIR)/bad_gate.txt && echo "antenna: the bad gate fails as it must"; \
	fi
