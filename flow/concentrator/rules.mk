# Concentrator layout

.PHONY: floorplan-top place-top clock-top

# Views: the kit's, the reorder buffer's and the lane's abstract
TOP_FLOW_SDC := constraints/concentrator.func.sdc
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
	@grep -h '^concentrator\|^power\|^scan\|wns\|insertion' $(TOP)/$(1).log || true
endef

$(eval $(call top_stage,1_floorplan,$(TOP)/synth.v,floorplan,flow/concentrator/floorplan.tcl))
$(eval $(call top_stage,2_scan,$(TOP)/1_floorplan.odb,scan_swap,))
$(eval $(call top_stage,3_grid,$(TOP)/2_scan.odb,grid,flow/concentrator/power.tcl))
$(eval $(call top_stage,4_gplace,$(TOP)/3_grid.odb,global_place,))
$(eval $(call top_stage,5_stitch,$(TOP)/4_gplace.odb,scan_stitch,))
$(eval $(call top_stage,6_repair,$(TOP)/5_stitch.odb,repair,))
$(eval $(call top_stage,7_place,$(TOP)/6_repair.odb,place,))
$(eval $(call top_stage,8_clock,$(TOP)/7_place.odb,clock,flow/concentrator/clock.tcl))

# Picture of the placed top
$(TOP)/place.png: $(TOP)/7_place.odb flow/lib/picture.tcl
	@echo "concentrator: picture"
	@cd $(TOP) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(abspath $(TOP_MACRO_LEFS))" DEF=7_place.def IMAGE=place.png \
	$(OPENROAD) -no_init -no_splash -exit $(CURDIR)/flow/lib/picture.tcl > picture.log 2>&1 || { tail -n 20 picture.log; exit 1; }

# Clock insertion and sequencer port report of the first tree
$(TOP)/8_clock.ports.rpt: $(TOP)/8_clock.odb scripts/report_top_clock.tcl
	@echo "concentrator: clock and sequencer port report"
	@$(TOP_LAYOUT_ENV) REPORT_STAGE=8_clock REPORT_FILE=$@.new $(call pnr,scripts/report_top_clock.tcl,$(TOP)/8_clock.ports.log)
	@cat $@.new
	@mv $@.new $@

floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/7_place.odb $(TOP)/place.png
clock-top: $(TOP)/8_clock.odb $(TOP)/8_clock.ports.rpt
