# Release 1.4: the SITE_BINS mask, a metal-only ECO on release 1.3's routed top

.PHONY: eco-top-site-mask

ECO_TOP := $(BUILD)/eco/concentrator
ECO_START := $(TOP)/$(TOP_FINAL).odb
ECO_FINAL := 13_site_mask
ECO_LAYOUT_ENV = $(TOP_LAYOUT_ENV) BLOCK_DIR=$(ECO_TOP)

# Spares that the plan takes, all from the register block's own clusters. The stage finds its
# spares by query and stops if they are not these.
ECO_SPARES := spare_register_block_inv1 spare_register_block_nand2 spare_register_block2_nand2 \
	spare_register_block3_nand2 spare_register_block4_nand2 spare_register_block3_a21oi

# Synthesis of the patched sources, which sign-off and the equivalence check compare the ECO'd top with
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
$(ECO_RTL): $(ECO_SRC)/patched ;

$(ECO_TOP)/synth.md5: $(ECO_RTL) $(TOP_SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.md5
	@echo "synthesis of the patched concentrator"
	@SYNTH_TOP=concentrator SYNTH_OUT=$(ECO_TOP) SYNTH_SDC=$(TOP_SYNTH_SDC) SYNTH_FILES="$(ECO_RTL)" \
	SYNTH_BLACKBOXES="stats_lane" SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_DIR)/lib/$(BUFFER)_slow_1p08V_125C.lib" \
	SYNTH_LEFS="$(CELL_LEF) $(SRAM_DIR)/lef/$(BUFFER).lef" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_GATE_MIN_BITS=4 SYNTH_THREADS=$(SYNTH_THREADS) $(call synth,$(ECO_TOP)/synth.log)
	@cat $(ECO_TOP)/synth.counts

# The ECO stage, on the routed top as make rebuilds it
$(ECO_TOP)/$(ECO_FINAL).md5: $(ECO_START) flow/concentrator/site_mask.tcl $(TOP_COMMON) FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "spares: $(ECO_SPARES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP)/$(ECO_FINAL).odb: $(ECO_TOP)/$(ECO_FINAL).md5
	@echo "concentrator: SITE_BINS mask ECO on $(TOP_FINAL)"
	@start=$$(date +%s); $(ECO_LAYOUT_ENV) START_DB=$(ECO_START) ECO_SPARES="$(ECO_SPARES)" \
	$(call pnr,flow/concentrator/site_mask.tcl,$(ECO_TOP)/$(ECO_FINAL).log); \
	echo "concentrator: SITE_BINS mask ECO took $$(($$(date +%s) - start)) s"
	@grep -h '^site_mask\|^$(ECO_FINAL)\|^spares' $(ECO_TOP)/$(ECO_FINAL).log || true
$(ECO_TOP)/$(ECO_FINAL).odb: PNR_THREADS = 8

# Final DEF and merged GDS of the ECO'd top
$(ECO_TOP)/final.def: $(ECO_TOP)/$(ECO_FINAL).odb
	@cp $(ECO_TOP)/$(ECO_FINAL).def $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/lib/merge_gds.py $(LANE)/stats_lane.gds
	@echo "concentrator: gds from $(ECO_FINAL)"
	@BLOCK=concentrator DEF=$(ECO_TOP)/final.def GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	MACRO_LEFS="$(abspath $(TOP_MACRO_LEFS))" CELL_GDS="$(abspath $(TOP_GDS_CELLS))" \
	$(KLAYOUT) -b -r flow/lib/merge_gds.py > $(ECO_TOP)/gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/gds.log; exit 1; }
	@grep '^concentrator' $(ECO_TOP)/gds.log

# Clock insertion and sequencer port report of the ECO'd top
$(ECO_TOP)/%.ports.rpt: $(ECO_TOP)/%.odb scripts/report_top_clock.tcl
	@echo "concentrator: clock and sequencer port report of $*"
	@$(ECO_LAYOUT_ENV) REPORT_STAGE=$* REPORT_FILE=$@.new \
	$(call pnr,scripts/report_top_clock.tcl,$(ECO_TOP)/$*.ports.log)
	@cat $@.new
	@mv $@.new $@

# Pictures of the ECO'd top: the whole die, and the register block with the used spares and the
# cells whose pins moved marked, as the stage lists them, which needs the viewer's session, since
# a batch session cannot select cells
ECO_PICTURE_AREA := 1900 1080 2720 1300
$(ECO_TOP)/route.png $(ECO_TOP)/site_mask.png: $(ECO_TOP)/$(ECO_FINAL).odb flow/lib/picture.tcl
	@echo "concentrator: picture $(@F)"
	@cd $(ECO_TOP) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(abspath $(TOP_MACRO_LEFS))" DEF=$(ECO_FINAL).def IMAGE=$(@F) \
	$(if $(filter site_mask.png,$(@F)),HIGHLIGHT="$$(cat $(ECO_FINAL).cells)" AREA="$(ECO_PICTURE_AREA)" RESOLUTION=0.2) \
	$(OPENROAD) $(if $(filter site_mask.png,$(@F)),-gui) -no_init -no_splash -exit $(CURDIR)/flow/lib/picture.tcl \
	> $(basename $(@F)).log 2>&1 || { tail -n 20 $(basename $(@F)).log; exit 1; }

eco-top-site-mask: $(ECO_TOP)/$(ECO_FINAL).odb $(ECO_TOP)/$(ECO_FINAL).ports.rpt $(ECO_TOP)/final.def \
	$(ECO_TOP)/final.gds $(ECO_TOP)/route.png $(ECO_TOP)/site_mask.png

# The supply wiring on every layer is release 1.3's, net by net, which the frozen check's layer
# list does not see on the signal layers
.PHONY: check-eco-supply check-eco-supply-case
check-eco-supply: $(ECO_TOP)/final.def $(TOP)/final.def scripts/compare_supply.py
	@python3 scripts/compare_supply.py $(TOP)/final.def $(ECO_TOP)/final.def

# A copy of the ECO'd DEF with one supply segment moved from Metal5 to Metal4 must fail
check-eco-supply-case: $(ECO_TOP)/final.def $(TOP)/final.def scripts/compare_supply.py
	@mkdir -p $(CHECKS)
	@sed '/^SPECIALNETS/,/^END SPECIALNETS/{0,/Metal5/s/Metal5/Metal4/}' $(ECO_TOP)/final.def > $(CHECKS)/supply_case.def
	@if python3 scripts/compare_supply.py $(TOP)/final.def $(CHECKS)/supply_case.def > $(CHECKS)/supply_case.log; then \
	  cat $(CHECKS)/supply_case.log; echo "supply case: the spoiled copy passed"; exit 1; fi
	@grep '^FAIL' $(CHECKS)/supply_case.log
	@echo "supply case: the spoiled copy fails"
