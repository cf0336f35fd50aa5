# Okanagan-TDC build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth-lane synth-top check-sdc floorplan-lane place-lane abstract-lane clock-lane route-lane eco-lane clean FORCE

BUILD := build

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BANK := RM_IHPSG13_1P_256x48_c2_bm_bist
BUFFER := RM_IHPSG13_2P_256x32_c2_bm_bist
SIGNOFF_SDC_DIR ?= /opt/signoff
OPENROAD ?= openroad
export PLATFORM_DIR SRAM_DIR TECH_LEF CELL_LEF SIGNOFF_SDC_DIR

# Cells kept out of synthesis: scan twins come in by the scan swap, and the rest as the platform bars them
DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_antennanp

# Sources, packages first
PACKAGE := rtl/common/okanagan_pkg.sv
COMMON_RTL ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_PACKAGES := $(sort $(wildcard rtl/top/*_pkg.sv))
TOP_RTL ?= $(COMMON_RTL) $(TOP_PACKAGES) rtl/lane/stats_lane.sv \
	$(filter-out $(TOP_PACKAGES),$(sort $(wildcard rtl/top/*.sv)))

all: place-lane synth-top check-sdc

# Rewrite a content stamp only when the sums of its inputs change, so that make reruns a stage
# on a change of content and not of date
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis of the lane
LANE := $(BUILD)/stats_lane
LANE_SYNTH_SDC := constraints/stats_lane.func150.sdc
LANE_MARGIN_SDC := constraints/stats_lane.synth.sdc
# Leaf gates of up to eight registers, the fanout limit, leave few enough sinks for three
# buffer levels under the root gate
LANE_GATE_MIN_BITS ?= 4
LANE_GATE_MAX_BITS ?= 8

# Put the gate sizes into the stamp, so that a change of them reruns synthesis
$(LANE)/synth.md5: $(LANE_RTL) $(LANE_SYNTH_SDC) $(LANE_MARGIN_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "clock gates: $(LANE_GATE_MIN_BITS) $(LANE_GATE_MAX_BITS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE)/synth.v: $(LANE)/synth.md5
	@echo "synthesis of stats_lane"
	@SYNTH_TOP=stats_lane SYNTH_OUT=$(LANE) SYNTH_SDC=$(LANE_SYNTH_SDC) SYNTH_MARGIN_SDC=$(LANE_MARGIN_SDC) SYNTH_FILES="$(LANE_RTL)" \
	SYNTH_BLACKBOXES="" SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib" \
	SYNTH_LEFS="$(CELL_LEF) $(SRAM_DIR)/lef/$(BANK).lef" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_GATE_MIN_BITS=$(LANE_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(LANE_GATE_MAX_BITS) \
	SYNTH_THREADS=$(SYNTH_THREADS) $(call synth,$(LANE)/synth.log)
	@cat $(LANE)/synth.counts

synth-lane: $(LANE)/synth.v

# Synthesis of the top, with the lane as a black box of its ports, which only its own file declares
TOP := $(BUILD)/concentrator
TOP_SYNTH_SDC := constraints/concentrator.func150.sdc

$(TOP)/synth.md5: $(TOP_RTL) $(TOP_SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)

$(TOP)/synth.v: $(TOP)/synth.md5
	@echo "synthesis of concentrator"
	@SYNTH_TOP=concentrator SYNTH_OUT=$(TOP) SYNTH_SDC=$(TOP_SYNTH_SDC) SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_BLACKBOXES="stats_lane" SYNTH_LIBS="$(CELL_LIB_SLOW) $(SRAM_DIR)/lib/$(BUFFER)_slow_1p08V_125C.lib" \
	SYNTH_LEFS="$(CELL_LEF) $(SRAM_DIR)/lef/$(BUFFER).lef" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_GATE_MIN_BITS=4 SYNTH_THREADS=$(SYNTH_THREADS) $(call synth,$(TOP)/synth.log)
	@cat $(TOP)/synth.counts

synth-top: $(TOP)/synth.v

# Layout of the lane, one session a stage
LANE_FLOW_SDC := constraints/stats_lane.func150.sdc
LANE_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
LANE_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
LANE_ENV = BLOCK=stats_lane BLOCK_DIR=$(LANE) NETLIST=$(LANE)/synth.v FLOW_SDC=$(LANE_FLOW_SDC) \
	MACRO_LEFS="$(SRAM_DIR)/lef/$(BANK).lef" SLOW_LIBS="$(CELL_LIB_SLOW) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib" \
	TYP_LIBS="$(LANE_TYP_LIBS)" FAST_LIBS="$(LANE_FAST_LIBS)" PNR_THREADS=$(PNR_THREADS)
LANE_COMMON := flow/lib/common.tcl flow/stats_lane/setup.tcl $(LANE_FLOW_SDC) tools/tools.mk $(wildcard tools/pnr/stats_lane.tcl)

# $(call lane_stage,STAGE,INPUT,SCRIPT,EXTRA INPUTS)
define lane_stage
$(LANE)/$(1).md5: $(2) flow/lib/$(3).tcl $(4) $(LANE_COMMON) FORCE
	$$(stamp)

$(LANE)/$(1).odb: $(LANE)/$(1).md5
	@echo "stats_lane: $(3)"
	@$(LANE_ENV) $$(call pnr,flow/lib/$(3).tcl,$(LANE)/$(1).log)
	@grep -h '^stats_lane\|^lane\|^scan\|^spares\|wns' $(LANE)/$(1).log || true
endef

$(eval $(call lane_stage,1_floorplan,$(LANE)/synth.v,floorplan,flow/stats_lane/floorplan.tcl))
$(eval $(call lane_stage,2_scan,$(LANE)/1_floorplan.odb,scan_swap,))
$(eval $(call lane_stage,3_grid,$(LANE)/2_scan.odb,grid,flow/stats_lane/power.tcl))
$(eval $(call lane_stage,4_gplace,$(LANE)/3_grid.odb,global_place,))
$(eval $(call lane_stage,5_stitch,$(LANE)/4_gplace.odb,scan_stitch,))
$(eval $(call lane_stage,6_repair,$(LANE)/5_stitch.odb,repair,))
$(eval $(call lane_stage,7_place,$(LANE)/6_repair.odb,place,))
$(eval $(call lane_stage,7_1_spares,$(LANE)/7_place.odb,spares,flow/stats_lane/spares.tcl))
$(eval $(call lane_stage,8_clock,$(LANE)/7_1_spares.odb,clock,flow/stats_lane/clock.tcl flow/lib/clock_tree.tcl))
$(eval $(call lane_stage,9_groute,$(LANE)/8_clock.odb,global_route,))
$(eval $(call lane_stage,10_route,$(LANE)/9_groute.odb,detailed_route,))
$(eval $(call lane_stage,11_final,$(LANE)/10_route.odb,final,))
$(eval $(call lane_stage,12_eco,$(LANE)/11_final.odb,eco,flow/stats_lane/eco.tcl flow/lib/clock_tree.tcl))
LANE_FINAL := 12_eco

# Pictures of the placed and the routed lane
$(LANE)/place.png: $(LANE)/7_1_spares.odb flow/lib/picture.tcl
$(LANE)/route.png: $(LANE)/11_final.odb flow/lib/picture.tcl
$(LANE)/place.png $(LANE)/route.png:
	@echo "stats_lane: picture $(@F)"
	@cd $(LANE) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(SRAM_DIR)/lef/$(BANK).lef" DEF=$(basename $(<F)).def IMAGE=$(@F) \
	$(OPENROAD) -no_init -no_splash -exit $(CURDIR)/flow/lib/picture.tcl > $(basename $(@F)).log 2>&1 \
	|| { tail -n 20 $(basename $(@F)).log; exit 1; }

# The routed lane with its spare cells marked, which needs the viewer's session, since a batch
# session cannot select cells
$(LANE)/spares.png: $(LANE)/$(LANE_FINAL).odb flow/lib/picture.tcl
	@echo "stats_lane: picture $(@F)"
	@cd $(LANE) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(SRAM_DIR)/lef/$(BANK).lef" DEF=$(LANE_FINAL).def IMAGE=$(@F) HIGHLIGHT="spare_*" \
	$(OPENROAD) -gui -no_init -no_splash -exit $(CURDIR)/flow/lib/picture.tcl > spares_png.log 2>&1 \
	|| { tail -n 20 spares_png.log; exit 1; }

# Merged GDS of the final lane, with the kit's cell and bank layouts read where they lie
KLAYOUT ?= klayout
LANE_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(BANK).gds

$(LANE)/stats_lane.gds: $(LANE)/$(LANE_FINAL).odb flow/lib/merge_gds.py
	@echo "stats_lane: gds from $(LANE_FINAL)"
	@BLOCK=stats_lane DEF=$(LANE)/$(LANE_FINAL).def GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	MACRO_LEFS="$(SRAM_DIR)/lef/$(BANK).lef" CELL_GDS="$(LANE_GDS_CELLS)" \
	$(KLAYOUT) -b -r flow/lib/merge_gds.py > $(LANE)/gds.log 2>&1 || { tail -n 20 $(LANE)/gds.log; exit 1; }
	@grep '^stats_lane' $(LANE)/gds.log

# Constraint checks on the synthesized netlists, each mode as the flow and as sign-off read it
SDC_CHECKS := flow:func150 signoff:func signoff:func150 signoff:shift

# $(call sdc_check,BLOCK,ENVIRONMENT)
define sdc_check
	@echo "$(1): constraint check"
	@rm -f $@.new
	@for check in $(SDC_CHECKS); do \
	  view=$${check%:*}; mode=$${check#*:}; \
	  $(2) SDC_VIEW=$$view SDC_MODE=$$mode SDC_FILE=constraints/$(1).$$mode.sdc \
	  SDC_ENDPOINTS=$(@D)/unconstrained.$$view.$$mode.txt \
	  $(PNR) $(PNR_FLAGS) flow/lib/check_sdc.tcl >> $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }; \
	done
	@for budget in $(SDC_PIN_BUDGETS_$(1)); do \
	  mode=$${budget%%:*}; \
	  $(2) SDC_PIN_BUDGETS="$(SDC_PIN_BUDGETS_$(1))" SDC_PIN_ONLY=1 SDC_VIEW=signoff SDC_MODE=$$mode \
	  SDC_FILE=constraints/$(1).$$mode.sdc SDC_ENDPOINTS=$(@D)/unconstrained.pins.$$mode.txt \
	  $(PNR) $(PNR_FLAGS) flow/lib/check_sdc.tcl >> $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }; \
	done
	@if grep 'not found' $@.new; then exit 1; fi
	@grep '^constraints' $@.new
	@LC_ALL=C comm -12 $(@D)/unconstrained.signoff.func.txt $(@D)/unconstrained.signoff.shift.txt > $(@D)/unconstrained.txt
	@if [ -s $(@D)/unconstrained.txt ]; then echo "unconstrained in every mode:"; head $(@D)/unconstrained.txt; exit 1; fi
	@mv $@.new $@
endef

$(LANE)/sdc_check.log: $(LANE)/synth.v constraints/stats_lane.func.sdc constraints/stats_lane.shift.sdc flow/lib/check_sdc.tcl $(LANE_COMMON)
	$(call sdc_check,stats_lane,$(LANE_ENV))

# The top is checked with the lanes' netlists in place of their black boxes, and with its sequencer
# port's budgets against the clock pin, MODE:PORTS:NS
SDC_PIN_BUDGETS_concentrator := func:seq_*:4.9 func150:seq_*:4.333
TOP_ENV = BLOCK=concentrator BLOCK_DIR=$(TOP) NETLIST="$(LANE)/synth.v $(TOP)/synth.v" \
	MACRO_LEFS="$(SRAM_DIR)/lef/$(BANK).lef $(SRAM_DIR)/lef/$(BUFFER).lef" \
	SLOW_LIBS="$(CELL_LIB_SLOW) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(BUFFER)_slow_1p08V_125C.lib" \
	PNR_THREADS=$(PNR_THREADS)

$(TOP)/sdc_check.log: $(TOP)/synth.v $(LANE)/synth.v constraints/concentrator.func.sdc constraints/concentrator.func150.sdc constraints/concentrator.shift.sdc \
		flow/lib/check_sdc.tcl flow/lib/common.tcl flow/concentrator/setup.tcl
	$(call sdc_check,concentrator,$(TOP_ENV))

check-sdc: $(LANE)/sdc_check.log $(TOP)/sdc_check.log

# The pin budget check on a spoiled copy of the func150 constraints, whose sequencer inputs count
# from the mean clock arrival: it must fail
SDC_PIN_CASE := $(TOP)/sdc_pin_case
.PHONY: check-sdc-pin-case
check-sdc-pin-case: $(TOP)/synth.v $(LANE)/synth.v
	@mkdir -p $(SDC_PIN_CASE)
	@sed 's/^set_input_delay -clock core_clk -max 4.333 $$sequencer_in/set_input_delay {*}$$core_outside -max 4.333 $$sequencer_in/' \
	  constraints/concentrator.func150.sdc > $(SDC_PIN_CASE)/func150.sdc
	@! cmp -s constraints/concentrator.func150.sdc $(SDC_PIN_CASE)/func150.sdc || { echo "sdc pin case: the copy is not spoiled"; exit 1; }
	@if $(TOP_ENV) SDC_PIN_BUDGETS="$(SDC_PIN_BUDGETS_concentrator)" SDC_PIN_ONLY=1 SDC_VIEW=signoff SDC_MODE=func150 \
	    SDC_FILE=$(SDC_PIN_CASE)/func150.sdc \
	    SDC_ENDPOINTS=$(SDC_PIN_CASE)/unconstrained.txt $(PNR) $(PNR_FLAGS) flow/lib/check_sdc.tcl > $(SDC_PIN_CASE)/check.log 2>&1; then \
	  tail -n 5 $(SDC_PIN_CASE)/check.log; echo "sdc pin case: the spoiled constraints passed"; exit 1; \
	fi
	@grep -q 'pin budgets of' $(SDC_PIN_CASE)/check.log || { tail -n 5 $(SDC_PIN_CASE)/check.log; \
	  echo "sdc pin case: the check stopped without judging the pin budgets"; exit 1; }
	@echo "sdc pin case: fails: $$(grep -o 'pin budgets of.*' $(SDC_PIN_CASE)/check.log | cut -c1-160)"

# Failing path groups of a level's final stage under a mode's constraints, at the slow corner on the
# flow's extraction: make report-path-groups LEVEL=concentrator REPORT_MODE=func150 REPORT_SLACK=0.2
LEVEL ?= stats_lane
REPORT_MODE ?= func150
REPORT_SLACK ?= 0.0
.PHONY: report-path-groups
report-path-groups:
	@echo "$(LEVEL): path groups under constraints/$(LEVEL).$(REPORT_MODE).sdc"
	@$(if $(filter stats_lane,$(LEVEL)),$(LANE_ENV) REPORT_STAGE=$(LANE_FINAL),$(TOP_LAYOUT_ENV) REPORT_STAGE=$(TOP_FINAL)) \
	FLOW_SDC=constraints/$(LEVEL).$(REPORT_MODE).sdc REPORT_SLACK=$(REPORT_SLACK) \
	REPORT_FILE=$(BUILD)/$(LEVEL)/$(REPORT_MODE).groups.rpt \
	$(call pnr,scripts/report_path_groups.tcl,$(BUILD)/$(LEVEL)/$(REPORT_MODE).groups.log)
	@cat $(BUILD)/$(LEVEL)/$(REPORT_MODE).groups.rpt

# Floorplan and scan check of the placed lane
$(LANE)/placement_check.log: $(LANE)/7_1_spares.odb scripts/check_lane_placement.tcl
	@echo "stats_lane: placement check"
	@$(LANE_ENV) $(call pnr,scripts/check_lane_placement.tcl,$@.new)
	@grep -h '^outline\|^chain\|scan flops\|checks passed' $@.new
	@mv $@.new $@

# Abstract of the lane for the top, from its latest database
LANE_ABSTRACT_STAGE ?= $(LANE_FINAL)
LANE_ABSTRACT := $(LANE)/abstract
LANE_ABSTRACT_ENV = $(LANE_ENV) ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) ABSTRACT_DIR=$(LANE_ABSTRACT) \
	ABSTRACT_SDC=$(LANE_ABSTRACT)/stats_lane.sdc
LANE_VIEWS := $(LANE_ABSTRACT)/stats_lane.lef $(foreach corner,slow typ fast,$(LANE_ABSTRACT)/stats_lane_$(corner).lib)

# Leave out the port drivers, which a timing view would count into every arc
$(LANE_ABSTRACT)/stats_lane.sdc: $(LANE_FLOW_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@

$(LANE_ABSTRACT)/stats_lane.lef: $(LANE)/$(LANE_ABSTRACT_STAGE).odb flow/lib/abstract_lef.tcl $(LANE_COMMON)
	@echo "stats_lane: abstract from $(LANE_ABSTRACT_STAGE)"
	@mkdir -p $(@D)
	@$(LANE_ABSTRACT_ENV) $(call pnr,flow/lib/abstract_lef.tcl,$(LANE_ABSTRACT)/lef.log)
	@grep -h '^stats_lane' $(LANE_ABSTRACT)/lef.log

# One session a corner
$(LANE_ABSTRACT)/stats_lane_%.lib: $(LANE)/$(LANE_ABSTRACT_STAGE).odb $(LANE_ABSTRACT)/stats_lane.sdc \
		flow/lib/abstract_lib.tcl $(LANE_COMMON)
	@echo "stats_lane: $* timing view"
	@$(LANE_ABSTRACT_ENV) ABSTRACT_CORNER=$* $(call pnr,flow/lib/abstract_lib.tcl,$(LANE_ABSTRACT)/$*.log)
	@grep -h '^stats_lane' $(LANE_ABSTRACT)/$*.log

floorplan-lane: $(LANE)/1_floorplan.odb
place-lane: $(LANE)/7_1_spares.odb $(LANE)/place.png $(LANE)/placement_check.log
abstract-lane: $(LANE_VIEWS)
clock-lane: $(LANE)/8_clock.odb
route-lane: $(LANE)/11_final.odb $(LANE)/route.png
eco-lane: $(LANE)/12_eco.odb $(LANE)/stats_lane.gds $(LANE)/spares.png

clean:
	rm -rf $(BUILD)/stats_lane $(BUILD)/concentrator

FORCE:

# Layout of the top
-include flow/concentrator/rules.mk

# Scan, reset, power and flat timing checks
include scripts/checks.mk
include scripts/power.mk
include scripts/spares.mk
include scripts/antenna.mk

# Continuous integration and structural checks
include ci.mk

# Sign-off of both levels
include flow/signoff.mk

# Hand-off views and their checks
include flow/handoff.mk
