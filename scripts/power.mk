# Power and IR drop of the workloads for the hand-off

.PHONY: handoff-power check-power-report-cases

HANDOFF_POWER ?= $(BUILD)/handoff/power
HANDOFF_POWER_WORK ?= $(CHECKS)/handoff_power
HANDOFF_ACTIVITY_DIR ?= $(POWER_WORK)
# The sign-off drops in the summary scale by the grades' power for the 150 MHz grade
IR_POWER_REPORTS ?=
DROP_LEVELS := lane top
DROP_DB_lane = $(LANE)/$(LANE_FINAL).odb
DROP_DB_top = $(TOP)/$(TOP_FINAL).odb

# The chip's taps of the top, each a square as wide as the 20 um edge bus it lands on
DROP_TAPS := signoff/concentrator.toml
DROP_TAP_SIZE_UM := 20

HANDOFF_POWER_INPUTS = $(foreach workload,$(POWER_WORKLOADS),$(HANDOFF_ACTIVITY_DIR)/$(workload).saif) \
	$(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload).rpt $(POWER_WORK)/power_$(workload).sim.log) \
	$(POWER_VIEWS) $(DROP_DB_lane) $(DROP_DB_top) $(DROP_TAPS) $(IR_LANE_REPORT) $(IR_TOP_REPORT)

# Power of one workload by level and kind: $(call level_power,WORKLOAD)
define level_power
( export POWER_WORKLOAD=$(1) POWER_ACTIVITY=$(HANDOFF_ACTIVITY_DIR)/$(1).saif \
    POWER_REPORT=$(HANDOFF_POWER_WORK)/$(1).groups.rpt CHECK_POWER_REPORT=$(POWER_DIR)/$(1).rpt \
    LEVEL_REPORT=$(HANDOFF_POWER)/power_$(1).rpt LEVEL_CELLS=$(HANDOFF_POWER_WORK)/$(1).cells; \
  $(call pnr,scripts/level_power.tcl,$(HANDOFF_POWER_WORK)/power_$(1).log) ) & sessions="$$sessions $$!";
endef

# Static drop of one level in one workload: $(call grid_drop,WORKLOAD,LEVEL)
define grid_drop
( export DROP_WORKLOAD=$(1) DROP_LEVEL=$(2) DROP_DB=$(DROP_DB_$(2)) DROP_CELLS=$(HANDOFF_POWER_WORK)/$(1).cells \
    DROP_WORK=$(HANDOFF_POWER_WORK) DROP_REPORT=$(HANDOFF_POWER)/ir_$(1)_$(2).rpt DROP_TAPS=$(DROP_TAPS) \
    DROP_TAP_SIZE=$(DROP_TAP_SIZE_UM); \
  $(call pnr,scripts/grid_drop.tcl,$(HANDOFF_POWER_WORK)/ir_$(1)_$(2).log) ) & sessions="$$sessions $$!";
endef

# Wait for every session started, and fail if any failed
wait_sessions = failed=0; for session in $$sessions; do wait $$session || failed=1; done; [ $$failed = 0 ] || exit 1;

# The power and IR checks' own figures are read whether those checks pass or not, so that the summary
# lists every figure before it fails
handoff-power: PNR_THREADS = 1
handoff-power:
	@$(call need,$(HANDOFF_POWER_INPUTS),handoff power)
	@rm -rf $(HANDOFF_POWER) $(HANDOFF_POWER_WORK)
	@mkdir -p $(HANDOFF_POWER) $(HANDOFF_POWER_WORK)
	@echo "handoff power: $(POWER_WORKLOADS) by level and kind at the typical corner"
	@start=$$(date +%s); sessions=; export POWER_LIBS="$(call corner_libs,typ)" LANE_NETLIST=$(LANE_CHECK_NETLIST) \
	  TOP_NETLIST=$(TOP_CHECK_NETLIST) LANE_SPEF=$(call lane_check_spef,typ) TOP_SPEF=$(call top_check_spef,typ) \
	  POWER_SCOPE=concentrator_tb/dut; \
	$(foreach workload,$(POWER_WORKLOADS),$(call level_power,$(workload))) \
	$(wait_sessions) \
	grep -h '^power: .* by level' $(foreach workload,$(POWER_WORKLOADS),$(HANDOFF_POWER_WORK)/power_$(workload).log); \
	echo "handoff power: power sessions took $(elapsed)"
	@$(foreach level,$(DROP_LEVELS),echo "handoff power: static IR drop of the $(level) in $(POWER_WORKLOADS)"; \
	  start=$$(date +%s); sessions=; \
	  $(foreach workload,$(POWER_WORKLOADS),$(call grid_drop,$(workload),$(level))) \
	  $(wait_sessions) \
	  grep -h '^drop .* V[DS][DS] [0-9]' $(foreach workload,$(POWER_WORKLOADS),$(HANDOFF_POWER)/ir_$(workload)_$(level).rpt); \
	  echo "handoff power: $(level) sessions took $(elapsed)";)
	@tclsh scripts/check_power.tcl $(POWER_DIR) $(POWER_WORK) > $(HANDOFF_POWER_WORK)/check_power.log || true
	@tclsh scripts/check_ir.tcl $(IR_LANE_REPORT) $(IR_TOP_REPORT) $(IR_POWER_REPORTS) > $(HANDOFF_POWER_WORK)/check_ir.log || true
	@tclsh scripts/power_summary.tcl $(HANDOFF_POWER) $(HANDOFF_POWER_WORK)/check_power.log \
	  $(HANDOFF_POWER_WORK)/check_ir.log $(HANDOFF_POWER)/summary.txt

# The same reports for the 150 MHz grade, from check-power-150's activity, in a folder of their own
.PHONY: handoff-power-150
handoff-power-150:
	@$(MAKE) --no-print-directory handoff-power $(POWER150) HANDOFF_POWER=$(BUILD)/handoff/power150 \
	  HANDOFF_POWER_WORK=$(CHECKS)/handoff_power150 IR_POWER_REPORTS="$(IR150_POWER_REPORTS)"

# The summary on written reports: within the limits it passes; a drop over its limit, a report without
# the block's row or without a figure, levels that do not add up to the block and a ratio apart from the
# power check's fail. A missing activity file stops the target before any session.
POWER_CASES := tests/cases/power
POWER_BAD_CASES := top_over without_block without_figure levels_apart ratio_apart
POWER_CASES_DIR = $(CHECKS)/power_cases

# $(call power_summary,FOLDER)
power_summary = tclsh scripts/power_summary.tcl $(1) $(1)/check_power.log $(1)/check_ir.log $(1)/summary.txt \
	> $(1)/summary.log 2>&1

check-power-report-cases:
	@rm -rf $(POWER_CASES_DIR) && mkdir -p $(POWER_CASES_DIR)/within
	@cp $(POWER_CASES)/within/* $(POWER_CASES_DIR)/within/
	@$(call power_summary,$(POWER_CASES_DIR)/within) \
	  || { cat $(POWER_CASES_DIR)/within/summary.log; echo "power cases: reports within the limits failed"; exit 1; }
	@echo "power cases: reports within the limits pass"
	@for case in $(POWER_BAD_CASES); do \
	  folder=$(POWER_CASES_DIR)/$$case; \
	  mkdir -p $$folder && cp $(POWER_CASES)/within/* $$folder/ && cp $(POWER_CASES)/$$case/* $$folder/; \
	  if $(call power_summary,$$folder); then \
	    cat $$folder/summary.log; echo "power cases: $$case passed"; exit 1; \
	  fi; \
	  echo "power cases: $$case fails: $$(grep -m 1 '^FAIL' $$folder/summary.log)"; \
	done
	@if $(MAKE) --no-print-directory handoff-power HANDOFF_ACTIVITY_DIR=$(POWER_CASES)/within \
	    HANDOFF_POWER=$(POWER_CASES_DIR)/handoff HANDOFF_POWER_WORK=$(POWER_CASES_DIR)/work > $(POWER_CASES_DIR)/saif.log 2>&1; then \
	  cat $(POWER_CASES_DIR)/saif.log; echo "power cases: handoff-power ran without activity files"; exit 1; \
	fi
	@grep -q 'workload.saif is missing' $(POWER_CASES_DIR)/saif.log \
	  || { cat $(POWER_CASES_DIR)/saif.log; echo "power cases: handoff-power stopped without naming the activity file"; exit 1; }
	@echo "power cases: missing activity fails: $$(grep -m 1 'is missing' $(POWER_CASES_DIR)/saif.log)"

# The documents' tables of these figures at both grades, from the summaries of a named run:
# make power-table RUN=N COMMIT=HASH
.PHONY: power-table
power-table:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "power table: give RUN and COMMIT"; exit 1; }
	@python3 scripts/power_table.py $(HANDOFF_POWER)/summary.txt $(RUN) $(COMMIT) $(BUILD)/handoff/power150/summary.txt \
	  > doc/power.rst.new && mv doc/power.rst.new doc/power.rst
	@echo "power table: doc/power.rst from run $(RUN), $(COMMIT)"

# Clock network power of a layout stage, from each clock gate's activity in a workload run:
# make clock-power STAGE=8_clock
CLOCK_ACTIVITY := scripts/clock_activity.txt
STAGE ?= 8_clock
.PHONY: clock-power clock-activity

$(LANE)/%.clock_power.rpt: $(LANE)/%.odb scripts/clock_power.tcl $(CLOCK_ACTIVITY)
	@$(LANE_ENV) CLOCK_STAGE=$* CLOCK_ACTIVITY=$(CLOCK_ACTIVITY) $(call pnr,scripts/clock_power.tcl,$(LANE)/$*.clock_power.log)

$(TOP)/%.clock_power.rpt: $(TOP)/%.odb scripts/clock_power.tcl $(CLOCK_ACTIVITY)
	@$(TOP_LAYOUT_ENV) CLOCK_STAGE=$* CLOCK_ACTIVITY=$(CLOCK_ACTIVITY) $(call pnr,scripts/clock_power.tcl,$(TOP)/$*.clock_power.log)

clock-power: $(LANE)/$(STAGE).clock_power.rpt $(TOP)/$(STAGE).clock_power.rpt
	@cat $^

# The gate activity table from the workload run of a build: make clock-activity RUN="run N (commit HASH)"
clock-activity:
	@test -n "$(RUN)" || { echo "clock activity: give RUN"; exit 1; }
	@$(call need,$(CHECKS)/workload.saif $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST),clock activity)
	@python3 scripts/gate_activity.py $(CHECKS)/workload.saif $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST) "$(RUN)" \
	  > $(CLOCK_ACTIVITY)
	@echo "clock activity: $(CLOCK_ACTIVITY) from $(RUN)"
