# Concentrator layout

.PHONY: floorplan-top place-top clock-top route-top eco-top

# Views: the kit's, the reorder buffer's and the lane's abstract
TOP_FLOW_SDC := constraints/concentrator.func150.sdc
TOP_MACRO_LEFS := $(SRAM_DIR)/lef/$(BUFFER).lef $(LANE_ABSTRACT)/stats_lane.lef
TOP_SLOW_LIBS := $(CELL_LIB_SLOW) $(SRAM_DIR)/lib/$(BUFFER)_slow_1p08V_125C.lib $(LANE_ABSTRACT)/stats_lane_slow.lib
TOP_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(BUFFER)_typ_1p20V_25C.lib \
	$(LANE_ABSTRACT)/stats_lane_typ.lib
TOP_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(BUFFER)_fast_1p32V_m55C.lib \
	$(LANE_ABSTRACT)/stats_lane_fast.lib
TOP_LAYOUT_ENV = BLOCK=concentrator BLOCK_DIR=$(TOP) NETLIST=$(TOP)/synth.v FLOW_SDC=$(TOP_FLOW_SDC) \
	MACRO_LEFS="$(TOP_MACRO_LEFS)" SLOW_LIBS="$(TOP_SLOW_LIBS)" TYP_LIBS="$(TOP_TYP_LIBS)" \
	FAST_LIBS="$(TOP_FAST_LIBS)" PNR_THREADS=$(PNR_THREADS)
TOP_COMMON := flow/lib/common.tcl flow/concentrator/setup.tcl $(TOP_FLOW_SDC) tools/tools.mk \
	$(wildcard tools/pnr/concentrator.tcl) $(LANE_VIEWS)

# $(call top_stage,STAGE,INPUT,SCRIPT,EXTRA INPUTS)
define top_stage
$(TOP)/$(1).md5: $(2) flow/lib/$(3).tcl $(4) $(TOP_COMMON) FORCE
	$$(stamp)

$(TOP)/$(1).odb: $(TOP)/$(1).md5
	@echo "concentrator: $(3)"
	@start=$$$$(date +%s); $(TOP_LAYOUT_ENV) $$(call pnr,flow/lib/$(3).tcl,$(TOP)/$(1).log); \
	echo "concentrator: $(3) took $$$$(($$$$(date +%s) - start)) s"
	@grep -h '^concentrator\|^power\|^scan\|^spares\|wns\|insertion' $(TOP)/$(1).log || true
endef

$(eval $(call top_stage,1_floorplan,$(TOP)/synth.v,floorplan,flow/concentrator/floorplan.tcl runs/release-1.2/concentrator.pins.lef))
$(eval $(call top_stage,2_scan,$(TOP)/1_floorplan.odb,scan_swap,))
$(eval $(call top_stage,3_grid,$(TOP)/2_scan.odb,grid,flow/concentrator/power.tcl))
$(eval $(call top_stage,4_gplace,$(TOP)/3_grid.odb,global_place,))
$(eval $(call top_stage,5_stitch,$(TOP)/4_gplace.odb,scan_stitch,))
$(eval $(call top_stage,6_repair,$(TOP)/5_stitch.odb,repair,))
$(eval $(call top_stage,7_place,$(TOP)/6_repair.odb,place,))
$(eval $(call top_stage,7_1_spares,$(TOP)/7_place.odb,spares,flow/concentrator/spares.tcl))
$(eval $(call top_stage,8_clock,$(TOP)/7_1_spares.odb,clock,flow/concentrator/clock.tcl flow/lib/clock_tree.tcl))
$(eval $(call top_stage,9_groute,$(TOP)/8_clock.odb,global_route,flow/concentrator/route.tcl))
$(eval $(call top_stage,10_route,$(TOP)/9_groute.odb,detailed_route,))
$(eval $(call top_stage,11_final,$(TOP)/10_route.odb,final,))
$(eval $(call top_stage,12_eco,$(TOP)/11_final.odb,eco,flow/concentrator/eco.tcl flow/lib/clock_tree.tcl))

# Routing stages are most of the top's run time
$(TOP)/9_groute.odb $(TOP)/10_route.odb $(TOP)/11_final.odb $(TOP)/12_eco.odb: PNR_THREADS = 8

# Pictures of the placed and the routed top
$(TOP)/place.png: $(TOP)/7_1_spares.odb flow/lib/picture.tcl
$(TOP)/route.png: $(TOP)/12_eco.odb flow/lib/picture.tcl
$(TOP)/place.png $(TOP)/route.png:
	@echo "concentrator: picture $(@F)"
	@cd $(TOP) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(abspath $(TOP_MACRO_LEFS))" DEF=$(basename $(<F)).def IMAGE=$(@F) \
	$(OPENROAD) -no_init -no_splash -exit $(CURDIR)/flow/lib/picture.tcl > $(basename $(@F)).log 2>&1 \
	|| { tail -n 20 $(basename $(@F)).log; exit 1; }

# The routed top with its spare cells marked, in the viewer's session
$(TOP)/spares.png: $(TOP)/12_eco.odb flow/lib/picture.tcl
	@echo "concentrator: picture $(@F)"
	@cd $(TOP) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(abspath $(TOP_MACRO_LEFS))" DEF=12_eco.def IMAGE=$(@F) HIGHLIGHT="spare_*" \
	$(OPENROAD) -gui -no_init -no_splash -exit $(CURDIR)/flow/lib/picture.tcl > spares_png.log 2>&1 \
	|| { tail -n 20 spares_png.log; exit 1; }

# Final DEF and merged GDS, with the kit's cells, the reorder buffer and the routed lane
TOP_FINAL := 12_eco
TOP_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(BUFFER).gds \
	$(LANE)/stats_lane.gds

$(TOP)/final.def: $(TOP)/$(TOP_FINAL).odb
	@cp $(TOP)/$(TOP_FINAL).def $@

# KLayout looks for a relative LEF path beside the DEF and skips it silently when it is not there,
# which left the mirrored lanes a lane height too low. Every path it gets is absolute.
$(TOP)/final.gds: $(TOP)/final.def flow/lib/merge_gds.py $(LANE)/stats_lane.gds
	@echo "concentrator: gds from $(TOP_FINAL)"
	@BLOCK=concentrator DEF=$(TOP)/final.def GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	MACRO_LEFS="$(abspath $(TOP_MACRO_LEFS))" CELL_GDS="$(abspath $(TOP_GDS_CELLS))" \
	$(KLAYOUT) -b -r flow/lib/merge_gds.py > $(TOP)/gds.log 2>&1 || { tail -n 20 $(TOP)/gds.log; exit 1; }
	@grep '^concentrator' $(TOP)/gds.log

# Clock insertion and sequencer port report of a stage
$(TOP)/%.ports.rpt: $(TOP)/%.odb scripts/report_top_clock.tcl
	@echo "concentrator: clock and sequencer port report of $*"
	@$(TOP_LAYOUT_ENV) REPORT_STAGE=$* REPORT_FILE=$@.new $(call pnr,scripts/report_top_clock.tcl,$(TOP)/$*.ports.log)
	@cat $@.new
	@mv $@.new $@

floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/7_1_spares.odb $(TOP)/place.png
clock-top: $(TOP)/8_clock.odb $(TOP)/8_clock.ports.rpt
route-top: $(TOP)/11_final.odb
eco-top: $(TOP)/12_eco.odb $(TOP)/12_eco.ports.rpt $(TOP)/final.def $(TOP)/final.gds $(TOP)/route.png $(TOP)/spares.png

# Stages of a clock's tree at the slow corner: make report-clock-stages CLOCK=core_clk
CLOCK ?= core_clk
report-clock-stages: $(TOP)/$(TOP_FINAL).odb scripts/report_clock_stages.tcl
	@$(TOP_LAYOUT_ENV) REPORT_STAGE=$(TOP_FINAL) REPORT_CLOCK=$(CLOCK) REPORT_FILE=$(TOP)/$(TOP_FINAL).$(CLOCK)_stages.rpt \
	  $(call pnr,scripts/report_clock_stages.tcl,$(TOP)/$(TOP_FINAL).$(CLOCK)_stages.log)
	@cat $(TOP)/$(TOP_FINAL).$(CLOCK)_stages.rpt
