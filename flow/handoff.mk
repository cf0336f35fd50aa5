# Hand-off views of both levels and the checks that read them back

.PHONY: handoff handoff-checks check-handoff-cases

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECKS = $(HANDOFF)/checks
HANDOFF_MODES := func func150 shift
STA ?= sta
sta = $(STA) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

# Libraries of each level at one corner, the lane as a cell at the top: $(call handoff_libs,LEVEL,CORNER)
handoff_libs_stats_lane = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_CELLS_$(1)).lib \
	$(SRAM_DIR)/lib/$(BANK)_$(CORNER_MEMORIES_$(1)).lib
handoff_libs_concentrator = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_CELLS_$(1)).lib \
	$(SRAM_DIR)/lib/$(BUFFER)_$(CORNER_MEMORIES_$(1)).lib $(HANDOFF)/stats_lane/stats_lane_$(1).lib
handoff_libs = $(call handoff_libs_$(1),$(2))

# Copy one level's views: $(call handoff_level,NAME,GDS,ABSTRACT FOLDER,VIEWS FOLDER,DEF)
define handoff_level
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@cp $(2) $(HANDOFF)/$(1)/$(1).gds
	@cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
	@cp $(4)/$(1).v $(HANDOFF)/$(1)/$(1).v
	@for corner in slow typ fast; do cp $(4)/$(1)_$$corner.spef $(HANDOFF)/$(1)/ || exit 1; done
	@cp $(5) $(HANDOFF)/$(1)/$(1).def
	@echo "handoff: $(1) in $(HANDOFF)/$(1)"
endef

# Session that reads one mode's SDC at all three corners and writes its figures: $(call handoff_sdc,LEVEL,MODE,SDC)
handoff_sdc = HANDOFF_BLOCK=$(1) HANDOFF_MODE=$(2) HANDOFF_LEVEL_DIR=$(HANDOFF)/$(1) HANDOFF_SDC=$(3) \
	HANDOFF_LIBS_SLOW="$(call handoff_libs,$(1),slow)" HANDOFF_LIBS_TYP="$(call handoff_libs,$(1),typ)" \
	HANDOFF_LIBS_FAST="$(call handoff_libs,$(1),fast)"

# Write one mode's constraints without the sign-off helper: $(call handoff_write_sdc,LEVEL,MODE)
define handoff_write_sdc
( $(call handoff_sdc,$(1),$(2),constraints/$(1).$(2).sdc) HANDOFF_SDC_OUT=$(HANDOFF)/$(1)/$(1).$(2).sdc \
  HANDOFF_FIGURES=$(HANDOFF_CHECKS)/sdc_$(1)_$(2).project.txt \
  $(call sta,scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/sdc_$(1)_$(2).write.log) ) &
endef

handoff: $(LANE_VIEWS) $(TOP_VIEWS) $(LANE)/stats_lane.gds $(TOP)/final.gds $(TOP)/final.def check-lef-pins \
		$(LANE_VIEWS_DIR)/stats_lane.v $(TOP_VIEWS_DIR)/concentrator.v
	$(call handoff_level,stats_lane,$(LANE)/stats_lane.gds,$(LANE_ABSTRACT),$(LANE_VIEWS_DIR),$(LANE)/$(LANE_FINAL).def)
	$(call handoff_level,concentrator,$(TOP)/final.gds,$(TOP_ABSTRACT),$(TOP_VIEWS_DIR),$(TOP)/final.def)
	@grep -h '^scan chain' $(LANE)/5_stitch.log > $(HANDOFF)/stats_lane/scan_chains.txt
	@grep -h '^scan chain' $(TOP)/5_stitch.log > $(HANDOFF)/concentrator/scan_chains.txt
	@echo "handoff: constraints of $(HANDOFF_MODES) written by the timer at the slow, typ and fast corners"
	@mkdir -p $(HANDOFF_CHECKS)
	@start=$$(date +%s); failed=0; \
	$(foreach level,stats_lane concentrator,$(foreach mode,$(HANDOFF_MODES),$(call handoff_write_sdc,$(level),$(mode)))) \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	echo "handoff: constraints took $(elapsed)"; exit $$failed
	@$(MAKE) --no-print-directory handoff-power
	@$(MAKE) --no-print-directory handoff-power-150
	@$(MAKE) --no-print-directory handoff-checks

# Check reports, each ending in a PASS or FAIL line, by check
HANDOFF_CORNERS := slow typ fast
HANDOFF_LEVELS := stats_lane concentrator
handoff_report = $(HANDOFF_CHECKS)/$(1).rpt
comma := ,
space := $(subst ,, )
handoff_group = $(1):$(subst $(space),$(comma),$(strip $(foreach report,$(2),$(call handoff_report,$(report)))))
HANDOFF_CHECK_GROUPS = $(call handoff_group,views,views) \
	$(call handoff_group,sdc,$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),sdc_$(level)_$(mode)))) \
	$(call handoff_group,timer,$(foreach mode,$(HANDOFF_MODES),timer_$(mode)_slow timer_$(mode)_fast)) \
	$(call handoff_group,router,router) \
	$(call handoff_group,link,$(foreach level,$(HANDOFF_LEVELS),link_$(level))) \
	$(call handoff_group,annotation,$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),annotation_$(level)_$(corner)))) \
	$(call handoff_group,flat,flat) \
	$(call handoff_group,chip,chip) \
	$(call handoff_group,liberty,$(foreach level,$(HANDOFF_LEVELS),liberty_$(level)_slow liberty_$(level)_fast))
HANDOFF_CHECK_REPORTS = $(foreach group,$(HANDOFF_CHECK_GROUPS),$(subst $(comma), ,$(lastword $(subst :, ,$(group)))))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v .def \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)) \
	$(HANDOFF)/$(level)/scan_chains.txt)

# Every view present and not empty
$(call handoff_report,views): FORCE
	@mkdir -p $(@D)
	@missing=0; for file in $(HANDOFF_FILES); do \
	  if [ -s $$file ]; then echo "present: $$file"; else echo "missing: $$file"; missing=$$((missing + 1)); fi; \
	done > $@; \
	if [ $$missing -eq 0 ]; then echo "PASS: $(words $(HANDOFF_FILES)) files" >> $@; \
	else echo "FAIL: $$missing of $(words $(HANDOFF_FILES)) files missing" >> $@; fi

# Handed-off SDC in a fresh session against the project's figures: $(call handoff_sdc_check,LEVEL,MODE)
define handoff_sdc_check
$(call handoff_report,sdc_$(1)_$(2)): FORCE
	@echo "handoff checks: $(1) $(2) constraints read back"
	@$(call handoff_sdc,$(1),$(2),$(HANDOFF)/$(1)/$(1).$(2).sdc) \
	HANDOFF_FIGURES=$(HANDOFF_CHECKS)/sdc_$(1)_$(2).handoff.txt HANDOFF_REFERENCE=$(HANDOFF_CHECKS)/sdc_$(1)_$(2).project.txt \
	HANDOFF_REPORT=$$@ $(call sta,scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/sdc_$(1)_$(2).log)
endef

# Top timing with the lane as a cell: $(call handoff_timer,MODE,CORNER)
define handoff_timer
$(call handoff_report,timer_$(1)_$(2)): FORCE
	@echo "handoff checks: timer load, $(1) at $(2)"
	@TIMER_MODE=$(1) TIMER_CORNER=$(2) TIMER_LIBS="$(call handoff_libs,concentrator,$(2))" \
	TIMER_NETLIST=$(HANDOFF)/concentrator/concentrator.v TIMER_SPEF=$(HANDOFF)/concentrator/concentrator_$(2).spef \
	TIMER_SDC=$(HANDOFF)/concentrator/concentrator.$(1).sdc TIMER_SIGNOFF_REPORT=$(TOP_SIGNOFF)/report.json \
	TIMER_REPORT=$$@ $(call sta,scripts/handoff_timer.tcl,$(HANDOFF_CHECKS)/timer_$(1)_$(2).log)
endef

# Link of one netlist, and its parasitics at one corner: $(call handoff_netlist,LEVEL,CORNER,REPORT,SPEF)
define handoff_netlist
$(call handoff_report,$(3)): FORCE
	@echo "handoff checks: $(1) $(if $(4),parasitics at $(2),link)"
	@NETLIST_BLOCK=$(1) NETLIST_LIBS="$(call handoff_libs,$(1),$(2))" NETLIST_FILE=$(HANDOFF)/$(1)/$(1).v \
	$(if $(4),NETLIST_SPEF=$(4)) NETLIST_REPORT=$$@ $(call sta,scripts/handoff_netlist.tcl,$(HANDOFF_CHECKS)/$(3).log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_check,$(level),$(mode)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(eval $(call handoff_timer,$(mode),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level),slow,link_$(level),)))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
	$(call handoff_netlist,$(level),$(corner),annotation_$(level)_$(corner),$(HANDOFF)/$(level)/$(level)_$(corner).spef))))

# Port slack of a level's Liberty view in a wrapper against its routed netlist and parasitics, both under
# chip constraints that the netlist session writes: $(call handoff_liberty,LEVEL,CORNER)
# The top's netlist is timed with the lanes as the lane's view, as the top's view was written, so each
# report measures one level's view alone.
handoff_liberty_env = LIBERTY_BLOCK=$(1) LIBERTY_CORNER=$(2) LIBERTY_LEVEL_DIR=$(HANDOFF)/$(1) \
	LIBERTY_PREFIX=$(HANDOFF_CHECKS)/liberty_$(1)_$(2) LIBERTY_REPORT=$(call handoff_report,liberty_$(1)_$(2))

define handoff_liberty
$(call handoff_report,liberty_$(1)_$(2)): FORCE
	@echo "handoff checks: $(1) Liberty against its netlist at $(2)"
	@mkdir -p $(HANDOFF_CHECKS)
	@$(call handoff_liberty_env,$(1),$(2)) LIBERTY_VIEW=netlist LIBERTY_LIBS="$(call handoff_libs,$(1),$(2))" \
	$(call sta,scripts/handoff_liberty.tcl,$(HANDOFF_CHECKS)/liberty_$(1)_$(2).netlist.log)
	@$(call handoff_liberty_env,$(1),$(2)) LIBERTY_VIEW=liberty \
	LIBERTY_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_CELLS_$(2)).lib $(HANDOFF)/$(1)/$(1)_$(2).lib" \
	$(call sta,scripts/handoff_liberty.tcl,$(HANDOFF_CHECKS)/liberty_$(1)_$(2).liberty.log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow fast,$(eval $(call handoff_liberty,$(level),$(corner)))))

# The routed top read back with the lane's abstract and timing view
$(call handoff_report,router): FORCE
	@echo "handoff checks: router load of the top"
	@ROUTER_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(BUFFER).lef $(HANDOFF)/stats_lane/stats_lane.lef" \
	ROUTER_LANE_LIB=$(HANDOFF)/stats_lane/stats_lane_slow.lib ROUTER_DEF=$(HANDOFF)/concentrator/concentrator.def \
	ROUTER_LANE_NETLIST=$(HANDOFF)/stats_lane/stats_lane.v ROUTER_REPORT=$@ \
	$(call pnr,scripts/handoff_router.tcl,$(HANDOFF_CHECKS)/router.log)

# The top's abstract placed in a die with a margin of 200 um, each pin routed to the facing die edge
$(call handoff_report,chip): FORCE
	@echo "handoff checks: chip trial with the top's abstract"
	@python3 scripts/handoff_chip_def.py $(HANDOFF)/concentrator/concentrator.lef 200 $(HANDOFF_CHECKS)/chip.def
	@TRIAL_LEF=$(HANDOFF)/concentrator/concentrator.lef TRIAL_DEF=$(HANDOFF_CHECKS)/chip.def \
	TRIAL_DRC=$(HANDOFF_CHECKS)/chip.drc TRIAL_REPORT=$@ $(call pnr,scripts/handoff_chip_route.tcl,$(HANDOFF_CHECKS)/chip.log)

# Flat timing of the handed-off netlists, parasitics and constraints, as check-flat-timing runs it
$(HANDOFF_CHECKS)/flat_%.rpt: PNR_THREADS = 1
$(HANDOFF_CHECKS)/flat_%.rpt: FORCE
	@echo "handoff checks: flat timing, $(subst _, at ,$*)"
	@FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	FLAT_LIBS="$(call corner_libs,$(lastword $(subst _, ,$*)))" FLAT_REPORT=$@ FLAT_CLOCK_REPORT= \
	FLAT_SDC=$(HANDOFF)/concentrator/concentrator.$(firstword $(subst _, ,$*)).sdc \
	LANE_NETLIST=$(HANDOFF)/stats_lane/stats_lane.v TOP_NETLIST=$(HANDOFF)/concentrator/concentrator.v \
	LANE_SPEF=$(HANDOFF)/stats_lane/stats_lane_$(lastword $(subst _, ,$*)).spef \
	TOP_SPEF=$(HANDOFF)/concentrator/concentrator_$(lastword $(subst _, ,$*)).spef \
	$(call pnr,scripts/flat_timing.tcl,$(HANDOFF_CHECKS)/flat_$*.log)

HANDOFF_FLAT_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_CHECKS)/flat_$(mode)_$(corner).rpt))

$(call handoff_report,flat): FORCE
	@rm -f $(HANDOFF_FLAT_REPORTS)
	@$(MAKE) --no-print-directory -k $(HANDOFF_FLAT_REPORTS) || true
	@tclsh scripts/handoff_flat.tcl $@ $(HANDOFF_CHECKS) $(CHECKS) $(LANE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# Run every check at four sessions at a time, and fail on any report that is missing or does not pass
handoff-checks:
	@mkdir -p $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF_CHECK_REPORTS)
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j 4 $(HANDOFF_CHECK_REPORTS) || true; \
	echo "handoff checks: sessions took $(elapsed)"
	@tclsh scripts/handoff_summary.tcl $(HANDOFF_CHECKS)/summary.txt $(subst :, ,$(HANDOFF_CHECK_GROUPS))

# Copies of the hand-off folder with one file spoiled by a sed script, whose first lines name the
# file and the check. Each copy links the unchanged views, and its check must end in FAIL.
HANDOFF_CASES := $(sort $(wildcard tests/cases/handoff/*.sed))
HANDOFF_CASE_DIR := $(BUILD)/handoff_cases

check-handoff-cases:
	@for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .sed); copy=$(HANDOFF_CASE_DIR)/$$name; start=$$(date +%s); \
	  file=$$(sed -n 's/^# file //p' $$case); check=$$(sed -n 's/^# check //p' $$case); \
	  rm -rf $$copy; mkdir -p $$copy/checks; \
	  for level in $(HANDOFF_LEVELS); do mkdir -p $$copy/$$level; ln -s $(abspath $(HANDOFF))/$$level/* $$copy/$$level/; done; \
	  cp $(HANDOFF_CHECKS)/*.project.txt $$copy/checks/; \
	  rm $$copy/$$file; sed -f $$case $(HANDOFF)/$$file > $$copy/$$file; \
	  if cmp -s $$copy/$$file $(HANDOFF)/$$file; then echo "handoff cases: $$name changes nothing"; exit 1; fi; \
	  $(MAKE) --no-print-directory HANDOFF=$$copy $$copy/checks/$$check.rpt > $$copy/check.log 2>&1; \
	  verdict=$$(grep -h '^\(PASS\|FAIL\): ' $$copy/checks/$$check.rpt 2>/dev/null | tail -n 1); \
	  case "$$verdict" in \
	    FAIL:*) echo "handoff cases: $$name fails $$check: $${verdict#FAIL: } ($(elapsed))";; \
	    *) tail -n 20 $$copy/check.log; echo "handoff cases: $$name did not fail $$check ($${verdict:-no verdict})"; exit 1;; \
	  esac; \
	done
